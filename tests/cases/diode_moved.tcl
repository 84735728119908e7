source flow/settings.tcl
read_db $::env(DIODE_DATABASE)
set block [ord::get_db_block]

# The first macro input that is the only macro pin on a net over 60 um, with exactly
# one diode there, loses that diode to the net of a scan output mux input, which has no macro pin.
set target [[[$block findInst scan_out_mux_0] findITerm A0] getNet]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$pin isInputSignal]} continue
    set macro_pins 0
    set diodes {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        incr macro_pins
      } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$iterm getInst]
      }
    }
    if {$macro_pins != 1 || [llength $diodes] != 1} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] in $diodes} continue
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {$span < 60.0} continue
    set iterm [[lindex $diodes 0] findITerm A]
    $iterm disconnect
    $iterm connect $target
    puts "moved [[lindex $diodes 0] getName] from [$macro getName]/[[$pin getMTerm] getName] net [$net getName] to [$target getName]"
    write_db $::env(DIODE_CASE)
    exit 0
  }
}
puts "no macro input with a diode of its own found"
exit 1
