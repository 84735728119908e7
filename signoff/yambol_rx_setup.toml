# CORNERS
# the kit's three, with the pad ring's Liberty beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# TESTER BUDGETS IN SHIFT AND CAPTURE
# Inputs change 5 to 10 ns after the tester edge and outputs are strobed 10 ns
# before the next one. The TAP pins keep their functional budgets.
[[timing.port]]
name = "adc_d*"
modes = ["shift", "capture"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "tms"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdi"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo"
modes = ["shift", "capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "burst"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# OUTPUT PADS
# The pads' Liberty limits (1.2 ns, 2.1 pF at the slow corner) lie below the board's
# 10 pF, which their tables reach.
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_burst/pad", "u_pad_tdo/pad"]
reason = "output pads drive the 10 pF board load of the specification, beyond their Liberty limits but inside their tables"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# LOGIC
# lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches that the scan stage puts wherever a chain passes from one clock tree to another. Each holds the last bit of a run for half a tester period, so skew between the trees cannot race the shift."

# scan stitched after placement
# test_mode stays free, since the reset bypass, the test clock mux and the out_d mux are all in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["out_d", "adc_d[0]", "adc_d[1]", "adc_d[2]", "adc_d[3]", "adc_d[4]", "adc_d[5]", "adc_d[6]", "adc_d[7]"]
reason = "Scan is stitched after placement. Each out_d bit is rebuilt as a scan-out mux selected by test_mode with the chain's end on its test input, and adc_d[7:0] also feed the first flop of each chain."

# ADC FIFO pointers and words
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_fifo.write_gray"]
to = ["u_core.u_adc_fifo.u_write_pointer_sync.stages"]
reason = "Gray-coded write pointer into core_clk through two stages."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_fifo.read_gray", "u_core.u_adc_fifo.read_binary[3]"]
to = ["u_core.u_adc_fifo.u_read_pointer_sync.stages"]
reason = "Gray-coded read pointer into adc_clk through two stages. Synthesis merged the top Gray bit with the equal top bit of the binary count, so that bit leaves from read_binary[3]."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_fifo.stop_request"]
to = ["u_core.u_adc_fifo.u_stop_sync.stages"]
reason = "Soft reset's stop request, registered in the core and taken into adc_clk through two stages, so that the write side stops while the read side drains the FIFO."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_fifo.storage"]
to = ["u_core.u_adc_fifo.beat"]
reason = "FIFO words are written on adc_clk and loaded into beat only while the synchronized write pointer shows the entry as filled."

# SPI pins
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
to = ["u_core.u_spi_slave.u_input_sync.stages"]
reason = "SPI pins are sampled by core_clk through two stages, and the slave finds the SCLK edges after them. SCLK stays high and low for 50 ns or more, seven core periods, so no edge is lost."

# TAP and MBIST
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap_controller.mbist_start_toggle"]
to = ["u_core.u_mbist_controller.u_start_sync.stages"]
reason = "MBIST start toggle from the tck domain, synchronized into core_clk, where its edge starts a run."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tap_controller.mbist_mask"]
to = ["u_core.u_mbist_controller.active_mask"]
reason = "The macro mask is written in the same Update-DR as the start toggle and is taken into the core only on the start edge out of the toggle's synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist_controller.done"]
to = ["u_core.u_tap_controller.u_done_sync.stages"]
reason = "MBIST done bit, synchronized into tck through two stages before Capture-DR of MBIST_STATUS takes it."

[[crossing]]
scheme = "other"
from = ["u_core.u_mbist_controller.fail"]
to = ["u_core.u_tap_controller.dr_shift"]
reason = "Fail bits go straight into the TAP data register on Capture-DR of MBIST_STATUS. They are cleared at the start of a run and stable before done rises, and they are valid only when the synchronized done bit captured with them is 1."

# resets
# The MBIST mask and start toggle are tck flops cleared by rst_n with no synchronizer, so they come ahead of the reset entry.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_tap_controller.mbist_mask", "u_core.u_tap_controller.mbist_start_toggle"]
reason = "The MBIST mask and start toggle are cleared by rst_n alone, so that the toggle stays in step with its copy in the core. Their release needs no tck synchronizer because both hold their value on every tck edge except an Update-DR of MBIST_CTRL, and the tester must not update MBIST_CTRL within a tck period of the rst_n release."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
reason = "Chip reset, asserted asynchronously and released through two-stage synchronizers on core_clk, adc_clk and out_clk."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, asserted and released asynchronously to tck. TMS is held high while trst_n rises, as IEEE 1149.1 recommends, so the controller stays in Test-Logic-Reset and every TAP register keeps its reset value over the first tck edges. The done synchronizer that it also clears settles its own first stage."

# test-mode reset bypass
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In test mode rst_n bypasses the reset synchronizers and clears every register directly. The tester drives it like its other inputs, 5 to 10 ns after the edge of the tester clock that both the core and ADC clock pads carry, so it is timed as a tester input rather than synchronized."
