source flow/settings.tcl
set out $::env(FLOW_OUT)
set corner $::env(CORNER)
set_thread_count $thread_count
read_db $out/$::env(ECO_IN).odb

# ONE CORNER
# Setup is repaired with the slow corner alone and hold with the fast one, so the divided
# and forwarded clocks keep their own corner's latency. Scan links are timed with scan_en
# left free.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/functional.sdc
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$::env(ECO_IN).spef
read_spef $out/$::env(ECO_IN).spef

# The rules are nominal, and sign-off extracts about 11% more wire RC at the slow corner
# and less at the fast one, hence the margins.
set check [expr {$corner eq "slow" ? "max" : "min"}]
set margin [expr {$corner eq "slow" ? 0.1 : 0.05}]
# Setup is only reported. repair_timing stops on the routed database, with buffering
# on RSZ-0074 and with sizing alone on a crash in the global router's pin grid lookup.
set trigger [expr {$corner eq "slow" ? -1e9 : 0.0}]
set worst [expr {[sta::worst_slack_cmd $check] * 1e9}]
puts "eco $corner before: ${check}_wns [format %.3f $worst]"

# REPAIR
# Cells that the repair adds, resizes or moves lose the wires of their nets, and the
# router connects those nets again.
set block [ord::get_db_block]
if {$worst < $trigger} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # The resizer can't rebuild some routed nets from their global routes (RSZ-0074), so
  # the repair works on placement estimates, setup by sizing alone and hold only where
  # it misses. Moved cells keep their guides, and the router connects them again.
  remove_fillers
  estimate_parasitics -placement
  if {$corner eq "slow"} {
    repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning -repair_tns 100 -setup_margin $margin
  } else {
    repair_timing -hold -hold_margin $margin
  }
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
  puts "eco $corner nets rerouted: [dict size $touched]"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $out/$::env(ECO_OUT)_drc.rpt \
    -or_seed 1 -droute_end_iter 64 -verbose 1
  check_antennas -report_file $out/$::env(ECO_OUT)_antenna.rpt
}
write_db $out/$::env(ECO_OUT).odb
