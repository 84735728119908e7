# ASYNCHRONOUS PINS
# The SPI pins are sampled through synchronizers, and the TAP reset clears the TAP
# directly while TMS is high. Each is bounded below one core period and not held.
set asynchronous_inputs [get_ports {trst_n spi_sclk spi_cs_n spi_mosi}]
set_input_delay 0.0 -clock core_clk [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_input_delay 0.0 -clock tck [get_ports trst_n]
set_max_delay 7.0 -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# TAP AND CORE CROSSINGS
# The MBIST start toggle and the done bit cross through synchronizers, and the status
# bits they qualify are stable by then.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
