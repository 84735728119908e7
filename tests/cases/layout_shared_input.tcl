read_db $::env(LAYOUT_DATABASE)
set block [ord::get_db_block]

# The adc_d[4] pad is joined to the scan input net of chain 3, so chain 4 traces
# the flops of chain 3 a second time and its own flops fall off every chain.
set shared [[[$block findInst u_pad_adc_d3] findITerm p2c] getNet]
set output [[$block findInst u_pad_adc_d4] findITerm p2c]
$output disconnect
$output connect $shared
puts "adc_d\[4\] now drives [$shared getName]"

file mkdir build/layout_check/cases
write_db build/layout_check/cases/shared_input.odb
