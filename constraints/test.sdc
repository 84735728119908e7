# TESTER CLOCK
# The tester drives its 25 MHz clock on both the core and the ADC clock pads. The
# test clock mux puts core_clk on the output registers, so no divided clock exists.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]

# The tester's own cycle, which both clock pads follow even in capture, where only one
# of them pulses. The reset pin is timed from it, so that its paths into either clock
# are single-cycle tester paths and not crossings between the pads.
create_clock -name tester_cycle -period 40.0
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk adc_clk tester_cycle}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk adc_clk tester_cycle}]

# TAP CLOCK
# The TAP's parallel outputs (the instruction, and MBIST_CTRL's mask and start toggle)
# change on the falling edge of TCK, as IEEE 1149.1 asks, and every other TAP register
# on the rising edge. The paths between the two have half a period, 25 ns at the 50%
# duty cycle that the waveform states.
create_clock -name tck -period 50.0 -waveform {0 25} [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

source constraints/board.sdc

# TESTER PINS
# The tester changes inputs 5 to 10 ns after its clock edge and strobes outputs
# 10 ns before the next one. The reset bypass puts rst_n straight on every register
# in test mode, so the reset is one of the tester's timed inputs here.
set_input_delay -clock adc_clk -max 10.0 [get_ports adc_d*]
set_input_delay -clock adc_clk -min 5.0 [get_ports adc_d*]
set_input_delay -clock tester_cycle -max 10.0 [get_ports rst_n]
set_input_delay -clock tester_cycle -min 5.0 [get_ports rst_n]
set tester_outputs [get_ports {out_clk out_d* out_valid out_sof out_eof spi_miso irq burst}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# TAP PORT
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 20.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

source constraints/asynchronous.sdc

# RESET INTO THE TAP
set tap_reset_registers [get_cells {u_core.u_tap_controller.mbist_mask* u_core.u_tap_controller.mbist_start_toggle*}]

# rst_n clears the MBIST mask and start toggle in the tck domain. The tester holds trst_n
# low in shift and capture, so the TAP stays in Test-Logic-Reset and these registers
# reload their own value, which is their reset value when rst_n releases. A release
# near a tck edge cannot change them, so their recovery and removal checks are disabled
# in these modes. The functional modes keep them, under the chip reset's bound.
set_disable_timing -from CLK -to RESET_B $tap_reset_registers
