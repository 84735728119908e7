source flow/settings.tcl
set script [file normalize [info script]]
set corners {slow typical fast}
set core_period 7.142

# INPUTS
proc input_path {variable {default ""}} {
  set path $default
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  }
  if {$path eq ""} {
    error "$variable is not set"
  }
  if {![file exists $path]} {
    error "$variable names $path, which does not exist"
  }
  return $path
}

set database [input_path CLOCK_DATABASE]
set sdc [input_path CLOCK_SDC constraints/func.sdc]
if {![info exists ::env(CLOCK_OUT)] || $::env(CLOCK_OUT) eq ""} {
  error "CLOCK_OUT is not set"
}
set out $::env(CLOCK_OUT)
set spef_files {}
foreach corner $corners {
  if {[info exists ::env(CLOCK_SPEF_$corner)]} {
    dict set spef_files $corner [input_path CLOCK_SPEF_$corner]
  }
}
set power_file ""
if {[info exists ::env(CLOCK_POWER)]} {
  set power_file [input_path CLOCK_POWER]
}

# A session with CLOCK_CORNER set is started by this script itself and times one corner,
# because a generated clock takes latency from every corner loaded in one session.
set session_corner ""
if {[info exists ::env(CLOCK_CORNER)]} {
  set session_corner $::env(CLOCK_CORNER)
  if {$session_corner ni $corners} {
    error "CLOCK_CORNER is $session_corner, not one of $corners"
  }
}

# DESIGN
read_db $database
set libraries [expr {$session_corner eq "" ? $typical_libs : [set ${session_corner}_libs]}]
foreach library $libraries {
  read_liberty $library
}
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# CELL KINDS
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {$master_name in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
    return [expr {$pin eq "CLK" ? "gate" : "unknown"}]
  }
  if {[$master isPad]} {
    return [expr {[$master getType] eq "PAD_INPUT" && $pin eq "pad" ? "pad" : "unknown"}]
  }
  if {[$master getType] eq "COVER"} {
    return bond
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return diode
  }
  if {[$master isBlock]} {
    return [expr {$pin in {A_CLK A_BIST_CLK} ? "macro" : "unknown"}]
  }
  set cell [sta::find_liberty_cell $master_name]
  if {$cell eq "NULL"} {
    return unknown
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  if {[string match *clock_mux.* [$inst getName]] && [string match sg13g2_mux2_* $master_name]} {
    return mux
  }
  set port [$cell find_liberty_port $pin]
  if {$port ne "NULL" && [get_property $port is_register_clock]} {
    if {$pin eq "CLK"} {
      return flop
    }
    if {$pin in {GATE GATE_N}} {
      return latch
    }
  }
  return unknown
}

proc pin_capacitance {iterm} {
  set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
  if {$cell eq "NULL"} {
    return 0.0
  }
  set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
  if {$port eq "NULL"} {
    return 0.0
  }
  return [get_property $port capacitance]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# CLOCK ROOTS
# Every clock of the constraints is traced from its source, a pad input or the pin it is
# generated on. A clock forwarded at an output port has no tree of its own.
set clock_names {}
set notes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} {
    lappend notes [list $name "is virtual and has no tree."]
    continue
  }
  set source [lindex [$clock sources] 0]
  if {[$source is_top_level_port]} {
    set bterm [$block findBTerm [get_full_name $source]]
    if {[$bterm getIoType] ne "INPUT"} {
      lappend notes [list $name "is forwarded at output port [$bterm getName] and has no tree."]
      continue
    }
    set roots($name) [list [$bterm getNet] 0]
  } else {
    set iterm [sta::sta_to_db_pin $source]
    set inst [$iterm getInst]
    set roots($name) [list [$iterm getNet] 0]
    set master [[$inst getMaster] getName]
    set root_kind [expr {[string match sg13g2_mux2_* $master] ? "mux" : "root"}]
    lappend cells($name) [list $root_kind 0 $master [string map {\\ {}} [$inst getName]] 0]
    set generated_at([$iterm getNet]) $name
  }
  lappend clock_names $name
}

# TRACE
# Buffers, inverters and clock gates are followed. Everything else that a clock net
# reaches ends the trace there, and a load of no known kind is listed, never dropped.
foreach name $clock_names {
  set cells($name) [expr {[info exists cells($name)] ? $cells($name) : {}}]
  set sinks($name) {}
  set loads($name) {}
  set unknowns($name) {}
  set nets($name) {}
  set load_capacitance($name) 0.0
  set queue [list [list {*}$roots($name) 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level gated
    lappend nets($name) [list $net $level]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend loads($name) [list port - [$bterm getName] 0.0]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      set inst_name [string map {\\ {}} [$inst getName]]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set kind [load_kind $iterm]
      set capacitance [pin_capacitance $iterm]
      set load_capacitance($name) [expr {$load_capacitance($name) + $capacitance}]
      switch $kind {
        pad {
          lappend cells($name) [list pad 0 $master $inst_name $gated]
          foreach output [output_nets $inst] {
            lappend queue [list $output 0 $gated]
          }
        }
        buffer - inverter - gate {
          set cell_gated [expr {$gated || $kind eq "gate"}]
          lappend cells($name) [list $kind [expr {$level + 1}] $master $inst_name $gated]
          foreach output [output_nets $inst] {
            lappend queue [list $output [expr {$level + 1}] $cell_gated]
          }
        }
        flop - latch - macro {
          lappend sinks($name) [list $kind $inst_name $pin $gated $capacitance $master]
        }
        mux {
          set feeds ""
          foreach output [output_nets $inst] {
            if {[info exists generated_at($output)]} {
              set feeds $generated_at($output)
            }
          }
          if {$feeds eq ""} {
            lappend unknowns($name) [list [expr {$level + 1}] $master "$inst_name/$pin" "mux without a clock at its output"]
          } else {
            lappend loads($name) [list "mux $pin, source of $feeds" $master $inst_name $capacitance]
          }
        }
        bond - diode {
          lappend loads($name) [list $kind $master $inst_name $capacitance]
        }
        default {
          lappend unknowns($name) [list [expr {$level + 1}] $master "$inst_name/$pin" "unknown cell kind"]
        }
      }
    }
  }
  if {$session_corner ne ""} continue
  foreach unknown $unknowns($name) {
    puts "WARNING $name reaches [lindex $unknown 2] ([lindex $unknown 1]), [lindex $unknown 3]"
  }
}

# ONE CORNER
# Insertion delay is the late arrival of the active edge at each sink, less the time of
# the source edge that makes it, with the derates of the constraints. The propagated
# arrival of a generated clock already holds its source latency through the divider,
# so the source latency of report_clock_latency is only reported beside it.
if {$session_corner ne ""} {
  if {![dict exists $spef_files $session_corner]} {
    error "no CLOCK_SPEF_$session_corner for the $session_corner corner"
  }
  read_spef [dict get $spef_files $session_corner]
  sta::find_timing_cmd 1

  sta::redirect_string_begin
  report_clock_latency -digits 4
  set latency_report [sta::redirect_string_end]
  set source_latency {}
  foreach line [split $latency_report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> report_clock]} {
      set edges ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line edges]} {
    } elseif {$edges eq "rise -> rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) source latency} $line -> early late]} {
      dict set source_latency $report_clock $late
    }
  }

  foreach name $clock_names {
    if {![dict exists $source_latency $name]} {
      error "report_clock_latency gives no source latency for $name"
    }
    set clock [sta::find_clock $name]
    set waveform [$clock waveform]
    set latencies {}
    set untimed 0
    foreach sink $sinks($name) {
      lassign $sink kind inst pin
      set sta_pin [sta::find_pin $inst/$pin]
      if {$sta_pin eq "NULL"} {
        error "the timer has no pin $inst/$pin"
      }
      set path [sta::vertex_worst_arrival_path_rf [lindex [$sta_pin vertices] 0] rise max]
      if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> found edge]
          || $found ne $name} {
        incr untimed
        continue
      }
      set edge_time [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
      lappend latencies [expr {([$path arrival] - $edge_time) * 1e9}]
    }
    if {[llength $latencies] == 0} {
      puts "LATENCY $name 0 - - - $untimed [dict get $source_latency $name]"
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "LATENCY %s %d %.4f %.4f %.4f %d %.4f" $name [llength $latencies] $low $mean $high $untimed \
      [dict get $source_latency $name]]
  }

  # Worst setup pair
  # report_clock_skew adds the setup uncertainty, which is taken out again here.
  sta::redirect_string_begin
  report_clock_skew -setup -digits 4
  set skew_report [sta::redirect_string_end]
  foreach line [split $skew_report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> skew_clock]} {
      set uncertainty 0.0
    } elseif {[regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> uncertainty]} {
    } elseif {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> skew]} {
      puts [format "SKEW %s %.4f" $skew_clock [expr {$skew - $uncertainty}]]
    }
  }
  exit 0
}

# POWER
set power {}
if {$power_file ne ""} {
  set handle [open $power_file]
  set header [gets $handle]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$power_file: header is '$header'"
  }
  set line_number 1
  while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "$power_file:$line_number: cannot read '$line'"
    }
    dict set power [lindex $fields 0] [expr {[lindex $fields 5] * 1e3}]
  }
  close $handle
}

proc power_of {inst} {
  global power power_file
  if {$power_file eq ""} {
    return ""
  }
  if {![dict exists $power $inst]} {
    error "$power_file has no power for $inst"
  }
  return [dict get $power $inst]
}

# WIRE LENGTH
suppress_message GRT 240
set routed_nets {}
foreach name $clock_names {
  foreach item $nets($name) {
    set net [lindex $item 0]
    if {[$net getWire] ne "NULL"} {
      lappend routed_nets [$net getName]
    }
  }
}
set wire_length {}
if {[llength $routed_nets] > 0} {
  close [file tempfile wire_file]
  report_wire_length -net $routed_nets -detailed_route -file $wire_file
  set handle [open $wire_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> net length]} {
      dict set wire_length $net $length
    }
  }
  close $handle
  file delete $wire_file
}

# CLOCK TIMING
set latency {}
set skews {}
foreach corner $corners {
  if {![dict exists $spef_files $corner]} {
    lappend notes [list "" "The $corner corner was not timed, because CLOCK_SPEF_$corner is not set."]
    continue
  }
  set ::env(CLOCK_CORNER) $corner
  set log [exec openroad -exit -no_init -no_splash -threads 2 $script 2>@1]
  unset ::env(CLOCK_CORNER)
  foreach line [split $log "\n"] {
    puts "\[$corner\] $line"
    if {[regexp {^LATENCY (\S+) (.*)$} $line -> name figures]} {
      dict set latency $name $corner $figures
    } elseif {[regexp {^SKEW (\S+) (\S+)$} $line -> name skew]} {
      dict set skews $name $corner $skew
    }
  }
  foreach name $clock_names {
    if {![dict exists $latency $name $corner]} {
      error "the $corner session gave no insertion delay for $name"
    }
  }
}

# FIGURES
proc value {number {digits 6}} {
  if {$number eq "" || $number eq "-"} {
    return "-"
  }
  return [format %.${digits}f $number]
}

proc accumulate {variable keys amount} {
  upvar 1 $variable sums
  set sum [expr {[dict exists $sums {*}$keys] ? [dict get $sums {*}$keys] : 0.0}]
  dict set sums {*}$keys [expr {$sum + $amount}]
}

proc count_of {name kind state} {
  global sink_count
  set key [list $name $kind $state]
  expr {[dict exists $sink_count $key] ? [dict get $sink_count $key] : 0}
}

file mkdir $out
set group_power {}
set sink_count {}
set sink_pin_capacitance {}
set level_length {}
set table [open $out/clock_tree.tsv w]
puts $table [join {clock section kind level master name count value unit} \t]
proc row {args} {
  global table
  puts $table [join $args \t]
}

foreach name $clock_names {

  # Tree cells
  set groups {}
  set network_power 0.0
  foreach cell $cells($name) {
    lassign $cell kind level master inst gated
    set cell_power [power_of $inst]
    row $name cell $kind $level $master $inst 1 [value $cell_power] mW
    set key [list $kind $level $master [expr {$gated ? "behind a gate" : "ungated"}]]
    dict incr groups $key
    if {$cell_power ne ""} {
      accumulate group_power [list $name $key] $cell_power
      if {$kind ne "pad"} {
        set network_power [expr {$network_power + $cell_power}]
      }
    }
  }
  foreach key [lsort -index 1 -integer [lsort -index 0 [lsort -index 3 [dict keys $groups]]]] {
    lassign $key kind level master state
    set group_total [expr {$power_file eq "" ? "" : [dict get $group_power $name $key]}]
    row $name tree $kind $level $master $state [dict get $groups $key] [value $group_total] mW
    if {$group_total ne ""} {
      row $name energy $kind $level $master $state [dict get $groups $key] [value [expr {$group_total * $core_period}]] pJ
    }
  }

  # Sinks
  set sink_capacitance 0.0
  set sink_instances {}
  foreach sink $sinks($name) {
    lassign $sink kind inst pin gated capacitance
    set state [expr {$gated ? "gated" : "ungated"}]
    dict incr sink_count [list $name $kind $state]
    accumulate sink_pin_capacitance [list $name [list $kind $state]] $capacitance
    set sink_capacitance [expr {$sink_capacitance + $capacitance}]
    dict set sink_instances $inst $state
  }
  foreach kind {flop latch macro} {
    foreach state {gated ungated} {
      set count [count_of $name $kind $state]
      set capacitance [expr {$count ? [dict get $sink_pin_capacitance $name [list $kind $state]] : 0.0}]
      row $name sinks $kind - - $state $count [value $capacitance] pF
    }
  }

  # A macro has two clock pins on the tree but is one instance, so its power is taken once.
  if {$power_file ne ""} {
    foreach state {gated ungated} {
      set state_power 0.0
      set state_count 0
      dict for {inst inst_state} $sink_instances {
        if {$inst_state eq $state} {
          set state_power [expr {$state_power + [power_of $inst]}]
          incr state_count
        }
      }
      row $name power sinks - - $state $state_count [value $state_power] mW
      row $name energy sinks - - $state $state_count [value [expr {$state_power * $core_period}]] pJ
    }
    set network_cells [llength [lsearch -all -not -index 0 $cells($name) pad]]
    row $name power network - - "buffers, inverters, gates and mux" $network_cells [value $network_power] mW
    row $name energy network - - "buffers, inverters, gates and mux" $network_cells [value [expr {$network_power * $core_period}]] pJ
  }
  set summary($name) [list $network_power $sink_capacitance]

  # Other loads and unknown kinds
  foreach load $loads($name) {
    lassign $load kind master inst capacitance
    row $name load $kind - $master $inst 1 [value $capacitance] pF
  }
  foreach unknown $unknowns($name) {
    lassign $unknown level master pin reason
    row $name unknown $reason $level $master $pin 1 - -
  }

  # Capacitance
  row $name capacitance "sink clock pins" - - - [llength $sinks($name)] [value $sink_capacitance] pF
  row $name capacitance "all pins on clock nets" - - - - [value $load_capacitance($name)] pF

  # Wires
  set total_length 0.0
  set routed 0
  set unrouted 0
  foreach item $nets($name) {
    lassign $item net level
    set net_name [$net getName]
    if {[dict exists $wire_length $net_name]} {
      set length [dict get $wire_length $net_name]
      row $name wire net $level - [string map {\\ {}} $net_name] 1 [value $length] um
      set total_length [expr {$total_length + $length}]
      accumulate level_length [list $name $level] $length
      incr routed
    } else {
      row $name wire "net without wire" $level - [string map {\\ {}} $net_name] 1 - um
      incr unrouted
    }
  }
  dict for {level length} [expr {[dict exists $level_length $name] ? [dict get $level_length $name] : {}}] {
    row $name wire "driven at level" $level - - - [value $length] um
  }
  row $name wire total - - "routed nets" $routed [value $total_length] um
  row $name wire total - - "nets without wire" $unrouted - -
  lappend summary($name) $total_length $unrouted

  # Insertion delay
  foreach corner $corners {
    if {![dict exists $latency $name $corner]} continue
    lassign [dict get $latency $name $corner] count low mean high untimed source
    row $name latency $corner - - "source latency" - $source ns
    row $name latency $corner - - min $count $low ns
    row $name latency $corner - - mean $count $mean ns
    row $name latency $corner - - max $count $high ns
    row $name latency $corner - - skew $count [value [expr {$count ? $high - $low : "-"}] 4] ns
    row $name latency $corner - - "sinks without a clock arrival" $untimed - -
    if {[dict exists $skews $name $corner]} {
      row $name latency $corner - - "worst setup pair skew" - [dict get $skews $name $corner] ns
    }
  }
}
foreach note $notes {
  row [expr {[lindex $note 0] eq "" ? "-" : [lindex $note 0]}] note - - - [lindex $note 1] - - -
}
close $table

# DOCUMENT
proc rst_table {handle header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach cells $rows {
    set index 0
    foreach cell $cells {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
  puts $handle $rule
  puts $handle [string trimright [format $format {*}$header]]
  puts $handle $rule
  foreach cells $rows {
    puts $handle [string trimright [format $format {*}$cells]]
  }
  puts $handle "$rule\n"
}

set document [open $out/clock_tree.rst w]
puts $document "Clock tree\n==========\n"
puts $document "The tree was traced in [file tail $database] with the constraints of [file tail $sdc].\
  Pin capacitance is taken from the typical Liberty files."
if {$power_file ne ""} {
  puts $document "Power is read from [file tail $power_file], and energy is that power over one core period of $core_period ns."
}
puts $document ""

set rows {}
foreach name $clock_names {
  lassign $summary($name) network_power sink_capacitance total_length unrouted
  set counts {buffer 0 inverter 0 gate 0}
  set deepest 0
  foreach cell $cells($name) {
    lassign $cell kind level
    if {[dict exists $counts $kind]} {
      dict incr counts $kind
    }
    set deepest [expr {max($deepest, $level)}]
  }
  set gated 0
  set ungated 0
  foreach kind {flop latch macro} {
    incr gated [count_of $name $kind gated]
    incr ungated [count_of $name $kind ungated]
  }
  lappend rows [list $name [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] $deepest \
    $gated $ungated [format %.0f $total_length] $unrouted [format %.3f $sink_capacitance] \
    [value [expr {$power_file eq "" ? "-" : $network_power}] 3] \
    [value [expr {$power_file eq "" ? "-" : $network_power * $core_period}] 2]]
}
rst_table $document {clock buffers inverters gates levels "gated sinks" "ungated sinks" "wire (um)" "nets without wire" \
  "sink pins (pF)" "network (mW)" "network (pJ/cycle)"} $rows

set rows {}
foreach name $clock_names {
  foreach kind {flop latch macro} {
    set gated [count_of $name $kind gated]
    set ungated [count_of $name $kind ungated]
    if {$gated + $ungated > 0} {
      lappend rows [list $name $kind $gated $ungated]
    }
  }
}
rst_table $document {clock "sink kind" gated ungated} $rows

set rows {}
foreach name $clock_names {
  set groups {}
  foreach cell $cells($name) {
    lassign $cell kind level master inst gated
    dict incr groups [list $kind $level $master [expr {$gated ? "behind a gate" : "ungated"}]]
  }
  set previous_level ""
  foreach key [lsort -index 1 -integer [lsort -index 0 [lsort -index 3 [dict keys $groups]]]] {
    lassign $key kind level master state
    set group_total [value [expr {$power_file eq "" ? "-" : [dict get $group_power $name $key]}] 3]
    set length "-"
    if {$level ne $previous_level && [dict exists $level_length $name $level]} {
      set length [format %.0f [dict get $level_length $name $level]]
    }
    set previous_level $level
    lappend rows [list $name $level $kind $master $state [dict get $groups $key] $group_total $length]
  }
}
rst_table $document {clock level kind master gating count "power (mW)" "wire driven (um)"} $rows

set rows {}
foreach name $clock_names {
  foreach corner $corners {
    if {![dict exists $latency $name $corner]} continue
    lassign [dict get $latency $name $corner] count low mean high untimed source
    set skew [value [expr {$count ? $high - $low : "-"}] 3]
    set pair_skew [value [expr {[dict exists $skews $name $corner] ? [dict get $skews $name $corner] : "-"}] 3]
    lappend rows [list $name $corner $count [value $source 3] [value $low 3] [value $mean 3] [value $high 3] $skew $pair_skew]
  }
}
if {[llength $rows] > 0} {
  puts $document "Insertion delay is the late arrival of the rising edge at each sink from the clock's source\
    port, with the derates of the constraints, over the flops, latches and macro clock pins. Sign-off's clock\
    figures take the mean of the early and late arrival of each sink's active edge over flops and latches\
    alone, so these read higher. The out_clk arrivals hold its source latency through the divider, and the\
    source column gives that part. Skew is the spread of those arrivals. The pair skew is the worst setup pair of report_clock_skew with CRPR and without\
    uncertainty, and its pins include clock gate inputs.\n"
  rst_table $document {clock corner sinks "source (ns)" "min (ns)" "mean (ns)" "max (ns)" "skew (ns)" "pair skew (ns)"} $rows
}

set rows {}
foreach name $clock_names {
  foreach unknown $unknowns($name) {
    lappend rows [list $name [lindex $unknown 2] [lindex $unknown 1] [lindex $unknown 3]]
  }
}
if {[llength $rows] > 0} {
  rst_table $document {clock pin master reason} $rows
}
foreach note $notes {
  puts $document "* [string trim [join $note]]"
}
close $document
puts "CLOCK TREE WRITTEN $out"
