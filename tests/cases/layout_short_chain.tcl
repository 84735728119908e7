read_db $::env(LAYOUT_DATABASE)
set block [ord::get_db_block]

proc driver_through_buffers {iterm} {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  while {[regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  return $driver
}

# The output mux of chain 3 takes the chain from 11 flops before its end, and the
# ten flops after that point are left off every chain. Chain 3 is then 1.9%
# shorter than the longest.
set mux_input [[$block findInst scan_out_mux_3] findITerm A1]
set flops [list [driver_through_buffers $mux_input]]
for {set step 0} {$step < 10} {incr step} {
  lappend flops [driver_through_buffers [[lindex $flops end] findITerm SCD]]
}
set new_end [lindex $flops end]
set first_dropped [lindex $flops end-1]
[$first_dropped findITerm SCD] disconnect
$mux_input disconnect
$mux_input connect [[$new_end findITerm Q] getNet]
puts "chain 3 now ends at [$new_end getName]"

file mkdir build/layout_check/cases
write_db build/layout_check/cases/short_chain.odb
