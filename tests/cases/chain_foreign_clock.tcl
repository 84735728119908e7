read_db $::env(CHAIN_DATABASE)
set block [ord::get_db_block]

# The last flop of chain 3 is clocked from the spi_sclk pad, which is no clock
# of the chip.
set flop [[[[$block findInst scan_out_mux_3] findITerm A1] getNet] getFirstOutput]
if {$flop eq "NULL" || [[$flop getMTerm] getName] ne "Q"} {
  error "scan_out_mux_3 is not driven by a flop"
}
set clock_pin [[$flop getInst] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[[$block findInst u_pad_spi_sclk] findITerm p2c] getNet]
puts "[[$flop getInst] getName] now clocked by spi_sclk"

file mkdir build/chain_check/cases
write_db build/chain_check/cases/foreign_clock.odb
