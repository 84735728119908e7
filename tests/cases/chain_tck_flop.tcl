read_db $::env(CHAIN_DATABASE)
set block [ord::get_db_block]

# A bit of the TAP data register goes between the last flop of chain 0 and its
# output mux, so chain 0 shifts through a tck flop.
set flop [$block findInst {u_core.u_tap_controller.dr_shift\[0\]$_DFF_PN0_}]
if {$flop eq "NULL"} {
  error "no TAP data register bit 0"
}
set mux_input [[$block findInst scan_out_mux_0] findITerm A1]
set chain_end [$mux_input getNet]
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $chain_end
$mux_input disconnect
$mux_input connect [[$flop findITerm Q] getNet]
puts "chain 0 now ends at [$flop getName]"

file mkdir build/chain_check/cases
write_db build/chain_check/cases/tck_flop.odb
