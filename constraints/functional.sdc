# CORE CLOCK
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.215 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# OUTPUT CLOCK
# The divided clock is created on the test clock mux after the divider, because the
# tree builder crashes on a generated clock at a register output.
set output_mux [get_cells *.u_output_clock_mux.u_mux]
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins -of_objects $output_mux -filter "direction == output"]
set_clock_uncertainty -setup 0.429 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# The forwarded clock toggles on falling core_clk edges, and its rising edge comes
# 1.5 core periods after the data launch (edge 4 of core_clk against edge 1).
create_generated_clock -name out_clk_pin -source [get_ports core_clk] -edges {4 6 8} [get_ports out_clk]
set_clock_uncertainty -setup 0.429 [get_clocks out_clk_pin]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk_pin]

# ADC CLOCK
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.3 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# TAP CLOCK
# The TAP's parallel outputs (the instruction, and MBIST_CTRL's mask and start toggle)
# change on the falling edge of TCK, as IEEE 1149.1 asks, and every other TAP register
# on the rising edge. The paths between the two have half a period, 25 ns at the 50%
# duty cycle that the waveform states.
create_clock -name tck -period 50.0 -waveform {0 25} [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

source constraints/board.sdc

# ADC BUS
set_input_delay -clock adc_clk -max 4.5 [get_ports adc_d*]
set_input_delay -clock adc_clk -min 1.0 [get_ports adc_d*]

# OUTPUT BUS
set output_bus [get_ports {out_d* out_valid out_sof out_eof}]
set_output_delay -clock out_clk_pin -max 6.0 $output_bus
set_output_delay -clock out_clk_pin -min -1.0 $output_bus

# TAP PORT
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 20.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

source constraints/asynchronous.sdc

# CHIP RESET
# rst_n is released through a synchronizer in each clock domain, so the pin is bounded
# below one core period and not held.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay 7.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ADC AND CORE CROSSINGS
# The FIFO's Gray pointers and its words cross between adc_clk and core_clk through
# synchronizers, so the paths are bounded below one core period and not held.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# STATUS PINS
# The host reads the SPI data, interrupt and burst pins without a clock of ours.
set status_pins [get_ports {spi_miso irq burst}]
set_output_delay 0.0 -clock core_clk $status_pins
set_max_delay 7.0 -ignore_clock_latency -to $status_pins
set_false_path -hold -to $status_pins
