# DESIGN AT ONE CORNER
# Read as sign-off's own timing script reads it. The constraints are the ones it wrote
# back, whose loads are in fF, so the units must be set before they are read.
set_cmd_units -time ns -capacitance fF -resistance kohm
foreach lib $::env(RUN_FIGURES_LIBS) { read_liberty $lib }
read_db $::env(RUN_FIGURES_ODB)

set spef $::env(RUN_FIGURES_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

read_sdc $::env(RUN_FIGURES_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation

# INPUT PATHS
# Sign-off lists one path per end point, so an input whose paths are never an end point's
# worst does not show there. Every end point that each input reaches is timed here.
# Scan data pins (SCD) are left out, since functional mode does not use them.
foreach {port clock} $::env(RUN_FIGURES_INPUTS) {
  foreach side {max min} {
    set worst ""
    foreach end [sta::find_timing_paths -from [get_ports $port] -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end check_role] ni {setup hold}} continue
      if {[sta::get_full_name [$end target_clk]] ne $clock} continue
      set pin [sta::get_full_name [$end pin]]
      if {[string match */SCD $pin]} continue
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin $pin }
    }
    if {$worst eq ""} {
      puts "FAIL run_figures: no $side path from $port into a register on $clock"
      exit 1
    }
    puts "input\t$port\t$side\t[format %.6f $worst]\t$worst_pin"
  }
}
puts "RUN FIGURES DONE"
