source flow/settings.tcl
set out $::env(ECO_FLOW_OUT)
set_thread_count $thread_count
read_db $::env(ECO_START)
set block [ord::get_db_block]

# CORNERS
source eco/corners.tcl
read_spef -corner slow $::env(ECO_SPEF_slow)
read_spef -corner fast $::env(ECO_SPEF_fast)
set handle [open $out/6_eco_start.rpt w]
puts $handle [format "setup_wns_slow %.3f" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]
puts $handle [format "hold_wns_fast %.3f" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
close $handle

global_route -start_incremental

# MACRO INPUTS WITHOUT A DIODE
source scripts/diode_rule.tcl

set unguarded {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach pin [$macro getITerms] {
    if {[needs_guard $pin] && ![guarded $pin]} {
      lappend unguarded $pin
    }
  }
}
puts "macro inputs without a diode within $distance_um um on their own net: [llength $unguarded]"

# SPARE DIODES
# A pin diode on a net that reaches no macro pin is where placement's repair left it, on
# a branch away from its pin. Such a diode may move to the net of a pin within reach,
# which changes only wiring.
set spares {}
foreach inst [$block getInsts] {
  if {![string match macro_pin_diode_* [$inst getName]]} continue
  set macro_pins 0
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_pins
    }
  }
  if {$macro_pins == 0} {
    lappend spares $inst
  }
}
puts "pin diodes on nets without a macro pin: [llength $spares]"

# SURPLUS DIODES
# A pin diode whose net keeps every pin guarded without it may also move. These are
# taken only where no spare is within reach.
proc surplus {diode} {
  global distance_um
  if {![string match macro_pin_diode_* [$diode getName]]} {
    return 0
  }
  set net [[$diode findITerm A] getNet]
  set others [lmap iterm [$net getITerms] {
    expr {[is_diode [$iterm getInst]] && [$iterm getInst] ne $diode ? [$iterm getInst] : [continue]}
  }]
  foreach pin [$net getITerms] {
    if {![[[$pin getInst] getMaster] isBlock] || ![needs_guard $pin]} continue
    lassign [$pin getAvgXY] found x y
    if {[distance $diode $x $y] > $distance_um} continue
    set covered 0
    foreach other $others {
      if {[distance $other $x $y] <= $distance_um} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

proc nearest_within {diodes x y} {
  global distance_um
  set best ""
  foreach diode $diodes {
    set d [distance $diode $x $y]
    if {$d <= $distance_um && ($best eq "" || $d < [lindex $best 0])} {
      set best [list $d $diode]
    }
  }
  return $best
}

# RECONNECTION
# Each unguarded pin takes the nearest spare within reach, or else the nearest surplus
# diode. A diode then also guards the other pins of its new net within reach.
set touched {}
set reconnected {}
set pin_diodes [lmap inst [$block getInsts] {
  expr {[string match macro_pin_diode_* [$inst getName]] ? $inst : [continue]}
}]
foreach pin $unguarded {
  if {[guarded $pin]} continue
  lassign [$pin getAvgXY] found x y
  set best [nearest_within $spares $x $y]
  set kind spare
  if {$best eq ""} {
    set nearby [lmap diode $pin_diodes {
      expr {[distance $diode $x $y] <= $distance_um && [[$diode findITerm A] getNet] ne [$pin getNet] ? $diode : [continue]}
    }]
    set best [nearest_within [lmap diode $nearby {expr {[surplus $diode] ? $diode : [continue]}}] $x $y]
    set kind surplus
  }
  if {$best eq ""} continue
  set diode [lindex $best 1]
  set spares [lsearch -all -inline -not -exact $spares $diode]
  set iterm [$diode findITerm A]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [$pin getNet]
  dict set touched [$old getName] $old
  dict set touched [[$pin getNet] getName] [$pin getNet]
  lappend reconnected [format "%s %s %s -> %s (%.1f um)" $kind [$diode getName] [$old getName] [[$pin getNet] getName] [lindex $best 0]]
}
set mended_by_reconnection [llength [lmap pin $unguarded {expr {[guarded $pin] ? $pin : [continue]}}]]
puts "pins guarded after reconnection: $mended_by_reconnection, diodes reconnected: [llength $reconnected]"
foreach line $reconnected {
  puts "  $line"
}

# NEW DIODES
# The rest get a new diode in the free site nearest the pin, found as the flow places
# its pin diodes, with the fill taken out first.
remove_fillers
set taken {}
set row_cells {}
set rows [macro_pin_rows]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1 step
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    set first [expr {$x0 + (([$box xMin] - $x0) / $step) * $step}]
    for {set s $first} {$s < [$box xMax]} {incr s $step} {
      dict set taken "$row $s" 1
    }
    dict lappend row_cells $row $inst
  }
}

proc free_run {row x step direction limit} {
  global taken
  set count 0
  while {$count < $limit && ![dict exists $taken "$row [expr {$x + $direction * $count * $step}]"]} {
    incr count
  }
  return $count
}

# Where the rows within reach hold no free site wide enough, the signal cells of a short
# stretch of one row are packed to its ends, so that its scattered free sites join into
# one gap near the pin. Each cell moves by at most the width of the gap, and clock tree
# buffers, clock gates and latches stay.
proc movable {inst} {
  global move_registers
  if {[$inst getPlacementStatus] ni {PLACED FIRM} || [string match clk* [$inst getName]]} {
    return 0
  }
  if {[regexp {^sg13g2_(dl[lh]|s?lgcp)} [[$inst getMaster] getName]]} {
    return 0
  }
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    return $move_registers
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc cell_at {row site} {
  global row_cells
  foreach inst [dict get $row_cells $row] {
    set box [$inst getBBox]
    if {$site >= [$box xMin] && $site < [$box xMax]} {
      return $inst
    }
  }
  return ""
}

# Each move is logged, so that a trial in the hand-over below can be undone.
set shift_log {}
set origin {}
proc move_to {inst offset} {
  global shift_log
  global origin
  lassign [$inst getLocation] old_x old_y
  lappend shift_log [list $inst $old_x $old_y]
  if {![dict exists $origin [$inst getName]]} {
    dict set origin [$inst getName] [list $inst $old_x $old_y]
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$old_x + $offset}] $old_y
  $inst setPlacementStatus $status
}

proc undo_shifts {mark} {
  global shift_log
  foreach entry [lreverse [lrange $shift_log $mark end]] {
    lassign $entry inst old_x old_y
    mark_sites $inst 0
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $old_x $old_y
    $inst setPlacementStatus $status
    mark_sites $inst 1
  }
  set shift_log [lrange $shift_log 0 [expr {$mark - 1}]]
}

proc mark_sites {inst value} {
  global rows taken
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1 step
    if {$y0 != [$box yMin] || [$box xMin] < $x0 || [$box xMax] > $x1} continue
    for {set s [$box xMin]} {$s < [$box xMax]} {incr s $step} {
      if {$value} {
        dict set taken "$row $s" 1
      } else {
        dict unset taken "$row $s"
      }
    }
  }
}

proc open_site {x y} {
  global rows row_cells taken diode_master distance_um dbu
  set width [$diode_master getWidth]
  set best ""
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1 step
    set dy [expr {abs(($y0 + $y1) / 2.0 - $y) / $dbu}]
    if {$dy > $distance_um || ![dict exists $row_cells $row]} continue
    set centre [expr {$x0 + int(round(($x - $x0) / double($step))) * $step}]
    set low $centre
    set high $centre
    set free 0
    set cells {}
    set blocked_low 0
    set blocked_high 0
    while {$free * $step < $width && !($blocked_low && $blocked_high)} {
      foreach side {low high} {
        if {[set blocked_$side]} continue
        set site [expr {$side eq "low" ? $low - $step : $high}]
        if {$site < $x0 || $site >= $x1} {
          set blocked_$side 1
          continue
        }
        if {![dict exists $taken "$row $site"]} {
          incr free
          if {$side eq "low"} {set low $site} else {set high [expr {$site + $step}]}
          continue
        }
        set inst [cell_at $row $site]
        if {$inst eq "" || ![movable $inst]} {
          set blocked_$side 1
          continue
        }
        set box [$inst getBBox]
        if {$inst ni $cells} {
          lappend cells $inst
        }
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
    if {$free * $step < $width} continue
    set d [expr {$dy + abs($x - ($low + $high) / 2.0) / $dbu}]
    if {$d <= $distance_um && ($best eq "" || [llength $cells] < [llength [lindex $best 1]] \
      || ([llength $cells] == [llength [lindex $best 1]] && $d < [lindex $best 0]))} {
      set best [list $d $cells $row $low $high $step]
    }
  }
  if {$best eq ""} {
    return 0
  }

  # The cells left of the pin go to the low end, the others to the high end.
  lassign $best d cells row low high step
  foreach inst $cells {
    set box [$inst getBBox]
    for {set s [$box xMin]} {$s < [$box xMax]} {incr s $step} {
      dict unset taken "$row $s"
    }
  }
  set by_x {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}}
  set cells [lsort -command $by_x $cells]
  set left [lmap inst $cells {expr {[[$inst getBBox] xMax] <= $x ? $inst : [continue]}}]
  set right [lreverse [lmap inst $cells {expr {[[$inst getBBox] xMax] <= $x ? [continue] : $inst}}]]
  set edge $low
  foreach inst $left {
    set box [$inst getBBox]
    move_to $inst [expr {$edge - [$box xMin]}]
    set edge [expr {$edge + [$box getDX]}]
  }
  set edge $high
  foreach inst $right {
    set box [$inst getBBox]
    move_to $inst [expr {$edge - [$box xMax]}]
    set edge [expr {$edge - [$box getDX]}]
  }
  foreach inst $cells {
    mark_sites $inst 1
  }
  return 1
}

proc release {diode} {
  mark_sites $diode 0
}


# Where even that fails, a pin diode within reach is taken from its own pin, and that
# pin gets a new diode in a free site within its own reach.
proc hand_over {pin} {
  global pin_diodes rows taken distance_um shift_log
  lassign [$pin getAvgXY] found x y
  set candidates {}
  foreach diode $pin_diodes {
    set d [distance $diode $x $y]
    if {$d <= $distance_um && [[$diode findITerm A] getNet] ne [$pin getNet]} {
      lappend candidates [list $d $diode]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set diode [lindex $candidate 1]
    set log_mark [llength $shift_log]
    set iterm [$diode findITerm A]
    set old [$iterm getNet]
    $iterm disconnect
    set losers [lmap other [$old getITerms] {
      expr {[[[$other getInst] getMaster] isBlock] && [needs_guard $other] && ![guarded $other] ? $other : [continue]}
    }]
    set placed {}
    set done 1
    foreach loser $losers {
      if {[guarded $loser]} continue
      lassign [$loser getAvgXY] found loser_x loser_y
      set replacement [add_diode $old 0 0 PLACED eco2]
      place_beside $replacement $loser_x $loser_y $rows taken
      $replacement setPlacementStatus PLACED
      if {![guarded $loser]} {
        release $replacement
        open_site $loser_x $loser_y
        place_beside $replacement $loser_x $loser_y $rows taken
        $replacement setPlacementStatus PLACED
      }
      lappend placed $replacement
      if {![guarded $loser]} {
        set done 0
        break
      }
    }
    if {$done} {
      $iterm connect [$pin getNet]
      return [list $diode $old $placed]
    }
    foreach replacement $placed {
      release $replacement
      odb::dbInst_destroy $replacement
    }
    undo_shifts $log_mark
    $iterm connect $old
  }
  return {}
}

# Registers move only where no other stretch within reach can be packed.
set move_registers 0
set diode_count 0
set added {}
set handed_over 0
foreach pin $unguarded {
  if {[guarded $pin]} continue
  lassign [$pin getAvgXY] found x y
  set diode [add_diode [$pin getNet] 0 0 PLACED eco2]
  place_beside $diode $x $y $rows taken
  set log_mark [llength $shift_log]
  if {![guarded $pin]} {
    release $diode
    open_site $x $y
    $diode setPlacementStatus PLACED
    place_beside $diode $x $y $rows taken
  }
  if {![guarded $pin]} {
    release $diode
    set move_registers 1
    open_site $x $y
    set move_registers 0
    $diode setPlacementStatus PLACED
    place_beside $diode $x $y $rows taken
  }
  if {![guarded $pin]} {
    release $diode
    undo_shifts $log_mark
    set swap [hand_over $pin]
    if {$swap ne ""} {
      odb::dbInst_destroy $diode
      lassign $swap diode old replacements
      dict set touched [$old getName] $old
      dict set touched [[$pin getNet] getName] [$pin getNet]
      lappend added {*}$replacements
      lappend reconnected [format "handed over %s %s -> %s, %s new on %s" [$diode getName] [$old getName] \
        [[$pin getNet] getName] [llength $replacements] [$old getName]]
      incr handed_over
      puts "  [lindex $reconnected end]"
      continue
    }
    $diode setPlacementStatus PLACED
    place_beside $diode $x $y $rows taken
  }
  $diode setPlacementStatus PLACED
  dict set touched [[$pin getNet] getName] [$pin getNet]
  lappend added $diode
  puts [format "  %s on %s for %s/%s (%.1f um)" [$diode getName] [[$pin getNet] getName] \
    [[$pin getInst] getName] [[$pin getMTerm] getName] [distance $diode $x $y]]
}
set moved {}
dict for {name entry} $origin {
  lassign $entry inst old_x old_y
  if {[$inst getLocation] eq [list $old_x $old_y]} continue
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set still [llength [lmap pin $unguarded {expr {[guarded $pin] ? [continue] : $pin}}]]
set mended_by_new [expr {[llength $unguarded] - $mended_by_reconnection - $still}]
puts "new diodes: [llength $added], cells shifted for them: [llength $moved], macro inputs still unguarded: $still"
foreach inst $moved {
  puts "  shifted [$inst getName]"
}
check_placement -verbose

# DEAD LOGIC
# Cells whose outputs reach no port and no pin but a diode's go, with their diodes,
# until none is left.
proc has_load {net driver} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver || ![$iterm isInputSignal]} continue
    if {![is_diode [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}
set removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || [is_diode $inst]} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] == 0} continue
    set loaded 0
    foreach iterm $outputs {
      if {[$iterm getNet] ne "NULL" && [has_load [$iterm getNet] $inst]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} break
  foreach inst $dead {
    lappend removed [$inst getName]
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        dict set touched [$net getName] $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      dict unset touched [$net getName]
      foreach iterm [$net getITerms] {
        if {[is_diode [$iterm getInst]]} {
          lappend removed [[$iterm getInst] getName]
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "cells removed: [llength $removed]"
foreach name $removed {
  puts "  $name"
}

# ROUTING
# Every net that gained or lost a diode is routed again.
puts "nets routed again: [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The rows beside the macro pins are full, and the shifted cells leave the global
# router's model of them over capacity, which it cannot clear (GRT-0232 after 18 minutes
# in the first trial). The detailed router resolves them, as in the flow's own repairs.
global_route -end_incremental -allow_congestion -congestion_iterations 10
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
detailed_route -output_drc $out/6_eco_patch_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

# ANTENNAS
set round 0
# Each round runs inside an incremental global route that may end congested, for the
# same reason as above, or the detailed router refuses its guides (DRT-0352).
while {[check_antennas -report_file $out/6_eco_patch_antenna_$round.rpt] > 0 && $round < 3} {
  global_route -start_incremental
  remove_fillers
  repair_antennas -ratio_margin 10
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $out/6_eco_patch_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $out/6_eco_patch_antenna.rpt
global_connect

set handle [open $out/6_eco_patch_summary.rpt w]
puts $handle "unguarded_before [llength $unguarded]"
puts $handle "mended_by_reconnection $mended_by_reconnection"
puts $handle "diodes_reconnected [llength $reconnected]"
puts $handle "mended_by_new_diode $mended_by_new"
puts $handle "handed_over $handed_over"
puts $handle "new_diodes [llength $added]"
puts $handle "unguarded_after $still"
puts $handle "cells_shifted [llength $moved]"
puts $handle "cells_removed [llength $removed]"
puts $handle "nets_rerouted [dict size $touched]"
puts $handle "removed [join $removed { }]"
puts $handle "shifted [join [lmap inst $moved {$inst getName}] { }]"
close $handle
write_db $out/6_eco_patch.odb
