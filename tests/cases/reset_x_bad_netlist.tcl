# The lost_reset case ties high the reset pin of the output clock divider, which
# then only ever inverts an unknown value. The open_output case leaves the core
# input of the tdo pad open.
lassign $argv case source target

set handle [open $source]
set statements [split [read $handle] ";"]
close $handle

proc find_instance {statements pattern} {
  set found {}
  set index 0
  foreach statement $statements {
    if {[regexp {^\s*(\S+)\s+(\S+)\s*\(} $statement -> cell name] && [string match $pattern $name]} {
      lappend found $index
    }
    incr index
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc reconnect {statement pin value} {
  if {[regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($value\)" statement] != 1} {
    error "no pin $pin in: [string trim $statement]"
  }
  return $statement
}

switch $case {
  lost_reset {
    set index [find_instance $statements {\\u_core.u_clock_reset.divider_state*}]
    set statement [reconnect [lindex $statements $index] RESET_B "1'b1"]
  }
  open_output {
    set index [find_instance $statements u_pad_tdo]
    set statement [reconnect [lindex $statements $index] c2p ""]
  }
  default {
    error "unknown case $case"
  }
}

regexp {^\s*\S+\s+(\S+)} $statement -> name
puts "$case: changed $name"
lset statements $index $statement

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle [join $statements ";"]
close $handle
