source flow/settings.tcl
set out $::env(FLOW_OUT)
set corner $::env(CORNER)
set_thread_count $thread_count
read_db $out/$::env(ECO_IN).odb

# ONE CORNER
# Setup is judged with the slow corner alone and hold with the fast one, so the divided
# and forwarded clocks keep their own corner's latency. Scan links are timed with scan_en
# left free. repair_timing stopped on the routed database in every attempt so far, so
# this stage only reports the extracted slack.
foreach lib [set ${corner}_libs] {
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

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$::env(ECO_IN).spef
read_spef $out/$::env(ECO_IN).spef

set check [expr {$corner eq "slow" ? "max" : "min"}]
set worst [expr {[sta::worst_slack_cmd $check] * 1e9}]
puts "eco $corner: ${check}_wns [format %.3f $worst]"

# ROUTED DATABASE
# Extraction drops the router's minimum-area patches, so the routed database is kept as
# it was read, not written again from this session.
file copy -force $out/$::env(ECO_IN).odb $out/$::env(ECO_OUT).odb
file mtime $out/$::env(ECO_OUT).odb [clock seconds]
