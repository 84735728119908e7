source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $thread_count

# NETLIST
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $out/1_synth.v
link_design $top_module

# ABC BUFFERS
# Synthesis leaves a buffer tree on many nets. The resizer rebuilds what placement needs.
remove_buffers

# SCAN FLOPS
# Flops become scan flops ahead of the pad ring, since scan_replace crashes once
# cells have supply connections.
scan_replace

# DIE AND CORE
set pad_row [expr {$bondpad_offset + $pad_length}]
set core_left [expr {$pad_row + $core_margin}]
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$core_left + $core_height}]
set die_height [expr {$core_top + $core_left}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_left $core_right $core_top]

# Tracks on the cell grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
# Pads are found by the top port on their pad pin, supply pads by master and side.
proc pad_of {token side} {
  set block [ord::get_db_block]
  set masters {IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
  if {[dict exists $masters $token]} {
    foreach inst [lsort -command compare_names [$block getInsts]] {
      if {[[$inst getMaster] getName] eq [dict get $masters $token] && ![info exists ::pad_used([$inst getName])]
          && [string match "*_$side*" [$inst getName]]} {
        set ::pad_used([$inst getName]) 1
        return [$inst getName]
      }
    }
    error "no free $token pad on the $side side"
  }
  set port [$block findBTerm $token]
  if {$port eq "NULL"} {
    error "no port $token"
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $token reaches no pad"
}
proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $bondpad_offset

# The south row abuts from corner to corner, with a filler either side of each I/O supply pad.
set filler_width 2.0
set x $pad_row
foreach token $south_pads {
  set supply [expr {$token in {IOVDD IOVSS}}]
  if {$supply} {
    set x [expr {$x + $filler_width}]
  }
  place_pad -row IO_SOUTH -location $x [pad_of $token south]
  set x [expr {$x + $pad_width}]
  if {$supply} {
    set x [expr {$x + $filler_width}]
  }
}
if {abs($x - ($die_width - $pad_row)) > 0.001} {
  error "south row ends at $x, the corner is at [expr {$die_width - $pad_row}]"
}

set x [expr {round(($die_width - [llength $north_pads] * $pad_width) / 2)}]
foreach token $north_pads {
  place_pad -row IO_NORTH -location $x [pad_of $token north]
  set x [expr {$x + $pad_width}]
}

# Core supply pads spread evenly along the short edges, south to north.
set pitch [expr {($die_height - 2 * $pad_row) / 5}]
foreach side {east west} row {IO_EAST IO_WEST} {
  set index 0
  foreach token [set ${side}_pads] {
    set y [expr {round($pad_row + ($index + 0.5) * $pitch - $pad_width / 2)}]
    place_pad -row $row -location $y [pad_of $token $side]
    incr index
  }
}

place_corners sg13g2_Corner

# Supply nets are named before the pads abut, so that their rings join them.
add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bondpad_offset / 2}]]
place_io_terminals u_pad_*/pad
remove_io_rows

# MACROS
# Sample macros stack at the west end and frame macros at the east end, each pair
# with pins facing a shared channel. Survivor macros stand in a row at the centre
# of the north edge, pins south, split for the clock trunk.
proc macro_of {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $wrapper"
}
proc place_at {wrapper x y orientation} {
  set inst [macro_of $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
# Macro edges go on the 0.48 um column grid of the cells.
proc column {x} {
  expr {ceil($x / 0.48 - 1e-6) * 0.48}
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set wide [expr {[[[macro_of u_sample_ram0] getMaster] getWidth] / double($dbu)}]
set narrow [expr {[[[macro_of u_survivor_ram0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[macro_of u_sample_ram0] getMaster] getHeight] / double($dbu)}]
set upper [expr {$core_top - $height}]
set lower [expr {$upper - $stack_channel - $height}]
set east_end [column [expr {$core_right - $wide - 0.48}]]

place_at u_sample_ram0 [column $core_left] $upper R0
place_at u_sample_ram1 [column $core_left] $lower MX
place_at u_frame_ram0 $east_end $upper R0
place_at u_frame_ram1 $east_end $lower MX

# Neighbouring survivor macros keep 2 um apart, since their wells reach the macro edge
# and NW.b wants 0.62 um between them.
set macro_spacing 2.0
set x [column [expr {($core_left + $core_right - 4 * $narrow - $survivor_gap - 2 * $macro_spacing) / 2}]]
foreach wrapper {u_survivor_ram0 u_survivor_ram1 u_survivor_ram2 u_survivor_ram3} {
  place_at $wrapper $x $upper R0
  set x [column [expr {$x + $narrow + ($wrapper eq "u_survivor_ram1" ? $survivor_gap : $macro_spacing)}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORTS
report_design_area
write_db $out/2_floorplan.odb
