source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $thread_count
read_db $out/6_groute.odb

# FILLER CELLS
# Placed ahead of detailed routing, so the router sees their pins and rails. No decap
# cells, since their Metal1 breaks M1.b next to some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# PORT PINS
# Each port has a pin on its bond pad and a second one from the pad terminals on the
# pad's edge. The detailed router takes one pin a port (DRT-0302), so the bond pad's stays.
foreach bterm [[ord::get_db_block] getBTerms] {
  set pins [lsort -command {apply {{a b} {
    expr {[[$b getBBox] dy] - [[$a getBBox] dy]}
  }}} [$bterm getBPins]]
  foreach pin [lrange $pins 1 end] {
    odb::dbBPin_destroy $pin
  }
}

# DETAILED ROUTE
# Signals use Metal2 to Metal5, and Metal1 only to reach the cells' pins.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out/6_route_drc.rpt -or_seed 1 -droute_end_iter 64 \
  -drc_report_iter_step 10 -verbose 1
write_db $out/6_1_route.odb
