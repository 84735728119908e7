source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $thread_count
read_db $out/6_1_route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ANTENNAS
# The filler cells make way for the diodes, and each round reroutes the nets that the
# diodes touch.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set round 0
while {[check_antennas -report_file $out/6_route_antenna_$round.rpt] > 0 && $round < 3} {
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $out/6_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $out/6_route_antenna.rpt
global_connect
write_db $out/6_route.odb
