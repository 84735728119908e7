# CLOCK GATE COPIES
# The tree builder gave each gated net a tree of its own, one to nine buffers for a net
# of 8 to 32 sinks, and these trees held two thirds of the clock buffers of release 1.4.
# Each gate is copied instead, one copy for each group of sinks, so that every gate
# drives its registers directly and sits among them as one sink of the register tree.
# A copy takes the gate's enable, test enable and clock. The sinks are split by location
# until each group holds at most limit sinks within a box of span half perimeter, and
# the gates are split by count alone. A 50 um box gave 1,208 gates, whose clock pins
# took the register tree to 880 buffers.
proc sink_groups {points limit span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set groups [expr {max(2, ([llength $points] + $limit - 1) / $limit)}]
  set first [expr {(($groups + 1) / 2) * [llength $points] / $groups}]
  concat [sink_groups [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
    [sink_groups [lrange $sorted $first end] $limit $span]
}

proc move_to_centre {inst group} {
  set sum_x 0
  set sum_y 0
  foreach point $group {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
}

proc copy_clock_gates {master_name limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set gates [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $master ? $inst : [continue]}}]
  set split 0
  set copies 0
  foreach gate $gates {
    set points {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
    set groups [sink_groups $points $limit Inf]
    if {[llength $groups] == 1} continue
    incr split
    move_to_centre $gate [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy_$index"]
      set net [odb::dbNet_create $block "[$gate getName]_copy_${index}_gclk"]
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      move_to_centre $copy $group
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  list [llength $gates] $split $copies
}
