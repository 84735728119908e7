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

# SCAN CHAINS
# Each chain is traced on the netlist from its ADC data pad through the scan
# data pins, lockup latches and any buffers on the links to its output mux.
set chain_count 8
set lockup_master sg13g2_dllrq_1
set scan_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master findMTerm SCD] ne "NULL"} {
      dict set scan_masters [$master getName] 1
    }
  }
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}
}

# Scan inputs reached from a net through buffers: scan data pins, lockup latch
# inputs and the data input of a scan-output mux.
proc scan_loads {net} {
  global scan_masters lockup_master
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {($pin eq "SCD" && [dict exists $scan_masters $master])
                || ($pin eq "D" && $master eq $lockup_master)
                || ($pin eq "A1" && [string match scan_out_mux_* [$inst getName]])} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    return NULL
  }
  [$inst findITerm $pin] getNet
}

proc reaches {net target} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq $target} {
      return 1
    }
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return 0
}

set output_muxes [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_out_mux_*]]
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [pad_net u_pad_adc_d$chain p2c]
  set flops 0
  set latches 0
  set fault ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "no net after $flops flops"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      set fault "broken after $flops flops: [$net getName] reaches no scan input"
      if {$output_muxes == 0} {
        append fault ", and no scan-output mux exists, so the chains are not stitched"
      }
      break
    }
    if {[llength $loads] > 1} {
      set fault "forks after $flops flops: [$net getName] reaches[examples [lmap load $loads {[$load getInst] getName}]]"
      break
    }
    set inst [[lindex $loads 0] getInst]
    set name [$inst getName]
    if {[string match scan_out_mux_* $name]} {
      set output [[$inst findITerm X] getNet]
      if {$name ne "scan_out_mux_$chain"} {
        set fault "ends on $name after $flops flops"
      } elseif {$output eq "NULL" || ![reaches $output [pad_net u_pad_out_d$chain c2p]]} {
        set fault "$name does not drive out_d\[$chain\]"
      }
      break
    }
    if {[dict exists $on_chain $name]} {
      set fault "reaches $name twice, after $flops flops (first on chain [dict get $on_chain $name])"
      break
    }
    dict set on_chain $name $chain
    if {[[$inst getMaster] getName] eq $lockup_master} {
      incr latches
    } else {
      incr flops
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$fault eq ""} {
    verdict chain_$chain 1 "$flops flops, $latches latches, adc_d\[$chain\] to out_d\[$chain\]" ""
    lappend lengths $flops
  } else {
    verdict chain_$chain 0 $fault "unbroken"
  }
}

if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  verdict chain_spread [expr {$spread <= 1.0}] [format "%.2f%% (%d to %d flops)" $spread $shortest $longest] "1%"
} else {
  verdict chain_spread 0 "not measured, [expr {$chain_count - [llength $lengths]}] chains broken" "1%"
}

# OFF-CHAIN SCAN FLOPS
# Only tck flops may stay off the chains. A flop's clock is followed back
# through buffers, inverters and clock gates to its pad.
proc clock_pad {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_IOPad* {
        return [$cell getName]
      }
      sg13g2_buf_* -
      sg13g2_inv_* {
        set net [[$cell findITerm A] getNet]
      }
      sg13g2_slgcp_* {
        set net [[$cell findITerm CLK] getNet]
      }
      default {
        return [$cell getName]
      }
    }
  }
  return ""
}

set tck_flops 0
set strays {}
foreach inst [$block getInsts] {
  if {![dict exists $scan_masters [[$inst getMaster] getName]] || [dict exists $on_chain [$inst getName]]} continue
  if {[clock_pad $inst] eq "u_pad_tck"} {
    incr tck_flops
  } else {
    lappend strays [$inst getName]
  }
}
verdict off_chain [expr {[llength $strays] == 0}] \
  "$tck_flops tck flops and [llength $strays] other scan flops off the chains[examples $strays]" \
  "only tck flops"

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
