source flow/settings.tcl
set out $::env(ECO_FLOW_OUT)
set_thread_count $thread_count
read_db $out/6_eco_patch.odb
set block [ord::get_db_block]

# CORNERS
source eco/corners.tcl
read_spef -corner slow $out/6_eco_patch_slow.spef
read_spef -corner fast $out/6_eco_patch_fast.spef

# TIMING
# The patch changes only wiring, diodes and the places of a few cells, so nothing is
# repaired here and any miss stays for sign-off to show.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set electrical [llength [lmap line [split $text "\n"] {
  expr {[regexp {^(\S+)\s.*VIOLATED} $line -> pin] && ![string match u_pad_*/pad $pin] ? $pin : [continue]}
}]]
set handle [open $out/6_eco_patch_timing.rpt w]
foreach corner {slow fast} {
  foreach check {max min} {
    puts $handle [format "%s_%s %.3f" $corner $check [expr {[sta::worst_slack_scene [sta::find_scene $corner] $check] * 1e9}]]
  }
}
puts $handle "electrical_violations $electrical"
close $handle
puts [read [open $out/6_eco_patch_timing.rpt]]
report_checks -path_delay max -corner slow -digits 3 > $out/6_eco_patch_setup.rpt
report_checks -path_delay min -corner fast -digits 3 > $out/6_eco_patch_hold.rpt

# FINAL DATABASE
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/6_final.v

# EXTRACTION
source flow/rc.tcl
write_signoff_parasitics $out/6_final
