source flow/settings.tcl
set out $::env(FLOW_OUT)
set handoff $::env(HANDOFF_OUT)
set corner $::env(CORNER)
set_thread_count 4
read_db $out/6_final.odb

# ONE CORNER
# Each corner's timing view is written in a session of its own, so that no view takes
# another corner's clock latency.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef
write_timing_model -library_name yambol_rx_$corner $handoff/yambol_rx_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/yambol_rx.lef
}
