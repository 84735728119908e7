source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $thread_count
read_db $out/6_route.odb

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

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/6_route.spef
read_spef -corner slow $out/6_route.spef
read_spef -corner fast $out/6_route.spef

proc slack_summary {label} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
  puts "$label setup_wns_slow [format %.3f $setup] hold_wns_fast [format %.3f $hold]"
  list $setup $hold
}
lassign [slack_summary before] setup_before hold_before

# REPAIR
# Only misses are repaired. Cells that the repair adds, resizes or moves lose the wires
# of their nets, and the router then connects those nets again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
if {$setup_before < 0 || $hold_before < 0} {
  remove_fillers
  global_route -start_incremental
  if {$setup_before < 0} {
    repair_timing -setup -skip_pin_swap -repair_tns 100
  }
  repair_timing -hold -hold_margin 0.03
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco nets rerouted: [dict size $touched]"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $out/6_eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex $signal_layers end] -or_seed 1 -droute_end_iter 64 -verbose 1
  check_antennas -report_file $out/6_eco_antenna.rpt
}
write_db $out/6_eco.odb
