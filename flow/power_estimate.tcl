source flow/settings.tcl
set out $::env(FLOW_OUT)
set stage $::env(STAGE)
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $out/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ACTIVITY
# Inputs and every pin that no file names keep the timer's default activity. With
# POWER_ACTIVITY, a sign-off activity file of an earlier run, each data pin that it
# names takes its activity from there. Clock pins never do, because the gates and
# buffers that drive them differ from run to run.
set annotated 0
set activity_file [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
if {$activity_file ne ""} {
  namespace eval ::so {}
  set handle [open $activity_file]
  while {[gets $handle line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
      eval $line
    }
  }
  close $handle
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)] || [regexp {\.(CLK|GCLK|GATE_N|A_CLK|A_BIST_CLK)$} $name]} continue
    if {[regexp {^(clkbuf|clkinv|clkload)} $name]} continue
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
      sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
  }
}
puts "pins annotated from [expr {$activity_file eq "" ? "no file" : $activity_file}]: $annotated"

# GATED CLOCKS
# OpenSTA passes the whole clock through a clock gate. Every gate output and the clock
# pins behind it take the clock's rate times the share of cycles in which the enable
# is high, its duty.
# The duties are all read before any is set, because each new activity makes the
# timer propagate every activity again on the next read.
set clock_rate [expr {2.0e9 / $clock_period_ps * 1000.0}]
set gates [get_cells -hierarchical * -filter "ref_name == $clock_gate_cell"]
set duties [lmap gate $gates {lindex [get_property [get_pins [get_full_name $gate]/GATE] activity] 1}]
set gated 0
foreach gate $gates duty $duties {
  set rate [expr {$clock_rate * $duty}]
  set output [get_pins [get_full_name $gate]/GCLK]
  sta::set_power_pin_activity $output $rate 0.5
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    sta::set_power_pin_activity $load $rate 0.5
    incr gated
  }
}
puts "gated clock pins: $gated"

# REPORTS
report_power > $out/${stage}_power.rpt
set totals {}
set counts {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(clkbuf|clkinv|clock_slew_buffer)} [get_full_name $inst]] && $master ne $clock_gate_cell} continue
  dict incr counts $master
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict set totals $master [expr {([dict exists $totals $master] ? [dict get $totals $master] : 0.0) + $power}]
}
set handle [open $out/${stage}_power.rpt a]
puts $handle "\nclock cells, count and mW"
dict for {master total} $totals {
  puts $handle [format "%-20s %5d %8.3f" $master [dict get $counts $master] [expr {$total * 1e3}]]
}
close $handle
