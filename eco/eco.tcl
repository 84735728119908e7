source flow/settings.tcl
set out $::env(ECO_FLOW_OUT)
set_thread_count $thread_count
read_db $::env(ECO_START)
set block [ord::get_db_block]
package require json

# CORNERS
source eco/corners.tcl

set handle [open $out/cone.json]
set cone [json::json2dict [read $handle]]
close $handle

# Flattened names keep their brackets escaped in the database.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc leaf_net {reference} {
  global block
  if {[dict exists $reference leaf]} {
    set inst [$block findInst [db_name [dict get $reference leaf]]]
    if {$inst eq "NULL"} {
      error "no instance [dict get $reference leaf] in the database"
    }
    set iterm [$inst findITerm [dict get $reference pin]]
    if {$iterm eq "NULL"} {
      error "no pin [dict get $reference pin] on [$inst getName]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[dict get $reference pin] drives no net"
    }
    return $net
  }
  error "a cone input is neither a cone net nor a leaf: $reference"
}

proc cone_net {reference} {
  global block cone_nets
  if {![dict exists $reference net]} {
    return [leaf_net $reference]
  }
  set bit [dict get $reference net]
  if {![dict exists $cone_nets $bit]} {
    dict set cone_nets $bit [odb::dbNet_create $block eco1_net_$bit]
  }
  return [dict get $cone_nets $bit]
}

# START
# The released database is timed on sign-off's own extraction, at the registers that
# the patch changes and over the whole design.
read_spef -corner slow $::env(ECO_SPEF_slow)
read_spef -corner fast $::env(ECO_SPEF_fast)
set root_pins [lmap root [dict get $cone changed] {
  string cat [db_name [dict get $root register]] / [dict get $root pin]
}]
set handle [open $out/6_eco_start.rpt w]
puts $handle [format "setup_wns_slow %.3f" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]
puts $handle [format "hold_wns_fast %.3f" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
foreach pin $root_pins {
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $pin]] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $pin]] 0] slack]
  puts $handle [format "%s setup %.3f hold %.3f" $pin $setup $hold]
}
close $handle

global_route -start_incremental

# CONE CELLS
# The changed registers' fan-in cones are copied from the patched netlist. Their inputs
# join the nets of the registers, pads and macros that the cones start from.
set cone_nets {}
set added {}
set touched {}
foreach cell [dict get $cone cells] {
  set master [[ord::get_db] findMaster [dict get $cell type]]
  set inst [odb::dbInst_create $block $master eco1_[llength $added]]
  dict for {pin reference} [dict get $cell pins] {
    if {[dict exists $reference drives]} {
      set net [cone_net [dict create net [dict get $reference drives]]]
    } else {
      set net [cone_net $reference]
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  lappend added $inst
}

# CHANGED REGISTER INPUTS
set roots {}
foreach root [dict get $cone changed] {
  set inst [$block findInst [db_name [dict get $root register]]]
  set iterm [$inst findITerm [dict get $root pin]]
  set old [$iterm getNet]
  $iterm disconnect
  set net [cone_net [dict get $root source]]
  $iterm connect $net
  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
  lappend roots "[$inst getName]/[dict get $root pin]"
}
puts "cone cells added: [llength $added], register inputs reconnected: [llength $roots]"
foreach root $roots {
  puts "  $root"
}

# DEAD LOGIC
# Cells whose outputs reach no port and no pin but a diode's go, with their diodes,
# until none is left.
proc has_load {net driver} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver || ![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      return 1
    }
  }
  return 0
}
set removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] == 0} continue
    set loaded 0
    foreach iterm $outputs {
      if {[$iterm getNet] ne "NULL" && [has_load [$iterm getNet] $inst]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} break
  foreach inst $dead {
    lappend removed [$inst getName]
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        dict set touched [$net getName] $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      dict unset touched [$net getName]
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          lappend removed [[$iterm getInst] getName]
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "cells removed: [llength $removed]"
foreach name $removed {
  puts "  $name"
}

# PLACEMENT
# Each new cell starts at the centre of the pins that it joins on nets of up to 16 pins,
# and only the new cells move in legalization.
foreach pass {1 2 3} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
remove_fillers
set locked {}
set new_names [dict create {*}[concat {*}[lmap inst $added {list [$inst getName] 1}]]]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# FANOUT
# A cone input joins the net of its register, which may then carry more than the
# library's fanout of eight. The cone's loads on such a net get buffers of their own,
# so that the net's earlier loads keep their driver as routed, and earlier loads follow
# only where the net would still be over the limit.
set fanout_master [[ord::get_db] findMaster sg13g2_buf_4]
set fanout_buffers 0
dict for {name net} $touched {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} continue
  set cone_loads [lmap iterm $loads {
    expr {[dict exists $new_names [[$iterm getInst] getName]] ? $iterm : [continue]}
  }]
  set other_loads [lmap iterm $loads {
    expr {[dict exists $new_names [[$iterm getInst] getName]] ? [continue] : $iterm}
  }]
  set by_x {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}}
  set movable [concat [lsort -command $by_x $cone_loads] [lsort -command $by_x $other_loads]]
  set excess [expr {[llength $loads] - 8}]
  while {$excess > 0} {
    set size [expr {min(8, $excess + 1)}]
    set group [lrange $movable 0 [expr {$size - 1}]]
    set movable [lrange $movable $size end]
    set excess [expr {$excess - $size + 1}]
    set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
    set buffer [odb::dbInst_create $block $fanout_master eco1_fanout_$fanout_buffers]
    set buffer_net [odb::dbNet_create $block eco1_fanout_net_$fanout_buffers]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    dict set new_names [$buffer getName] 1
    dict set touched [$buffer_net getName] $buffer_net
    incr fanout_buffers
  }
}
puts "fanout buffers: $fanout_buffers"
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "cells added with the repair: [llength $added]"

# ROUTING
# Every net that gained or lost a pin is routed again.
puts "nets routed again: [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
detailed_route -output_drc $out/6_eco_patch_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

# ANTENNAS
set round 0
while {[check_antennas -report_file $out/6_eco_patch_antenna_$round.rpt] > 0 && $round < 3} {
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $out/6_eco_patch_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $out/6_eco_patch_antenna.rpt
global_connect

set handle [open $out/6_eco_patch_summary.rpt w]
puts $handle "cells_added [llength $added]"
puts $handle "cells_removed [llength $removed]"
puts $handle "nets_rerouted [dict size $touched]"
puts $handle "removed [join $removed { }]"
close $handle
write_db $out/6_eco_patch.odb
