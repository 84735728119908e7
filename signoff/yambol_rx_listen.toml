include = ["signoff/yambol_rx.limits.toml", "signoff/yambol_rx_setup.toml"]
name = "yambol_rx_listen"
design = "design.json"
patience = 4

# The same build as yambol_rx, judged for power alone in a listening stretch:
# signoff run signoff/yambol_rx_listen.toml --only power
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# LISTENING STRETCH
# The workload run pushes its bursts back to back, so the chip listens only after
# the last burst's catch-up. From the fall of burst at 1201424 ns to the bench
# stopping adc_clk at 1204625 ns the line carries noise alone at the line rate, no
# burst begins, out_valid is low and SPI is idle.
[power]
workload = "test=workload"
from_ns = 1201424
to_ns = 1204625
