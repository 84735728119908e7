source flow/settings.tcl
set out $::env(FLOW_OUT)
read_db $out/4_place.odb
set block [ord::get_db_block]

set chain_count 8
set column_width 20.0                      ;# serpentine columns inside a band, um
set lockup_master sg13g2_dllrq_1
set mux_master sg13g2_mux2_1
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $tie_low tie_low_master tie_low_pin
lassign $tie_high tie_high_master tie_high_pin

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "no pad $pad"
  }
  [$inst findITerm $pin] getNet
}
set scan_enable [pad_net u_pad_scan_en p2c]
set test_mode [pad_net u_pad_test_mode p2c]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK TREES
# A flop's tree is found by walking its clock pin back through buffers,
# inverters and clock gates to a clock pad or the output clock mux.
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn {
        set root [string range [$cell getName] 6 end]
        break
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
          error "clock of [$inst getName] passes an unknown mux [$cell getName]"
        }
        set root out_clock
        break
      }
      default {
        error "clock of [$inst getName] passes [$cell getName] ($master)"
      }
    }
  }
  switch $root {
    core_clk {
      return [expr {$inversions % 2 ? "core_fall" : "core"}]
    }
    tck {
      # The TAP's update registers take the falling edge. No tck flop is chained.
      return tck
    }
    adc_clk -
    out_clock {
      if {$inversions % 2} {
        error "falling-edge flop [$inst getName] on $root"
      }
      return $root
    }
  }
  error "clock of [$inst getName] comes from pad $root"
}

# Flops of one synchronizer share the prefix before ".stages". The first stage
# is the one whose data input does not come from its own synchronizer.
proc first_stage {inst} {
  set name [$inst getName]
  set index [string first _sync.stages $name]
  if {$index < 0} {
    return 0
  }
  set prefix [string range $name 0 [expr {$index + 11}]]
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver ne "NULL" && [string first $prefix [[$driver getInst] getName]] == 0} {
    return 0
  }
  return 1
}

# SCAN FLOPS BY DOMAIN
set flops {}
set excluded {}
set tap_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set domain [clock_tree $inst]
  set on_tap [string match u_core.u_tap_controller.* [$inst getName]]
  incr tap_flops $on_tap
  if {$domain eq "tck" || $on_tap} {
    if {!($domain eq "tck" && $on_tap)} {
      error "[$inst getName] on $domain: tck flops and TAP flops must coincide"
    }
    lappend excluded $inst
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst $domain [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan flops [expr {[llength $flops] + [llength $excluded]}], chained [llength $flops], tck excluded [llength $excluded]"

# NEW CELLS
proc add_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}
proc add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}
proc location {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin]
}

# TCK FLOPS
# Every tck flop stays out of the chains. tck is not the tester clock, and
# trst_n holds the TAP in reset through shift and capture, so these flops
# would shift at another rate or not at all. The TAP is tested through its port.
set index 0
foreach inst $excluded {
  lassign [location $inst] x y
  set tie [add_cell $tie_low_master scan_tie_tck_$index $x $y]
  set net [add_net scan_tie_tck_${index}_low]
  [$tie findITerm $tie_low_pin] connect $net
  [$inst findITerm SCE] connect $net
  [$inst findITerm SCD] connect $net
  incr index
}

# BANDS
# The flops are split by height into bands of equal count, one band a chain,
# and each band is ordered west to east in serpentine columns.
set flops [lsort -integer -index 3 $flops]
set total [llength $flops]
set start 0
set bands {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set band [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set keyed {}
  foreach flop $band {
    set column [expr {int([lindex $flop 2] / ($column_width * $dbu))}]
    set height [lindex $flop 3]
    lappend keyed [list $column [expr {$column % 2 ? -$height : $height}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  lappend bands $ordered
}

# DOMAIN SEGMENTS
# Each clock tree takes one run of the chain, so that a band crosses trees as
# rarely as it can. Runs go by mean position west to east. Falling-edge flops
# lead the chain and are followed by the rising core run, because at the
# scan-out end a falling-edge flop would copy its predecessor in the same cycle.
set chains {}
foreach band $bands {
  set runs {}
  foreach flop $band {
    dict lappend runs [lindex $flop 1] $flop
  }
  set order {}
  foreach domain [dict keys $runs] {
    if {$domain eq "core_fall"} continue
    set sum 0
    foreach flop [dict get $runs $domain] {
      incr sum [lindex $flop 2]
    }
    lappend order [list $domain [expr {$sum / [llength [dict get $runs $domain]]}]]
  }
  set order [lmap item [lsort -integer -index 1 $order] {lindex $item 0}]
  if {[dict exists $runs core_fall]} {
    if {![dict exists $runs core]} {
      error "falling-edge flops in a band without rising core flops"
    }
    set order [linsert [lsearch -all -inline -not $order core] 0 core_fall core]
  }
  # A run is taken east to west where that starts it nearer the previous flop.
  set chain {}
  foreach domain $order {
    if {![dict exists $runs $domain]} continue
    set run [dict get $runs $domain]
    if {[llength $chain] > 0} {
      lassign [lrange [lindex $chain end] 2 3] x y
      set forward [expr {abs([lindex $run 0 2] - $x) + abs([lindex $run 0 3] - $y)}]
      set backward [expr {abs([lindex $run end 2] - $x) + abs([lindex $run end 3] - $y)}]
      if {$backward < $forward} {
        set run [lreverse $run]
      }
    }
    lappend chain {*}$run
  }

  # No chain ends on a synchronizer's first stage, so the end moves back within its run.
  set last [expr {[llength $chain] - 1}]
  for {set position $last} {$position > 0 && [first_stage [lindex $chain $position 0]]} {incr position -1} {}
  if {$position != $last} {
    if {[lindex $chain $position 1] ne [lindex $chain $last 1]} {
      error "no run end without a synchronizer first stage"
    }
    set flop [lindex $chain $position]
    set chain [linsert [lreplace $chain $position $position] end $flop]
  }
  lappend chains $chain
}

# SCAN OUTPUTS
# Synthesis folded the tied scan outputs into out_d = !test_mode & out_data.
# That gate is rebuilt as the mux that the core describes, with the chain end
# on its test input.
proc output_gate {bit} {
  set net [pad_net u_pad_out_d$bit c2p]
  while 1 {
    set driver [driver_of $net]
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} break
    set net [[$cell findITerm A] getNet]
  }
  if {![string match sg13g2_nor2b_* [[$cell getMaster] getName]]} {
    error "out_d\[$bit\] is driven by [$cell getName], not the test-mode gate"
  }
  set select [[$cell findITerm A] getNet]
  while {$select ne $::test_mode} {
    set driver [driver_of $select]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "gate [$cell getName] of out_d\[$bit\] is not selected by test_mode"
    }
    set select [[[$driver getInst] findITerm A] getNet]
  }
  return $cell
}

# STITCHING
set lockups 0
set link_length 0
set longest_link 0
set handle [open $out/4_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [pad_net u_pad_adc_d$chain p2c]
  set previous_domain ""
  set previous_clock NULL
  set previous_inst NULL
  set latches 0
  set lines {}
  set position 0
  foreach flop $members {
    lassign $flop inst domain
    set tree [expr {$domain eq "core_fall" ? "core" : $domain}]

    # A lockup latch on the launching flop's clock holds its bit for half a
    # period, so that skew between the two trees in shift cannot race it.
    if {$previous_domain ne "" && $tree ne $previous_domain} {
      lassign [location $previous_inst] x0 y0
      lassign [location $inst] x1 y1
      set name scan_lockup_${chain}_$latches
      set latch [add_cell $lockup_master $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      set tie [add_cell $tie_high_master ${name}_tie [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      set tie_net [add_net ${name}_high]
      [$tie findITerm $tie_high_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      set previous [add_net ${name}_q]
      [$latch findITerm Q] connect $previous
      lappend lines "  latch $name $previous_domain $tree"
      incr latches
    }

    if {$previous_inst ne "NULL"} {
      set span [expr {abs([lindex [location $inst] 0] - [lindex [location $previous_inst] 0])
        + abs([lindex [location $inst] 1] - [lindex [location $previous_inst] 1])}]
      incr link_length $span
      set longest_link [expr {max($longest_link, $span)}]
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [add_net scan_q_${chain}_$position]
    }
    set previous [$q getNet]
    set previous_domain $tree
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_inst $inst
    lappend lines "  $position [$inst getName] $domain"
    incr position
  }

  set gate [output_gate $chain]
  lassign [location $gate] x y
  set mux [add_cell $mux_master scan_out_mux_$chain $x $y]
  [$mux findITerm A0] connect [[$gate findITerm B_N] getNet]
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect [[$gate findITerm A] getNet]
  set output [[$gate findITerm Y] getNet]
  odb::dbInst_destroy $gate
  [$mux findITerm X] connect $output

  puts $handle "chain $chain scan_in adc_d\[$chain\] scan_out out_d\[$chain\] length [llength $members] latches $latches"
  puts $handle [join $lines "\n"]
  puts "chain $chain length [llength $members] latches $latches first [[lindex $members 0 0] getName] last [[lindex $members end 0] getName]"
  incr lockups $latches
}
foreach inst $excluded {
  puts $handle "excluded [$inst getName] tck"
}
close $handle

set lengths [lmap chain $chains {llength $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "links between flops [expr {$link_length / $dbu}] um, longest [expr {$longest_link / $dbu}] um"
puts "chain lengths $lengths, spread [format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]%, lockup latches $lockups"
if {$longest - $shortest > 0.01 * $longest} {
  error "chain lengths differ by more than 1%"
}

# LEGALIZATION
detailed_placement
check_placement -verbose

write_db $out/4_scan.odb
write_verilog $out/4_scan.v
