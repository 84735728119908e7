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
source $platform/setRC.tcl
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
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master macro_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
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
# The margin covers the router's detours around the guides.
repair_antennas -ratio_margin 30 -iterations 5
check_antennas -report_file $out/6_groute_antenna.rpt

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
close $handle
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_groute_electrical.rpt
write_db $out/6_groute.odb
