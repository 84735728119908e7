read_db $::env(LAYOUT_DATABASE)
set block [ord::get_db_block]

# The last flop of chain 3 loses its scan input, so the chain breaks one flop
# short of its output mux.
set net [[[$block findInst scan_out_mux_3] findITerm A1] getNet]
set driver [[$net getFirstOutput] getInst]
while {[regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
  set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
}
[$driver findITerm SCD] disconnect
puts "cut the scan input of [$driver getName]"

file mkdir build/layout_check/cases
write_db build/layout_check/cases/cut_link.odb
