source flow/settings.tcl
set out $::env(ECO_FLOW_OUT)
set_thread_count $thread_count
read_db $out/6_eco_patch.odb
set block [ord::get_db_block]

# CORNERS
source eco/corners.tcl
read_spef -corner slow $out/6_eco_patch_slow.spef
read_spef -corner fast $out/6_eco_patch_fast.spef

proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin] && ![string match u_pad_*/pad $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc report_summary {label} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
  set electrical [llength [electrical_violations]]
  puts [format "%s: setup %.3f ns, hold %.3f ns, %d pins over slew or load" $label $setup $hold $electrical]
  return [list $setup $hold $electrical]
}

# CHANGED NETS
# Only the cone's cells may be resized or buffered. Every other cell and net is left
# untouched, so a miss elsewhere stays for sign-off to show.
report_checks -path_delay max -corner slow -through [get_cells eco1_*] -digits 3 > $out/6_eco_patch_setup.rpt
report_checks -path_delay min -corner fast -through [get_cells eco1_*] -digits 3 > $out/6_eco_patch_hold.rpt
lassign [report_summary "patched"] setup hold electrical
set cone_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -through [get_cells eco1_*]] 0] slack]
set cone_hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -through [get_cells eco1_*]] 0] slack]
puts [format "paths through the cone: setup %.3f ns, hold %.3f ns" $cone_setup $cone_hold]

if {$cone_setup < 0 || $cone_hold < 0} {
  set masters {}
  set held {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {![string match eco1_* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {($driver eq "NULL" || ![string match eco1_* [[$driver getInst] getName]]) && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  global_route -start_incremental
  repair_timing -setup -sequence "sizeup,swap" -repair_tns 100
  repair_timing -hold -hold_margin 0.03
  foreach object $held {
    $object setDoNotTouch 0
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      $inst rename eco1_timing_[dict size $changed]
    }
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed [$inst getName] $inst
    }
  }
  puts "cone cells resized or added: [dict size $changed]"
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $out/6_final_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
  check_antennas -report_file $out/6_final_antenna.rpt
}

# FINAL DATABASE
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/6_final.v

# EXTRACTION
source flow/rc.tcl
write_signoff_parasitics $out/6_final
