source constraints/test.sdc

# MODE
# Scan capture: test clock mux on core_clk, scan flops on their functional inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ADC AND CORE CROSSINGS
# The tester pulses one of the two clock pads in each capture cycle, never both, so
# paths between their registers are bounded like the functional crossings and not held.
# The bound starts at registers, because the scan inputs on adc_d reach the chain heads
# on core_clk with the tester's own 10 ns input delay, which a 7 ns bound would count.
set_max_delay 7.0 -ignore_clock_latency -from [all_registers -clock adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock adc_clk] -to [get_clocks core_clk]
set_max_delay 7.0 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks adc_clk]
