set database [expr {[info exists ::env(LAYOUT_DATABASE)] ? $::env(LAYOUT_DATABASE) : "build/flow/6_final.odb"}]
set passed 0
set failed 0

proc verdict {name ok figure limit} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name $figure"
  } else {
    incr failed
    puts "FAIL $name $figure limit $limit"
  }
}

proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])"
}

if {![file exists $database]} {
  puts "FAIL inputs $database is missing"
  exit 1
}
source flow/settings.tcl
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# AREAS
# Every standard cell counts, clock tree, repair and hold buffers and antenna
# diodes included. Fill (CORE SPACER) and the pad ring do not.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set diode_count 0
set hold_misfits {}
set delay_cells_unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + $area}]
  set master_name [$master getName]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    incr diode_count
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_dlygate* $master_name]} {
      lappend hold_misfits "[$inst getName] ($master_name)"
    }
  } elseif {[string match sg13g2_dlygate* $master_name]} {
    lappend delay_cells_unnamed [$inst getName]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# UTILIZATION
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $utilization_target}] \
  [format "%.2f%% (cells %.0f um2 with %d antenna diodes, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $diode_count $macro_area $core_area] \
  [format "%.0f%%" $utilization_target]

# HOLD BUFFERS
# Hold repair names its cells hold*. A delay cell under another name, or a hold
# cell that is no buffer, means the name no longer finds them.
verdict hold_names [expr {[llength $hold_misfits] == 0 && [llength $delay_cells_unnamed] == 0}] \
  "$hold_count hold* cells, [llength $hold_misfits] of them not buffers[examples $hold_misfits], [llength $delay_cells_unnamed] delay cells named otherwise[examples $delay_cells_unnamed]" \
  "every delay cell named hold*, every hold* cell a buffer"
set hold_limit 8.0
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_buffers [expr {$hold_share < $hold_limit}] \
  [format "%.2f%% (%d cells, %.0f um2 of %.0f um2)" $hold_share $hold_count $hold_area $cell_area] \
  "under [format %.0f $hold_limit]%"

# OUTPUTS WITHOUT A LOAD
# An output pin drives a load when its net reaches a port or an input pin of a cell
# other than an antenna diode. Every instance with an output that drives none counts,
# except the kinds below, which have no load by construction.
set unloaded_exempt {
  sg13g2_fill_* "core fill, no signal pin"
  sg13g2_antennanp "antenna diode, its one pin is an input"
  sg13g2_Filler* "pad ring filler, no signal pin"
  sg13g2_Corner "pad ring corner, no signal pin"
  sg13g2_IOPadVdd "core supply pad, supply pins only"
  sg13g2_IOPadVss "core supply pad, supply pins only"
  sg13g2_IOPadIOVdd "pad ring supply pad, supply pins only"
  sg13g2_IOPadIOVss "pad ring supply pad, supply pins only"
  bondpad_* "bond pad, one supply-class terminal"
}
proc drives_load {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm || ![$other isInputSignal]} continue
    if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      return 1
    }
  }
  return 0
}
set unloaded_cells {}
set exempt_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set exempt 0
  foreach {kind reason} $unloaded_exempt {
    if {[string match $kind $master_name]} {
      set exempt 1
    }
  }
  if {$exempt} {
    incr exempt_count
    continue
  }
  set open_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ![drives_load $iterm]} {
      lappend open_pins [[$iterm getMTerm] getName]
    }
  }
  if {[llength $open_pins] > 0} {
    lappend unloaded_cells "[$inst getName] ($master_name [join $open_pins /])"
  }
}
verdict unloaded_outputs [expr {[llength $unloaded_cells] == 0}] \
  "[llength $unloaded_cells] instances with an output that drives no load[examples $unloaded_cells],\
 $exempt_count fill, diode and supply cells not counted" "0"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
