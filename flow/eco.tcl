source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $thread_count
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $out/$eco_in.odb

# CORNERS
# Scan links are timed with scan_en left free, and the divided and forwarded clocks are
# judged with one corner loaded after this stage.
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
source flow/rc.tcl
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Pins over their slew or load limit, the output pads aside: they drive the board's
# 10 pF, beyond their Liberty limits, as sign-off allows.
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
# Hold is judged at both corners: in release 2.0's first run one scan link held +0.000 ns
# at the fast corner and -0.005 ns at the slow one at sign-off, and the round passed it.
proc report_summary {label} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
  set hold [expr {min([sta::worst_slack_scene [sta::find_scene fast] min], \
    [sta::worst_slack_scene [sta::find_scene slow] min]) * 1e9}]
  set electrical [llength [electrical_violations]]
  puts [format "%s: setup %.3f ns, hold %.3f ns, %d pins over slew or load" $label $setup $hold $electrical]
  return [list $setup $hold $electrical]
}

# ROUND
# The routed database is timed on sign-off's parasitics. Slew, load, setup and hold are
# repaired, only the new and resized cells are legalized, and their nets are routed again.
# The resizer sees no wire on a net that it builds in this session, so its repair_design
# judged the long nets to the macro pins as mended and left them over their limits (a
# round on the second routed run: setup -1.046 ns and 79 pins over, then -0.975 ns and
# 95 pins over after routing). Drivers are upsized here instead, on wires that stay as
# routed, and only a pin that no size mends gets a buffer beside it.
read_spef -corner slow $out/${eco_in}_slow.spef
read_spef -corner fast $out/${eco_in}_fast.spef
lassign [report_summary "$eco_in routed"] setup hold electrical
set antennas [check_antennas]
puts "$eco_in: $antennas nets over the antenna ratio"
if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $antennas == 0} {
  puts "$eco_in: nothing to repair"
  file copy -force $out/$eco_in.odb $out/$eco_out.odb
  close [open $out/$eco_out.clean w]
  exit
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ANTENNAS
# Nets that the last round routed again can break the rule. Their diodes join this
# round's changes, so that one detailed route serves both.
if {$antennas > 0} {
  remove_fillers
  repair_antennas -ratio_margin 10
}

# The next drive strength of a cell's family (sg13g2_buf_2 to sg13g2_buf_4), if any.
proc larger_cell {master} {
  global dont_use_cells
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {![regexp {_([0-9]+)$} $name -> other] || $other <= $size} continue
    if {[lsearch -glob $dont_use_cells $name] >= 0 || [lsearch -exact $dont_use_cells $name] >= 0} continue
    if {$best eq "" || $other < $best_size} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

proc net_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    return $driver
  }
  return ""
}

proc buffer_beside {pin loads} {
  global buffers_added
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set net_option {}
  if {[llength $loads] > 1} {
    set net_option [list -net [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 {*}$net_option -load_pins $loads \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name eco_buffer_$buffers_added -net_name eco_net_$buffers_added
  incr buffers_added
}

# SLEW AND LOAD
set buffers_added 0
set resized 0
for {set pass 0} {$pass < 4} {incr pass} {
  set pins [electrical_violations]
  if {[llength $pins] == 0} break
  set drivers {}
  foreach pin $pins {
    set driver [expr {[get_property [get_pins $pin] direction] eq "output" ? $pin : [net_driver $pin]}]
    if {$driver eq ""} continue
    set inst [get_cells -of_objects [get_pins $driver]]
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
    set master [get_property $inst ref_name]
    set larger [larger_cell $master]
    if {$larger ne ""} {
      dict set drivers [get_full_name $inst] $larger
    }
  }
  dict for {inst larger} $drivers {
    replace_cell $inst $larger
    incr resized
  }
  if {[dict size $drivers] == 0} break
}

# A macro or pad output over its load gets a buffer beside it for every load, and a
# macro input over its slew one beside it.
set pins [electrical_violations]
foreach pin $pins {
  set direction [get_property [get_pins $pin] direction]
  set net [get_nets -of_objects [get_pins $pin]]
  if {$direction eq "output"} {
    set loads [lmap load [get_pins -of_objects $net -filter "direction == input"] {get_full_name $load}]
    buffer_beside $pin $loads
  } else {
    buffer_beside $pin [list $pin]
  }
}
puts "$eco_in: $resized drivers upsized, $buffers_added buffers beside pins"

# SETUP AND HOLD
# Sizing keeps the routed wires, so the setup repair only resizes and swaps pins.
repair_timing -setup -sequence "sizeup,swap" -repair_tns 100
repair_timing -hold -hold_margin 0.03
report_summary "$eco_in repaired"
foreach pin [lrange [electrical_violations] 0 49] {
  puts "  still over its limit: $pin"
}

# Only cells that are new or resized move in legalization. A pin diode that goes back
# to its pin's net after the hold repair is routed again with the net that it left.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
source flow/diodes.tcl
set left_nets {}
foreach {diode net} [reattach_pin_diodes] {
  dict set changed [$diode getName] $diode
  lappend left_nets $net
}
puts "$eco_in: [llength $left_nets] pin diodes moved back to their pins"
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
check_placement -verbose

set nets {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $left_nets {
  dict set nets [$net getName] $net
}
puts "$eco_in: [dict size $changed] cells changed, [dict size $nets] nets routed again"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $fillers
global_connect
detailed_route -output_drc $out/${eco_out}_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

check_antennas -report_file $out/${eco_out}_antenna.rpt
global_connect
write_db $out/$eco_out.odb
