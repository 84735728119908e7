include = ["signoff/yambol_rx.limits.toml", "signoff/yambol_rx_setup.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# POWER WINDOW
# one retrain and its catch-up, from the workload run's FIGURE lines
[power]
workload = "test=workload"
from_ns = "retrain_start_ns"
to_ns = "retrain_end_ns"

# RELEASE 1.1 RTL AS A FAULT
# The MBIST start of release 1.1, which waited only while the output stage was sending,
# must fail the start sweep of the mbist_traffic run.
[[fault]]
name = "release_1_1_mbist_start"
patch = "tests/cases/release_1_1_mbist_start.patch"
fails = "bench:run/test=mbist_traffic"

# POWER
# Release 1.4 drew 79.97 mW in the retrain window, 22.37 mW of it in the pads. The
# core may draw at most 49.0 mW there, 15% below release 1.4's 57.6 mW, and the pads
# stay as they are.
[[goal]]
figure = "power_mw"
max = 71.4
