include = ["signoff/yambol_rx.limits.toml", "signoff/yambol_rx_setup.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
