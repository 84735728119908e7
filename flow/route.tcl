source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count 4
read_db $out/5_cts.odb

# CORNERS
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# MACRO ANTENNAS
# The macros' abstracts carry no antenna values, so check_antennas passes nets across
# their edges that break the rule in the GDS. A diode goes beside every macro input
# and beside every gate that a macro drives. Tied inputs and nets shorter than 50 um
# get none, because a diode on every pin crowded the west stack channel into overflow.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc tied {net} {
  global tie_high tie_low
  set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $ties} {
      return 1
    }
  }
  return 0
}
proc short {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {$span / double([[ord::get_db_tech] getDbUnitsPerMicron]) < 50.0}
}
set diode_targets {}
proc add_diode {net x y} {
  global block diode_master diodes diode_targets
  set diode [odb::dbInst_create $block $diode_master macro_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend diode_targets $diode $x $y
  incr diodes
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [short $net]} continue
    if {[$pin isInputSignal] && ![tied $net]} {
      lassign [$pin getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "macro diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# How far legalization took each diode from the pin it guards.
set diode_distances {}
foreach {diode x y} $diode_targets {
  lassign [$diode getLocation] placed_x placed_y
  lappend diode_distances [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double([$block getDbUnitsPerMicron])}]
}
set diode_distances [lsort -real $diode_distances]
set diode_median [lindex $diode_distances [expr {[llength $diode_distances] / 2}]]
set diode_far [llength [lmap d $diode_distances {expr {$d > 30.0 ? $d : [continue]}}]]
puts [format "macro diodes: median %.1f um from their pins, worst %.1f um, %d beyond 30 um" \
  $diode_median [lindex $diode_distances end] $diode_far]

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve. The
# horizontal layers keep less, because the stack channels carry the pins of two facing
# macros out past the grid's via stacks, which overflowed there with 0.5 and 0.15.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
global_route -guide_file $out/6_groute.guide -congestion_report_file $out/6_groute_congestion.rpt -verbose
write_db $out/6_1_groute.odb

# ANTENNAS
# The margin covers the router's detours around the guides. The diodes come before the
# repairs below, since they load the nets that the repairs judge.
repair_antennas -ratio_margin 30 -iterations 5
check_antennas -report_file $out/6_groute_antenna.rpt

# REPAIR ON GLOBAL ROUTES
# Slew and load are repaired on the routes, where the long nets to the macro pins and
# the macro diodes show, and setup and hold after them. Cells that move are routed again.
# Global routes read setup about 0.4 ns worse than extraction does (first routed run:
# -0.513 ns here, -0.128 ns at sign-off), so the setup repair takes only the paths that
# would miss after extraction, with 0.15 ns to spare: those under -0.25 ns here. A second
# slew and load repair takes what the first left (45 macro pins over their slew limit in
# the second routed run; 31 after the second pass), and its buffers lengthen the MBIST
# data tree to the macros (-0.27 to -0.51 ns), so setup is repaired once more after it.
set groute_setup_margin -0.25
proc report_summary {label} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
  puts [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns, slew violations %d, capacitance violations %d" \
    $label $setup $tns $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc reroute_moved {} {
  global_route -start_incremental
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
report_summary "global route"
repair_design
reroute_moved
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin 0.05
reroute_moved
repair_design
reroute_moved
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $groute_setup_margin
reroute_moved
report_summary "repaired"

# REPORTS
estimate_parasitics -global_routing -spef_file $out/6_groute.spef
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $out/6_groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $out/6_groute_hold.rpt
set handle [open $out/6_groute_summary.rpt w]
puts $handle "setup_wns_slow [format %.3f [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]"
puts $handle "setup_tns_slow [format %.3f [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]]"
puts $handle "hold_wns_fast [format %.3f [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]"
puts $handle "macro_diodes $diodes"
puts $handle [format "macro_diode_distance_um median %.1f worst %.1f beyond_30um %d" $diode_median \
  [lindex $diode_distances end] $diode_far]
close $handle
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_groute_electrical.rpt
write_db $out/6_groute.odb
