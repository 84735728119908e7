source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count 4
read_db $out/4_scan.odb

# CORNERS
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set mode_sdc constraints/flow.sdc
read_sdc $mode_sdc
source flow/rc.tcl
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# CLOCK GATE COPIES
source flow/clock_gates.tcl
lassign [copy_clock_gates $clock_gate_cell $clock_gate_group] gate_count split_count copy_count
puts "clock gates: $gate_count, split: $split_count, copies added: $copy_count"
global_connect
detailed_placement

# SCAN LINKS AND ENABLES
# The stitched links and the enables and test enables of the gate copies are new or
# wider nets, some of them long, so slew and load are repaired first.
estimate_parasitics -placement
repair_design

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaves are clusters of 8.
# Release 1.4 built the tree of sg13g2_buf_16 alone, 1,460 buffers that drew 25.5 mW
# of the 57.6 mW core in the retrain window. Leaves are now sg13g2_buf_4, which drives
# eight clock pins in 50 um inside the slew limit, and the trunk and the root
# sg13g2_buf_8, buffered every 100 um (every 200 um saved 0.3 mW in the estimate and
# left setup 0.16 ns worse after the tree). The builder gets every clock net but the
# gates' outputs, which drive their eight sinks directly.
# The dummy loads are off because the builder finds no layout for sg13g2_inv_4 (CTS-0118).
# Clock nets keep the default rule, since repair after the tree can stop on ODB-0445
# with the builder's own rule.
repair_clock_inverters
set block [ord::get_db_block]
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $clock_gate_cell} continue
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ($pin in {CLK GATE_N} || ([[[$iterm getInst] getMaster] isBlock] && [string match *CLK $pin]))} {
      lappend tree_nets [$net getName]
      break
    }
  }
}
puts "clock nets given to the tree builder: [llength $tree_nets]"
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_enable -sink_clustering_size $clock_leaf_size \
  -sink_clustering_max_diameter $clock_leaf_span -distance_between_buffers 100 -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement


set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name {clkbuf_0_core_clk_core_regs clkbuf_0_core_clk_core} {
  set root [$block findInst $name]
  if {$root ne "NULL"} {
    puts "root $name at [expr {[lindex [$root getLocation] 0] / double($dbu)}] [expr {[lindex [$root getLocation] 1] / double($dbu)}]"
  }
}
report_cts
write_db $out/5_1_tree.odb

# MACRO CLOCKS
# Each macro's A_CLK comes through its own clock gate, which the tree builder hangs on
# a leaf like any register. A macro clock later than its read registers eats the
# margin of the 5.19 ns read, so the gate's clock pin climbs the tree until the macro
# leads every read register, six levels at most (with four, four macros of the second
# routed run still trailed by 0.09 to 0.23 ns).
proc read_lead {macro} {
  set lead 1.0
  foreach path_end [find_timing_paths -from [get_pins $macro/A_CLK] -corner slow -path_delay max \
                      -group_path_count 100 -endpoint_path_count 1] {
    set lead [expr {min($lead, -[$path_end clk_skew] * 1e9)}]
  }
  return $lead
}
proc climb_tree {clock_pin} {
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  set input [$driver findITerm A]
  if {$input eq "NULL" || [llength [[$input getNet] getITerms]] >= 9} {
    return 0
  }
  set parent [$input getNet]
  $clock_pin disconnect
  $clock_pin connect $parent
  return 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getName]
  set gate [$block findInst [string map {u_macro u_clock_gate.u_gate} $macro]]
  set before [read_lead $macro]
  set lead $before
  set steps 0
  while {$lead < 0 && $steps < 6 && [climb_tree [$gate findITerm CLK]]} {
    estimate_parasitics -placement
    set lead [read_lead $macro]
    incr steps
  }
  puts "macro clock lead $macro [format %.3f $before] -> [format %.3f $lead] ns ($steps levels up)"
}

# OUTPUT CLOCK DIVIDER
# The divider flop starts the divided clock of the output registers. It climbs four
# levels up the tree and gets the stronger scan flop, which shortens that clock's latency.
set divider [$block findInst {u_core.u_clock_reset.divider_state$_DFF_PN0_}]
set levels 0
while {$levels < 4 && [climb_tree [$divider findITerm CLK]]} {
  incr levels
}
$divider swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
puts "divider flop $levels levels up"

# FORWARDED CLOCK
# In shift and capture the out_clk register drives the out_clk pad as a tester output:
# the pad takes 4.6 ns into the 10 pF board load, and the tester strobes 10 ns before
# the next edge (first sign-off run: -0.200 ns). The register's clock inverter climbs
# three levels up the tree, about 0.13 ns a level, and the register and the buffers
# between it and the pad get stronger cells. In func the forwarded clock then leads
# the output data by as much more, where the output bus had 3.8 ns to spare. The
# register also heads scan chain 2, whose 7 ns bound from adc_d[2] then has less time:
# 0.55 ns to spare in the first sign-off run, -0.11 ns after the tree with four levels.
set forward [$block findInst {u_core.u_output_stage.out_clk$_DFF_NN0_}]
set inverter [[[[$forward findITerm CLK] getNet] getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
  error "out_clk register: its clock comes from [$inverter getName], not an inverter"
}
set levels 0
while {$levels < 3 && [climb_tree [$inverter findITerm A]]} {
  incr levels
}
$forward swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set resized 0
foreach load [[[$forward findITerm Q] getNet] getITerms] {
  set cell [$load getInst]
  if {[$load isInputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
    $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    incr resized
  }
}
puts "out_clk register $levels levels up, $resized pad buffers resized"

# CLOCK SLEW
# Sign-off holds every clock pin to 150 ps at the typical corner, a limit that the
# Liberty files and the constraints do not give the flow. Each clock pin is held here
# to clock_slew_limit at the slow corner, after the macro clocks, the divider and the
# forwarded clock have climbed the tree. A leaf buffer over it is upsized, a gate over
# it gets a sg13g2_buf_4 among its sinks, and the sinks of a sg13g2_buf_16 that is
# still over it are split into groups by location, each behind a sg13g2_buf_4 of its own.
# The gate is the kit's only one, of drive 1, and eight sinks spread by location read up
# to 591 ps at the typical corner on the first tree without this step.
proc buffer_loads {net points} {
  global slew_buffers
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clock_slew_buffer_$slew_buffers]
  set output [odb::dbNet_create $block clock_slew_net_$slew_buffers]
  foreach point $points {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  move_to_centre $buffer $points
  $buffer setPlacementStatus PLACED
  incr slew_buffers
}

proc net_loads {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  return $points
}
set slew_buffers 0
for {set pass 0} {$pass < 6} {incr pass} {
  set drivers {}
  foreach pin [concat [get_pins -quiet */CLK] [get_pins -quiet */GATE_N] [get_pins -quiet */A_CLK] \
                 [get_pins -quiet */A_BIST_CLK]] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_property [get_cells -of_objects $driver] ref_name]
    }
  }
  puts "clock slew pass $pass: [dict size $drivers] drivers with a clock pin over $clock_slew_limit ns"
  if {[dict size $drivers] == 0 || $pass == 5} break
  dict for {name master} $drivers {
    set inst [$block findInst $name]
    switch -- $master {
      sg13g2_buf_4 {replace_cell $name sg13g2_buf_8}
      sg13g2_buf_8 {replace_cell $name sg13g2_buf_16}
      sg13g2_slgcp_1 {
        set gclk [[$inst findITerm GCLK] getNet]
        buffer_loads $gclk [net_loads $gclk]
      }
      sg13g2_buf_16 {
        set net [[$inst findITerm X] getNet]
        set span [expr {round($clock_leaf_span * [$block getDbUnitsPerMicron])}]
        foreach group [sink_groups [net_loads $net] $clock_leaf_size $span] {
          buffer_loads $net $group
        }
      }
      default {puts "clock slew: $name ($master) left as it is"}
    }
  }
  estimate_parasitics -placement
}
puts "clock slew buffers: $slew_buffers"

# PORT BUDGETS
set ::clock_tree_built 1
source $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Global routing reads about 0.3 ns worse than placement, so setup is repaired with that margin.
source flow/repair.tcl
repair_setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.05

# PIN DIODES
source flow/diodes.tcl
set moved [reattach_pin_diodes]
set unloaded [remove_unloaded_cells]
puts "pin diodes moved back to their pins: [expr {[llength $moved] / 2}], cells left without a load: [llength $unloaded]"

# DETAILED PLACEMENT
# Clock, repair and hold buffers arrive without supplies.
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $out/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $out/5_cts_hold.rpt
report_clock_latency -clocks {core_clk adc_clk tck} -scenes slow -digits 3 > $out/5_cts_latency.rpt
report_clock_skew -setup -scenes slow -digits 3 >> $out/5_cts_latency.rpt

set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || ![string match CORE* [$master getType]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set handle [open $out/5_cts_summary.rpt w]
puts $handle "setup_wns_slow [format %.3f [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]"
puts $handle "setup_tns_slow [format %.3f [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]]"
puts $handle "hold_wns_fast [format %.3f [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]"
puts $handle "cell_area_um2 [format %.0f $cell_area]"
puts $handle "hold_buffer_area_um2 [format %.0f $hold_area]"
puts $handle "hold_buffer_share_pct [format %.2f [expr {100 * $hold_area / $cell_area}]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $handle "macro_clock_lead [$inst getName] [format %.3f [read_lead [$inst getName]]]"
  }
}
close $handle
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_cts_electrical.rpt
write_db $out/5_2_cts.odb
