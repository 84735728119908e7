# MACRO ANTENNA DIODES
# The macros' abstracts carry no antenna values, so check_antennas passes nets across
# their edges that break the rule in the GDS. A diode stands beside every macro input
# and beside every gate that a macro drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

proc tied {net} {
  global tie_high tie_low
  set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $ties} {
      return 1
    }
  }
  return 0
}

proc short {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {$span / double([[ord::get_db_tech] getDbUnitsPerMicron]) < 50.0}
}

proc add_diode {net x y status kind {orient R0}} {
  global diode_master diode_count
  set diode [odb::dbInst_create [ord::get_db_block] $diode_master macro_${kind}_diode_$diode_count]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus $status
  [$diode findITerm A] connect $net
  incr diode_count
  return $diode
}

# Distances in um from each diode's centre to the pin it guards: median, worst, and
# how many lie beyond 30 um.
proc diode_distances {pairs} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set distances {}
  foreach {diode x y} $pairs {
    set box [$diode getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend distances [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / $dbu}]
  }
  if {[llength $distances] == 0} {
    return {0 0 0 0}
  }
  set distances [lsort -real $distances]
  set far [llength [lmap d $distances {expr {$d > 30.0 ? $d : [continue]}}]]
  list [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end] $far
}

# BESIDE THE MACRO PINS
# The input diodes are placed and fixed before global placement, in the free sites
# nearest their pins, so the logic that crowds the stack channels cannot push them away.
proc macro_pin_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  }
  return $rows
}

proc place_beside {inst pin_x pin_y rows taken_var} {
  upvar $taken_var taken
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1 step
    set dy [expr {abs(($y0 + $y1) / 2.0 - $pin_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set start [expr {$x0 + int(round(($pin_x - $width / 2.0 - $x0) / double($step))) * $step}]
    for {set k 0} {$k < 1000} {incr k} {
      set x [expr {$start + (($k % 2) ? -1 : 1) * (($k + 1) / 2) * $step}]
      if {$x < $x0 || $x + $width > $x1} continue
      set free 1
      for {set s $x} {$s < $x + $width} {incr s $step} {
        if {[dict exists $taken "$row $s"]} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set cost [expr {$dy + abs($x + $width / 2.0 - $pin_x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x $y0]
      }
      break
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName] beside its macro pin"
  }
  lassign $best cost row x y
  for {set s $x} {$s < $x + $width} {incr s [[$row getSite] getWidth]} {
    dict set taken "$row $s" 1
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# READ BUFFERS
# A macro output may carry 64 fF at most. In the third routed run the placer left four
# read registers of the west stack far from their A_DOUT pins (up to 107 fF), and the
# ECO buffers found no free site near those pins. Each A_DOUT now drives a buffer fixed
# beside its pin, which drives the read register wherever it stands.
proc place_read_buffers {rows taken_var} {
  upvar $taken_var taken
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set pairs {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$pin isOutputSignal]} continue
      set count [llength $pairs]
      set buffer [odb::dbInst_create $block $master read_buffer_[expr {$count / 3}]]
      set read_net [odb::dbNet_create $block read_buffer_net_[expr {$count / 3}]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $read_net
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $read_net
      lassign [$pin getAvgXY] found pin_x pin_y
      $buffer setPlacementStatus PLACED
      place_beside $buffer $pin_x $pin_y $rows taken
      lappend pairs $buffer $pin_x $pin_y
    }
  }
  return $pairs
}

# PIN DIODES
# The macro clocks come from a gate beside each macro and take no diode.
proc place_pin_diodes {rows taken_var} {
  upvar $taken_var taken
  set pairs {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$pin isInputSignal] || [tied $net]} continue
      if {[string match *CLK [[$pin getMTerm] getName]]} continue
      lassign [$pin getAvgXY] found pin_x pin_y
      set diode [add_diode $net 0 0 PLACED pin]
      odb::dbStringProperty_create $diode guards "[$macro getName] [[$pin getMTerm] getName]"
      place_beside $diode $pin_x $pin_y $rows taken
      lappend pairs $diode $pin_x $pin_y
    }
  }
  return $pairs
}

# LOAD DIODES
# Beside every gate that a macro drives across more than 50 um, after placement.
proc add_load_diodes {} {
  set pairs {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$pin isOutputSignal] || [short $net]} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [$load getAvgXY] found x y
          lappend pairs [add_diode $net $x $y PLACED load] $x $y
        }
      }
    }
  }
  return $pairs
}

# PIN DIODES BACK ON THEIR PINS
# A repair that splits a macro net by location can leave a pin diode on one branch and
# its pin on another (258 of 404 long-net pins on the routed database of release 1.1).
# Each pin diode names the pin it was placed for, and goes back onto that pin's net after
# every repair. It stays where it was placed, within 30 um of the pin. Returns the moved
# diodes, each with the net it left.
proc reattach_pin_diodes {} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match macro_pin_diode_* [$inst getName]]} continue
    set property [odb::dbStringProperty_find $inst guards]
    if {$property eq "NULL"} {
      error "pin diode [$inst getName] names no pin"
    }
    lassign [$property getValue] macro_name pin_name
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL"} {
      error "pin diode [$inst getName]: no macro $macro_name"
    }
    set pin_net [[$macro findITerm $pin_name] getNet]
    set diode_pin [$inst findITerm A]
    set old_net [$diode_pin getNet]
    if {$pin_net eq "NULL" || $old_net eq $pin_net} continue
    $diode_pin disconnect
    $diode_pin connect $pin_net
    lappend moved $inst $old_net
  }
  return $moved
}

# CELLS LEFT WITHOUT A LOAD
# A branch that held only pin diodes leaves its buffer driving nothing once they go back
# to their pins. Every standard cell whose outputs reach no port and no pin but a diode's
# is taken out, with its diodes and the nets that it leaves, and the pass repeats, since
# a cell taken out can leave its own driver without a load. Returns the removed cells.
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

proc remove_unloaded_cells {} {
  set block [ord::get_db_block]
  set unloaded {}
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} continue
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [has_load $net $inst]} {
          set loaded 1
          break
        }
      }
      if {$outputs > 0 && !$loaded} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
      lappend unloaded "[$inst getName] ([[$inst getMaster] getName])"
      set nets [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
      }]
      odb::dbInst_destroy $inst
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        if {[llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  return $unloaded
}
