source flow/settings.tcl
set out $::env(FLOW_OUT)
set stage $::env(STAGE)
set corner $::env(CORNER)
set_thread_count 4
read_db $out/$stage.odb

# ONE CORNER
# A forwarded or divided clock takes latency from every corner loaded in one session,
# so the output bus and the out_clk registers are judged here with one corner alone.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set spef $out/${stage}_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[file exists $out/$stage.spef]} {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}

# REPORTS
set check [expr {$corner eq "slow" ? "max" : "min"}]
set report $out/${stage}_$corner.rpt
report_checks -path_delay $check -group_path_count 1 -format end -digits 3 > $report
report_checks -path_delay $check -to [get_ports {out_d* out_valid out_sof out_eof}] -format full_clock_expanded \
  -digits 3 >> $report
# Sign-off checks setup and hold at each corner, so both are given here for each.
set handle [open $out/${stage}_${corner}_summary.rpt w]
foreach summary_check [list $check [expr {$check eq "max" ? "min" : "max"}]] {
  puts $handle "${summary_check}_wns_$corner [format %.3f [expr {[sta::worst_slack_cmd $summary_check] * 1e9}]]"
  puts $handle "${summary_check}_tns_$corner [format %.3f [expr {[sta::total_negative_slack_cmd $summary_check] * 1e9}]]"
  foreach group {core_clk out_clk out_clk_pin adc_clk tck asynchronous} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay $summary_check -group_path_count 1 -path_group $group] {
      set worst [expr {min($worst, [$path_end slack] * 1e9)}]
    }
    puts $handle "${summary_check}_wns_${corner}_$group [format %.3f $worst]"
  }
}

# Register arrivals, rising edge, macros and the out_clk registers aside.
set divided {}
foreach pin [all_registers -clock out_clk -clock_pins] {
  dict set divided [get_full_name $pin] 1
}
foreach clock {core_clk adc_clk tck} {
  set arrivals {}
  set latest ""
  set latest_arrival 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match *u_macro [get_full_name [get_cells -of_objects $pin]]]
        || [dict exists $divided [get_full_name $pin]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      set arrival [expr {[$path arrival] * 1e9}]
      lappend arrivals $arrival
      if {$arrival > $latest_arrival} {
        set latest_arrival $arrival
        set latest [get_full_name $pin]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $handle "register_arrival_$clock [llength $arrivals] min [format %.3f $low] mean [format %.3f $mean] max [format %.3f $high] spread [format %.3f [expr {$high - $low}]] latest $latest"
}
close $handle

# ENDPOINTS
# The worst endpoints, one line each, for the comparison with sign-off's timing.
set handle [open $out/${stage}_${corner}_endpoints.tsv w]
foreach path_end [find_timing_paths -path_delay $check -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  puts $handle "[get_full_name [[$path_end vertex] pin]]\t[format %.6f [expr {[$path_end slack] * 1e9}]]"
}
close $handle
