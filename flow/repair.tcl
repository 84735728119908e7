# SETUP REPAIR
# The setup repair strings long runs of rebuffer cells on some paths and then fails on
# them (placement of the first full netlist; 288 cells in runs after the clock tree of
# the second routed run, where one path went from +0.056 to -0.743 ns). Each repair
# therefore removes the runs and sizes the paths again without buffering. remove_buffers
# with no argument would strip every buffer, the clock tree's too, so it is only called
# with names.
proc rebuffer_runs {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      dict set found [$inst getName] 1
      dict set found [[[lindex $loads 0] getInst] getName] 1
    }
  }
  dict keys $found
}

proc repair_setup {args} {
  repair_timing -setup -skip_pin_swap -repair_tns 100 {*}$args
  set runs [rebuffer_runs]
  puts "rebuffer cells in runs: [llength $runs]"
  if {[llength $runs] > 0} {
    remove_buffers {*}$runs
  }
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap -repair_tns 100 -skip_buffering {*}$args
}
