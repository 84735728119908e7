source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count 4
read_db $out/5_2_cts.odb

# ONE CORNER
# The divided clock takes the slow corner's latency when both corners are loaded, so
# the paths into the out_clk registers get their hold repair here, with the fast corner
# alone and scan_en left free.
foreach lib $fast_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/functional.sdc
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# HOLD REPAIR
# Routing took 0.11 ns of hold from the divided clock's registers in the first routed
# run (+0.07 ns here, -0.040 ns into out_sof at sign-off), so the divided clock is
# repaired with 0.15 ns more hold uncertainty than it is signed off with.
set_clock_uncertainty -hold 0.2 [get_clocks out_clk]
repair_timing -hold -hold_margin 0.05
source flow/diodes.tcl
set moved [reattach_pin_diodes]
set unloaded [remove_unloaded_cells]
puts "pin diodes moved back to their pins: [expr {[llength $moved] / 2}], cells left without a load: [llength $unloaded]"
global_connect
detailed_placement
check_placement -verbose
report_design_area
write_db $out/5_cts.odb
