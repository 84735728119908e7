include = ["signoff/yambol_rx.limits.toml", "signoff/yambol_rx_setup.toml"]
name = "yambol_rx_eco1"
design = "eco/design.json"
patience = 4

# Release 1.2: the functional ECO on the routed database of release 1.1. Its RTL and
# bench are the patched copies that make eco-sources writes.
[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_80465_", "_80466_", "_80467_", "_80469_", "_80470_", "_80471_", "_80752_", "_80753_", "_80754_", "_80755_"]
reason = "a functional ECO on the released chip: the pad ring, the port pins, the outline, the clock tree and every placed cell stay, and only the changed registers' cones are new. The ten cells excepted are gates of the MBIST controller's frozen next-state logic that the patch leaves without a load, which the ECO removes"

# FROZEN RTL AS A FAULT
# The release 1.1 RTL, put back into the patched copy, must fail the MBIST start sweep
# of the mbist_traffic run.
[[fault]]
name = "release_1_1_rtl"
build = "cp rtl/frame_buffer.v rtl/mbist_controller.v rtl/register_file.v rtl/yambol_rx_core.v build/eco/src/rtl/"
fails = "bench:run/test=mbist_traffic"

# ECO TARGETS
# Set from the patch's cone (make eco-cone) before the recorded run: 100 cone cells and
# the 25 register, pad and macro nets that they join, and 11 cells of the frozen cones
# that feed nothing else. The derivation is in the run record.
[[goal]]
figure = "cells_added"              # the cone, a fanout buffer on each joined net, 10 diodes
max = 135

[[goal]]
figure = "cells_removed"            # twice the frozen cones' cells left without a load
max = 22

[[goal]]
figure = "nets_rerouted"            # twice the 153 nets that the patch touches
max = 306
