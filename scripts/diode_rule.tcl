# MACRO INPUT DIODE RULE
# A driven macro input on a net longer than 50 um needs a diode on its own net within
# 30 um of the pin. A net's length is the half perimeter of its pins other than diodes,
# as the flow measures it, and a diode's distance runs from its centre to the pin.
source flow/diodes.tcl
set long_net_um 50.0
set distance_um 30.0
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]

proc is_diode {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

# Tied inputs need no diode, and the macro clocks come from a gate beside each macro.
proc driven_input {pin} {
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$pin isInputSignal] || [tied $net]} {
    return 0
  }
  expr {![string match *CLK [[$pin getMTerm] getName]]}
}

proc net_length {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

proc distance {diode x y} {
  global dbu
  set box [$diode getBBox]
  expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}
}

proc needs_guard {pin} {
  global long_net_um
  expr {[driven_input $pin] && [net_length [$pin getNet]] > $long_net_um}
}

proc guarded {pin} {
  global distance_um
  lassign [$pin getAvgXY] found x y
  foreach iterm [[$pin getNet] getITerms] {
    if {[is_diode [$iterm getInst]] && [distance [$iterm getInst] $x $y] <= $distance_um} {
      return 1
    }
  }
  return 0
}
