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
# The macro inputs got their diodes before placement. The gates that a macro drives get
# theirs here, where the lengths of their nets are known.
source flow/diodes.tcl
set block [ord::get_db_block]
puts "pin diodes moved back to their pins: [expr {[llength [reattach_pin_diodes]] / 2}]"

# Every pin diode stays, whatever its net's length at this point. Releases 1.0 to 1.4 took
# out those on nets within 50 um here, for utilization, but in release 2.0's routed run
# one such net grew to 52.9 um in the later repairs and left four macro inputs
# without a diode. The routed design then stood at 49.19%.

# CELLS LEFT WITHOUT A LOAD
# Runs ahead of the load diodes and the repairs, so that they judge the nets as they stay.
set unloaded [remove_unloaded_cells]
puts "cells left without a load, taken out: [llength $unloaded]"
foreach name $unloaded {
  puts "  $name"
}
set load_diodes [add_load_diodes]
global_connect
detailed_placement
check_placement -verbose
lassign [diode_distances $load_diodes] diodes diode_median diode_worst diode_far
puts [format "macro load diodes: %d, median %.1f um from their gates, worst %.1f um, %d beyond 30 um" \
  $diodes $diode_median $diode_worst $diode_far]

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
# the macro diodes show, then setup and hold, and slew and load last, so that no pin
# leaves this stage over its limit. Cells that move are routed again. On the second
# routed run's database, the macro input pins' slew after extraction at sign-off's
# maximum RC was 1.07 times the global-route estimate at the median and 1.68 times at
# the 90th percentile, so slew is repaired to 60% of each limit here. Setup read -0.477 ns
# here after a repair to zero slack in the third routed run and +0.105 ns on the routed
# database at sign-off's maximum RC, so only the paths under -0.25 ns are repaired here,
# and the ECO rounds, which size on the extracted database, take what is left.
set groute_slew_margin 40
set groute_cap_margin 20
set groute_setup_margin -0.25
proc report_summary {label} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
  puts [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns, slew violations %d, capacitance violations %d" \
    $label $setup $tns $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
# With the pin diodes in place, an incremental route after the hold repair stopped on
# overflow at the west stack channel's mouth (GRT-0232). It now goes on, and detailed
# routing has to clear what is left.
proc reroute_moved {} {
  set moved [reattach_pin_diodes]
  set unloaded [remove_unloaded_cells]
  puts "pin diodes moved back to their pins: [expr {[llength $moved] / 2}], cells left without a load: [llength $unloaded]"
  global_route -start_incremental
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
report_summary "global route"
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
reroute_moved
# The setup repair here strung 34 rebuffer cells on one path of release 2.0's first
# run (-0.79 ns at the LMS accumulators), so runs of them are removed, as after the
# tree, and the paths are sized again without buffering.
source flow/repair.tcl
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $groute_setup_margin
set runs [rebuffer_runs]
puts "rebuffer cells in runs: [llength $runs]"
if {[llength $runs] > 0} {
  remove_buffers {*}$runs
}
reroute_moved
repair_timing -setup -skip_pin_swap -skip_buffering -repair_tns 100 -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin 0.05
reroute_moved
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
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
puts $handle "unloaded_cells_removed [llength $unloaded]"
puts $handle [format "macro_load_diodes %d median_um %.1f worst_um %.1f beyond_30um %d" $diodes \
  $diode_median $diode_worst $diode_far]
close $handle
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_groute_electrical.rpt
write_db $out/6_groute.odb
