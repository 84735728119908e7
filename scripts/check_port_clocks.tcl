set database [expr {[info exists ::env(LAYOUT_DATABASE)] ? $::env(LAYOUT_DATABASE) : "build/flow/6_final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
set sdc [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/func.sdc"}]
set passed 0
set failed 0

proc verdict {name ok figure limit} {
  global passed failed corner
  if {$ok} {
    incr passed
    puts "PASS $name/$corner $figure"
  } else {
    incr failed
    puts "FAIL $name/$corner $figure limit $limit"
  }
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# INPUTS
if {$corner ni {slow fast}} {
  puts "FAIL corner '$corner' is not slow or fast"
  exit 1
}
foreach file [list $database $sdc {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $file]} {
    puts "FAIL inputs/$corner $file is missing"
    exit 1
  }
}
source flow/settings.tcl
set_thread_count 4
read_db $database

# ONE CORNER
# Generated and forwarded clocks mix corners when several are loaded, so each
# session reads one.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# PARASITICS
set block [ord::get_db_block]
set guides 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guides 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {$guides} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "corner $corner, parasitics $parasitics"

# INSERTION DELAY
# The late arrival of the rising edge at a register's clock pin, less the time of
# the source edge that makes it. A falling-edge flop's pin rises on the fall.
proc insertion {register} {
  set pin [get_pins $register/CLK]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} {
    error "$register/CLK has no propagated clock"
  }
  set edge_time [expr {$edge eq "^" ? 0.0 : [lindex [[sta::find_clock $clock] waveform] 1]}]
  return [list $clock [expr {[$path arrival] - $edge_time}] [expr {$edge eq "^" ? "rising" : "falling"}]]
}

proc register_of {pin} {
  get_full_name [get_cells -of_objects $pin]
}

proc group_skew {group clock registers} {
  if {[llength $registers] == 0} {
    verdict skew/$group 0 "no registers found" "registers on $clock"
    return
  }
  set delays {}
  set strays {}
  foreach register [lsort -unique $registers] {
    lassign [insertion $register] found delay
    if {$found ne $clock} {
      lappend strays "$register on $found"
      continue
    }
    lappend delays $delay
  }
  if {[llength $strays] > 0} {
    verdict clock/$group 0 "[llength $strays] registers on another clock ([join [lrange $strays 0 2] {, }])" $clock
    return
  }
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set limit [expr {max(0.02 * [[sta::find_clock $clock] period], 300e-12)}]
  verdict skew/$group [expr {$high - $low <= $limit}] \
    "[ns [expr {$high - $low}]] ns ([llength $delays] registers on $clock, insertion [ns $low] min, [ns $mean] mean, [ns $high] max ns)" \
    "[ns $limit] ns"
  return $mean
}

# ADC CAPTURE
set adc_ends {}
foreach path_end [find_timing_paths -from [get_ports adc_d*] -path_delay min_max -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[get_property $pin lib_pin_name] ne "D" || [get_name [$path_end target_clk]] ne "adc_clk"} continue
  set start [[[$path_end path] start_path] arrival]
  dict set adc_ends [register_of $pin] [$path_end min_max] [list \
    [expr {[$path_end data_arrival_time] - $start}] [$path_end margin] [$path_end target_clk_delay] [$path_end slack]]
}
group_skew adc_capture adc_clk [dict keys $adc_ends]

# The capture edge must fall inside the data eye that the ADC budget leaves at each
# register, which bounds its insertion delay from both sides.
set adc_period 10.0e-9
set adc_input_max 4.5e-9
set adc_input_min 1.0e-9
set adc_setup_uncertainty [expr {0.03 * $adc_period}]
set adc_hold_uncertainty 0.05e-9
set early_side {1.0}
set late_side {1.0}
set misses {}
set budget_mismatch {}
dict for {register ends} $adc_ends {
  if {![dict exists $ends max] || ![dict exists $ends min]} {
    lappend misses "$register untimed"
    continue
  }
  lassign [dict get $ends max] path_max setup_time setup_clock setup_slack
  lassign [dict get $ends min] path_min hold_time hold_clock hold_slack
  set low [expr {$adc_input_max + $path_max + $setup_time + $adc_setup_uncertainty - $adc_period}]
  set high [expr {$adc_input_min + $path_min - $hold_time - $adc_hold_uncertainty}]
  if {$setup_clock - $low < [lindex $early_side 0]} {
    set early_side [list [expr {$setup_clock - $low}] $low $setup_clock $register]
  }
  if {$high - $hold_clock < [lindex $late_side 0]} {
    set late_side [list [expr {$high - $hold_clock}] $high $hold_clock $register]
  }
  if {$setup_clock < $low || $hold_clock > $high} {
    lappend misses "$register at [ns $setup_clock] to [ns $hold_clock] ns against [ns $low] to [ns $high] ns"
  }

  # The constraints must state the same budget, or the slack would disagree.
  if {abs($setup_clock - $low - $setup_slack) > 1e-12 || abs($high - $hold_clock - $hold_slack) > 1e-12} {
    lappend budget_mismatch $register
  }
}
if {[dict size $adc_ends] == 0} {
  lappend misses "no capture registers found"
}
if {[llength $misses] == 0} {
  lassign $early_side spare edge delay register
  set figure "earliest edge [ns $edge] ns, insertion [ns $delay] ns ($register)"
  lassign $late_side spare edge delay register
  append figure ", latest edge [ns $edge] ns, insertion [ns $delay] ns ($register)"
} else {
  set figure "[llength $misses] outside ([join [lrange $misses 0 2] {; }])"
}
verdict window/adc_capture [expr {[llength $misses] == 0}] $figure \
  "input delay 4.5 ns max and 1.0 ns min, 10 ns period, 0.3 ns setup and 0.05 ns hold uncertainty"
verdict budget/adc_capture [expr {[dict size $adc_ends] > 0 && [llength $budget_mismatch] == 0}] \
  "[llength $budget_mismatch] of [dict size $adc_ends] registers whose slack disagrees with the budget" \
  "the constraints' slack equal to the budget's"

# OUTPUT REGISTERS
set output_bus [get_ports {out_d* out_valid out_sof out_eof}]
set output_registers {}
set output_setup_slack 1.0
foreach path_end [find_timing_paths -to $output_bus -path_delay max -group_path_count 1000 -endpoint_path_count 20 \
                    -unique_paths_to_endpoint] {
  lappend output_registers [register_of [[[$path_end path] start_path] pin]]
  set output_setup_slack [expr {min($output_setup_slack, [$path_end slack])}]
}
set output_hold_slack 1.0
foreach path_end [find_timing_paths -to $output_bus -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
  set output_hold_slack [expr {min($output_hold_slack, [$path_end slack])}]
}
set output_mean [group_skew output out_clk $output_registers]

# The forwarded clock's flop drives the out_clk pad through buffers at most. Moving
# its edge later gains setup at the output bus and loses hold.
set net [[[$block findInst u_pad_out_clk] findITerm c2p] getNet]
set forward NULL
while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
  set driver [[$net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set forward $driver
    break
  }
  set net [[$driver findITerm A] getNet]
}
if {$forward eq "NULL" || [$forward findITerm CLK] eq "NULL"} {
  verdict window/forwarded_clock 0 "no flop drives the out_clk pad" "a flop on falling core_clk"
} else {
  lassign [insertion [$forward getName]] clock delay edge
  set low [expr {$delay - $output_setup_slack}]
  set high [expr {$delay + $output_hold_slack}]
  set offset [expr {$output_mean eq "" ? "" : ", [ns [expr {$delay - $output_mean}]] ns from the output registers' mean"}]
  verdict window/forwarded_clock [expr {$clock eq "core_clk" && $edge eq "falling" && $delay >= $low && $delay <= $high}] \
    "insertion [ns $delay] ns on $clock $edge, window [ns $low] to [ns $high] ns$offset ([$forward getName])" \
    "a flop on falling core_clk, inside the output bus's setup and hold"
}

# TAP REGISTERS
set tap_registers {}
foreach path_end [find_timing_paths -from [get_ports {tdi tms}] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  if {[get_property [$path_end pin] lib_pin_name] eq "D"} {
    lappend tap_registers [register_of [$path_end pin]]
  }
}
foreach path_end [find_timing_paths -to [get_ports tdo] -path_delay max -group_path_count 10 -endpoint_path_count 10] {
  lappend tap_registers [register_of [[[$path_end path] start_path] pin]]
}
group_skew tap tck $tap_registers

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
