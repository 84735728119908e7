set database [expr {[info exists ::env(CHAIN_DATABASE)] ? $::env(CHAIN_DATABASE) : "build/flow/4_scan.odb"}]
set passed 0
set failed 0

proc verdict {name ok figure limit} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name $figure"
  } else {
    incr failed
    puts "FAIL $name $figure limit $limit"
  }
}

proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])"
}

if {![file exists $database]} {
  puts "FAIL inputs $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# SCAN CELLS
set chain_count 8
set spread_limit 1.0                       ;# percent of the longest chain
set lockup_master sg13g2_dllrq_1
set scan_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master findMTerm SCD] ne "NULL"} {
      dict set scan_masters [$master getName] 1
    }
  }
}

proc is_scan_flop {inst} {
  dict exists $::scan_masters [[$inst getMaster] getName]
}

proc is_latch {inst} {
  expr {[[$inst getMaster] getName] eq $::lockup_master}
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}
}

# CLOCK TREES
# A clock pin is followed back through buffers, inverters and clock gates to a
# clock pad or the output clock mux. The tree is named by its root, and an odd
# count of inverters puts the pin on the falling edge.
proc clock_of {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return [list "" "unconnected clock"]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" "undriven clock net [$net getName]"]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn {
        set tree [string range [$cell getName] 6 end]
        if {$tree ni {core_clk adc_clk tck}} {
          return [list "" "clock from pad $tree"]
        }
        return [list $tree [expr {$inversions % 2 ? "fall" : "rise"}]]
      }
      sg13g2_buf_* {
        set net [[$cell findITerm A] getNet]
      }
      sg13g2_inv_* {
        incr inversions
        set net [[$cell findITerm A] getNet]
      }
      sg13g2_slgcp_* {
        set net [[$cell findITerm CLK] getNet]
      }
      sg13g2_mux2_* {
        if {![string match *u_output_clock_mux* [$cell getName]]} {
          return [list "" "clock through mux [$cell getName]"]
        }
        return [list out_clock [expr {$inversions % 2 ? "fall" : "rise"}]]
      }
      default {
        return [list "" "clock through [$cell getName] ($master)"]
      }
    }
  }
  return [list "" "clock path longer than $step cells"]
}

proc clock_name {clock} {
  lassign $clock tree detail
  expr {$tree eq "" ? $detail : "$tree $detail"}
}

set clocks {}
set untraced {}
set tree_counts {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_of [$inst findITerm CLK]]
  dict set clocks [$inst getName] $clock
  lassign $clock tree detail
  if {$tree eq ""} {
    lappend untraced "[$inst getName] ($detail)"
    continue
  }
  dict incr tree_counts $tree
  if {$detail eq "fall"} {
    dict incr tree_counts "$tree falling edge"
  }
}
set tree_figure [join [lmap {tree count} $tree_counts {format "%s %d" $tree $count}] ", "]
verdict clock_trees [expr {[llength $untraced] == 0 && [dict size $clocks] > 0}] \
  "[dict size $clocks] scan flops ($tree_figure), [llength $untraced] on no clock tree[examples $untraced]" \
  "every scan flop on core_clk, adc_clk, tck or the output clock mux"

# SCAN CHAINS
# Each chain is traced on the netlist from its ADC data pad through the scan
# data pins, lockup latches and any buffers on the links to its output mux.

# Scan inputs reached from a net through buffers: scan data pins, lockup latch
# inputs and the data input of a scan-output mux.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {($pin eq "SCD" && [is_scan_flop $inst])
                || ($pin eq "D" && [is_latch $inst])
                || ($pin eq "A1" && [string match scan_out_mux_* [$inst getName]])} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    return NULL
  }
  [$inst findITerm $pin] getNet
}

proc reaches {net target} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq $target} {
      return 1
    }
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return 0
}

set output_muxes [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_out_mux_*]]
set on_chain {}
set lengths {}
set sequences {}
set ended {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [pad_net u_pad_adc_d$chain p2c]
  set sequence {}
  set flops 0
  set latches 0
  set at_mux 0
  set fault ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "no net after $flops flops"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      set fault "broken after $flops flops: [$net getName] reaches no scan input"
      if {$output_muxes == 0} {
        append fault ", and no scan-output mux exists, so the chains are not stitched"
      }
      break
    }
    if {[llength $loads] > 1} {
      set fault "forks after $flops flops: [$net getName] reaches[examples [lmap load $loads {[$load getInst] getName}]]"
      break
    }
    set inst [[lindex $loads 0] getInst]
    set name [$inst getName]
    if {[string match scan_out_mux_* $name]} {
      set at_mux 1
      set output [[$inst findITerm X] getNet]
      if {$name ne "scan_out_mux_$chain"} {
        set fault "ends on $name after $flops flops"
      } elseif {$output eq "NULL" || ![reaches $output [pad_net u_pad_out_d$chain c2p]]} {
        set fault "$name does not drive out_d\[$chain\]"
      }
      break
    }
    if {[dict exists $on_chain $name]} {
      set fault "reaches $name twice, after $flops flops (first on chain [dict get $on_chain $name])"
      break
    }
    dict set on_chain $name $chain
    lappend sequence $inst
    if {[is_latch $inst]} {
      incr latches
    } else {
      incr flops
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend sequences $sequence
  lappend ended $at_mux

  set trees {}
  foreach inst $sequence {
    if {[is_latch $inst]} continue
    set tree [lindex [dict get $clocks [$inst getName]] 0]
    if {$tree ne [lindex $trees end]} {
      lappend trees $tree
    }
  }
  if {$fault eq ""} {
    verdict chain_$chain 1 "$flops flops, $latches latches, adc_d\[$chain\] to out_d\[$chain\] through [join $trees {, }]" ""
    lappend lengths $flops
  } else {
    verdict chain_$chain 0 $fault "unbroken"
  }
}

# CHAIN LENGTHS
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  verdict chain_spread [expr {$spread <= $spread_limit}] [format "%.2f%% (%d to %d flops)" $spread $shortest $longest] \
    "$spread_limit%"
} else {
  verdict chain_spread 0 "not measured, [expr {$chain_count - [llength $lengths]}] chains broken" "$spread_limit%"
}

# LOCKUP LATCHES
# A link between flops of two trees needs a latch on the launching flop's clock,
# edge included, which holds the bit for half a period against the skew between
# the trees. A latch with no flop ahead of it holds nothing.
set crossings 0
set latch_count 0
set misses {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set launching ""
  set latches {}
  set position 0
  foreach inst [lindex $sequences $chain] {
    if {[is_latch $inst]} {
      lappend latches $inst
      incr latch_count
      continue
    }
    set clock [dict get $clocks [$inst getName]]
    if {$launching eq ""} {
      foreach latch $latches {
        lappend misses "[$latch getName] ahead of the first flop of chain $chain"
      }
    } else {
      set launch_clock [dict get $clocks [$launching getName]]
      set from [lindex $launch_clock 0]
      set to [lindex $clock 0]
      if {$from ne $to && $from ne "" && $to ne ""} {
        incr crossings
        if {[llength $latches] == 0} {
          lappend misses "chain $chain from flop [expr {$position - 1}] to $position, $from to $to with no latch\
 ([$launching getName] to [$inst getName])"
        }
      }
      foreach latch $latches {
        set latch_clock [clock_of [$latch findITerm GATE_N]]
        if {$latch_clock ne $launch_clock} {
          lappend misses "[$latch getName] on chain $chain clocked by [clock_name $latch_clock], its launching flop by\
 [clock_name $launch_clock]"
        }
      }
    }
    set latches {}
    set launching $inst
    incr position
  }
  foreach latch $latches {
    lappend misses "[$latch getName] behind the last flop of chain $chain"
  }
}
verdict lockup_latches [expr {[llength $misses] == 0}] \
  "$crossings links between clock trees, $latch_count latches, [llength $misses] misses[examples $misses]" \
  "a latch on the launching clock at every link between trees"

# TCK FLOPS
# tck is not the tester clock and trst_n holds the TAP in reset during scan, so
# no tck flop may shift, and every other scan flop must.
set tck_chained {}
dict for {name chain} $on_chain {
  if {[dict exists $clocks $name] && [lindex [dict get $clocks $name] 0] eq "tck"} {
    lappend tck_chained "$name (chain $chain)"
  }
}
verdict tck_flops [expr {[llength $tck_chained] == 0}] \
  "[llength $tck_chained] tck flops on the chains[examples $tck_chained]" "none"

set tck_flops 0
set strays {}
dict for {name clock} $clocks {
  if {[dict exists $on_chain $name]} continue
  if {[lindex $clock 0] eq "tck"} {
    incr tck_flops
  } else {
    lappend strays $name
  }
}
verdict off_chain [expr {[llength $strays] == 0}] \
  "$tck_flops tck flops and [llength $strays] other scan flops off the chains[examples $strays]" \
  "only tck flops"

# SYNCHRONIZER FIRST STAGES
# Flops of one synchronizer share the prefix before ".stages", and the first
# stage is the one whose data input, through any buffers, comes from no flop of
# its own synchronizer. Only flops are compared, because the tie cell on a reset
# synchronizer's first stage is named after that flop.
proc first_stage {inst} {
  set name [$inst getName]
  set index [string first _sync.stages $name]
  if {$index < 0} {
    return 0
  }
  set prefix [string range $name 0 [expr {$index + 11}]]
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string first $prefix [$cell getName]] == 0 && [is_scan_flop $cell]} {
      return 0
    }
    if {![is_buffer $cell]} break
    set net [[$cell findITerm A] getNet]
  }
  return 1
}

# The scan-out end and the flop ahead of a lockup latch are judged. A first
# stage there also drives the output mux, live in capture, or the latch, live
# in every mode, and sign-off's crossings check allows a first stage no load but
# its second stage. At the scan-in end the pad reaches only the scan data pin,
# which that check holds still with scan_en at 0.
set first_stages 0
set stage_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sequence [lindex $sequences $chain]
  set last [expr {[llength $sequence] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set inst [lindex $sequence $index]
    if {[is_latch $inst] || ![first_stage $inst]} continue
    incr first_stages
    if {$index == $last && [lindex $ended $chain]} {
      lappend stage_ends "[$inst getName] ends chain $chain"
    } elseif {$index < $last && [is_latch [lindex $sequence $index+1]]} {
      lappend stage_ends "[$inst getName] feeds [[lindex $sequence $index+1] getName] on chain $chain"
    }
  }
}
verdict synchronizer_ends [expr {[llength $stage_ends] == 0}] \
  "$first_stages synchronizer first stages on the chains, [llength $stage_ends] at a scan-out end or ahead of a latch[examples $stage_ends]" \
  "none at a scan-out end or ahead of a latch"

# FALLING-EDGE FLOPS
# A falling-edge flop takes its bit in the cycle that applies it, so it must
# lead its chain. Behind a rising-edge flop it would copy that flop's new bit
# in the same cycle.
set falling {}
set misplaced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set rising ""
  set position 0
  foreach inst [lindex $sequences $chain] {
    if {[is_latch $inst]} continue
    set edge [lindex [dict get $clocks [$inst getName]] 1]
    if {$edge eq "fall"} {
      lappend falling "chain $chain flop $position"
      if {$rising ne ""} {
        lappend misplaced "[$inst getName] at flop $position of chain $chain, behind $rising"
      }
    } elseif {$edge eq "rise" && $rising eq ""} {
      set rising [$inst getName]
    }
    incr position
  }
}
verdict falling_edge [expr {[llength $misplaced] == 0}] \
  "[llength $falling] falling-edge flops on the chains[examples $falling], [llength $misplaced] behind a rising-edge flop[examples $misplaced]" \
  "every falling-edge flop ahead of every rising-edge flop of its chain"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
