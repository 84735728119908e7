include = ["signoff/yambol_rx.limits.toml", "signoff/yambol_rx_setup.toml"]
name = "yambol_rx_eco2"
design = "eco/design.json"
patience = 4

# Release 1.4: the diode ECO on the routed database of release 1.2. Its RTL and bench
# are release 1.2's patched copies, and its logic is release 1.2's netlist.
[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco2/flow/6_final.odb"
gds = "build/eco2/flow/6_final.gds"

[frozen]
start = "build/eco/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["wire18622", "_80785_", "_80823_", "u_core.u_sample_ram0.u_macro_16515", "place13068",
  "wire18632", "read_buffer_69", "place13855", "place13072", "hold18887", "hold18858",
  "place13070", "read_buffer_65", "hold18873", "_77658_", "place12433", "fanout17169",
  "fanout17170", "read_buffer_71", "place13851", "read_buffer_83", "hold18312", "_80773_",
  "read_buffer_84", "_60580_", "_60582_", "_60553_", "_80770_", "read_buffer_86", "hold18356",
  "_60536_", "_80772_", "wire18631", "read_buffer_90", "_80815_", "_76675_", "hold18390",
  "read_buffer_88", "u_core.u_sample_ram0.u_macro_16529", "place13825", "load_slew18634",
  "place13055", "place13062", "read_buffer_103", "place13822", "place13839", "hold18166",
  "read_buffer_101", "place13837", "place13838", "place13060", "place13836", "read_buffer_99",
  "place13841", "place13058", "place13057", "place13844", "place13861", "read_buffer_97",
  "_60638_", "place13824", "_77660_", "_60655_", "_60639_", "_60624_", "fanout17171",
  "u_core.u_sample_ram1.u_macro_16614", "u_core.u_survivor_ram0.u_macro_16806", "read_buffer_132",
  "eco1_54", "hold17978", "read_buffer_130", "place13807", "wire18644",
  "u_core.u_survivor_ram0.u_macro_14513", "hold18539", "eco1_46"]
reason = "a physical ECO on the released chip: ports, pad ring, outline, clock tree and logic stay, and only diodes and wiring change. The cells excepted are signal cells, buffers and delay cells that the ECO shifts along their rows, by at most a diode's width, to open a site for a new diode within 30 um of a macro input where the rows held none"

# ECO TARGETS
# Set from the diode count on release 1.2's database before the recorded run: 258 pins
# on 114 nets. The derivation is in the run record.
[[goal]]
figure = "cells_added"              # diodes only, which the figure does not count
max = 0

[[goal]]
figure = "cells_removed"            # every spare pin diode's net keeps a logic load
max = 0

[[goal]]
figure = "nets_rerouted"            # twice the pins' nets and one old net for each pin
max = 744
