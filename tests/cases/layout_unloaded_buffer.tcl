read_db $::env(LAYOUT_DATABASE)
set block [ord::get_db_block]

# One buffer is added on the input net of a scan output mux and given an output net
# with nothing on it, as a repair that loses its loads would leave it.
set mux [$block findInst scan_out_mux_0]
set input [[$mux findITerm A0] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] unloaded_case_buffer]
[$buffer findITerm A] connect $input
[$buffer findITerm X] connect [odb::dbNet_create $block unloaded_case_net]
puts "added [$buffer getName] on [$input getName], its output X on a net of its own"

file mkdir build/layout_check/cases
write_db build/layout_check/cases/unloaded_buffer.odb
