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

# DETAILED ROUTE
# Signals use Metal2 to Metal5, and Metal1 only to reach the cells' pins.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out/6_route_drc.rpt -or_seed 1 -droute_end_iter 64 \
  -drc_report_iter_step 10 -verbose 1
write_db $out/6_1_route.odb

# ANTENNAS
# Each repair round reroutes the nets that the new diodes touch.
set round 0
while {[check_antennas -report_file $out/6_route_antenna_$round.rpt] > 0 && $round < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $out/6_route_drc.rpt \
    -or_seed 1 -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $out/6_route_antenna.rpt
global_connect
write_db $out/6_route.odb
