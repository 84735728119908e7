source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $thread_count
read_db $out/3_pdn.odb

# CORNERS
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_sdc constraints/func.sdc
source flow/rc.tcl
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# STACK CHANNELS
# The two macros of a stack face each other across a channel that holds the pins of
# both, and the macro antenna diodes of the routing stage need room beside those pins.
# The channels' density is reported: 63 to 66% after placement in the second routed
# run, and after the tree and its repairs the rows next to the pins were 81 to 94% full
# in the first. A partial blockage of 50% over the channels in global placement brought
# them to 38 and 41%, and the diodes from 70 to 135 um (median) to 18 um from their
# pins, but the clock tree built on that placement spread the registers' clocks 0.26 ns
# further and left a setup miss of 0.3 ns after the tree, so the blockage is not used.
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set channel_boxes {}
foreach lower $macros {
  foreach upper $macros {
    set a [$lower getBBox]
    set b [$upper getBBox]
    set left [expr {max([$a xMin], [$b xMin])}]
    set right [expr {min([$a xMax], [$b xMax])}]
    set gap [expr {[$b yMin] - [$a yMax]}]
    if {$gap > 0 && $gap <= 2 * $stack_channel * [$block getDbUnitsPerMicron] && $right > $left} {
      lappend channel_boxes [list $left [$a yMax] $right [$b yMin]]
    }
  }
}

# AT THE MACRO PINS
# Read registers fixed beside their A_DOUT pins were tried: they took the rows at the
# pins, left setup -0.49 ns after the tree and overflowed the west channel's mouth on
# the global routes (886), so the placer places them, and a small buffer at each pin
# keeps the macro's load low.
source flow/diodes.tcl
set pin_rows [macro_pin_rows]
set pin_sites {}
set read_buffers [place_read_buffers $pin_rows pin_sites]
set pin_diodes [place_pin_diodes $pin_rows pin_sites]
global_connect

# The repairs must not take the read buffers out, and a fixed cell that is not to be
# touched is left out of later supply connections, so this comes after global_connect.
foreach {buffer x y} $read_buffers {
  $buffer setDoNotTouch 1
}
lassign [diode_distances $read_buffers] buffer_count buffer_median buffer_worst buffer_far
puts [format "read buffers: %d, median %.1f um from their pins, worst %.1f um, %d beyond 30 um" \
  $buffer_count $buffer_median $buffer_worst $buffer_far]
lassign [diode_distances $pin_diodes] count median worst far
puts [format "macro pin diodes: %d, median %.1f um from their pins, worst %.1f um, %d beyond 30 um" \
  $count $median $worst $far]

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# TIE CELLS
# repair_tie_fanout gives every tied pin a tie cell of its own, mostly on the reset pins
# of flops that have no reset: 2,384 tie-high cells (17,300 um2, 0.86% of the core) in
# the third routed run, which ended at 52.23% utilization. Ties within one 40 um square
# share a cell, up to the library's fanout limit of eight (20 um squares removed 1,362).
proc share_ties {master_name pin_name} {
  set block [ord::get_db_block]
  set square [expr {40 * [$block getDbUnitsPerMicron]}]
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    lassign [$inst getLocation] x y
    dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" $inst
  }
  set removed 0
  dict for {key ties} $groups {
    set count 8
    foreach tie $ties {
      set net [[$tie findITerm $pin_name] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {$count + [llength $loads] > 8} {
        set keeper $net
        set count [llength $loads]
        continue
      }
      foreach load $loads {
        $load disconnect
        $load connect $keeper
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr count [llength $loads]
      incr removed
    }
  }
  return $removed
}
puts "tie-high cells shared away: [share_ties sg13g2_tiehi L_HI]"
puts "tie-low cells shared away: [share_ties sg13g2_tielo L_LO]"

# TIMING REPAIR
# Fanout trees from repair_design are built of small buffers, which the setup repair
# resizes and rebuffers on critical nets. PLACE_TIMING_REPAIR=0 skips it where only
# constraints and floorplan are judged.
source flow/repair.tcl
if {![info exists ::env(PLACE_TIMING_REPAIR)] || $::env(PLACE_TIMING_REPAIR)} {
  repair_setup
}

# PIN DIODES
set moved [reattach_pin_diodes]
set unloaded [remove_unloaded_cells]
puts "pin diodes moved back to their pins: [expr {[llength $moved] / 2}], cells left without a load: [llength $unloaded]"

# DETAILED PLACEMENT
# Repair buffers arrive without supplies, so connect them before the database is written
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $out/4_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $out/4_place_hold.rpt
set handle [open $out/4_place_summary.rpt w]
puts $handle "setup_wns_slow [format %.3f [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]"
puts $handle "setup_tns_slow [format %.3f [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]]"
puts $handle "hold_wns_fast [format %.3f [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]"
# Cell area over the row area of each stack channel, halos left out.
proc channel_density {box} {
  global macro_halo
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y0 [expr {$y0 + round($macro_halo * $dbu)}]
  set y1 [expr {$y1 - round($macro_halo * $dbu)}]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    set cell [$inst getBBox]
    set dx [expr {min($x1, [$cell xMax]) - max($x0, [$cell xMin])}]
    set dy [expr {min($y1, [$cell yMax]) - max($y0, [$cell yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
}
puts $handle [format "read_buffers %d median_um %.1f worst_um %.1f beyond_30um %d" $buffer_count \
  $buffer_median $buffer_worst $buffer_far]
puts $handle [format "macro_pin_diodes %d median_um %.1f worst_um %.1f beyond_30um %d" $count $median $worst $far]
foreach box $channel_boxes {
  puts $handle "stack_channel_density_pct [format %.1f [channel_density $box]] at [lmap v [lrange $box 0 1] {expr {$v / 1000.0}}]"
}
close $handle
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/4_place_electrical.rpt
write_db $out/4_place.odb
write_def $out/4_place.def
