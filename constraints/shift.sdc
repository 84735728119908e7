source constraints/test.sdc

# MODE
# Scan shift: test clock mux on core_clk, scan flops on their scan inputs, clock gates open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# FUNCTIONAL CROSSINGS
set core_data_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == D"]
set adc_data_pins [get_pins -of_objects [all_registers -clock adc_clk -edge_triggered] -filter "name == D"]

# Every flop on core_clk and adc_clk is on a chain and takes its scan input in shift,
# so the FIFO's crossings into the data pins carry nothing here. Their hold is not
# checked in shift, where the shorter ADC tree would race the core tree on them. The
# scan links between the trees keep their hold check through the lockup latches.
set_false_path -hold -from [get_clocks adc_clk] -to $core_data_pins
set_false_path -hold -from [get_clocks core_clk] -to $adc_data_pins
