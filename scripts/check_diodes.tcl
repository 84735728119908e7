set database $::env(DIODE_DATABASE)
if {![file exists $database]} {
  puts "FAIL inputs $database is missing"
  exit 1
}
source flow/settings.tcl
read_db $database
set block [ord::get_db_block]
source scripts/diode_rule.tcl

# DRIVEN MACRO INPUTS
set inputs 0
set long 0
set failures {}
set distances {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach pin [$macro getITerms] {
    if {![driven_input $pin]} continue
    incr inputs
    set net [$pin getNet]
    set length [net_length $net]
    if {$length <= $long_net_um} continue
    incr long

    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach iterm [$net getITerms] {
      if {![is_diode [$iterm getInst]]} continue
      set d [distance [$iterm getInst] $pin_x $pin_y]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    set name "[$macro getName]/[[$pin getMTerm] getName]"
    if {$nearest eq ""} {
      lappend failures [format "%s net %s length %.1f um, no diode on the net" $name [$net getName] $length]
      continue
    }
    lappend distances $nearest
    if {$nearest > $distance_um} {
      lappend failures [format "%s net %s length %.1f um, nearest diode %.1f um" $name [$net getName] $length $nearest]
    }
  }
}

# RESULT
set worst [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0.0}]
set without [llength [lsearch -all $failures "*no diode on the net"]]
puts [format "driven macro inputs %d, on nets over %.0f um %d, without a diode on their net %d, nearest diode beyond %.0f um %d, worst distance %.1f um" \
  $inputs $long_net_um $long $without $distance_um [expr {[llength $failures] - $without}] $worst]
foreach failure $failures {
  puts "  $failure"
}
if {$inputs == 0} {
  puts "FAIL inputs no driven macro input found in $database"
  exit 1
}
if {[llength $failures] > 0} {
  puts "FAIL macro_input_diodes [llength $failures] limit 0"
  exit 1
}
puts "PASS macro_input_diodes 0"
