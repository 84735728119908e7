# Yambol-RX

Yambol-RX is a 16-PPM burst receiver for an underwater optical modem, built as a full chip in IHP SG13G2 with a ring of 60 pads. It takes two 8-bit samples per slot from the ADC of an APD front end, finds each burst by its preamble, trains a fractionally spaced LMS equalizer on that preamble, detects the slots with a 16-state trellis that knows the one-pulse-per-symbol rule, checks each frame's CRC-32 and sends good frames to the host on an 8-bit bus with a forwarded 70 MHz clock. An SPI slave carries configuration and status, and an IEEE 1149.1 TAP starts a March C- memory BIST over the eight SRAM macros.

![routed layout](runs/eco2_release_1_4.png)

The routed layout, drawn from the release 1.4 run's database of the second ECO.

Release 1.4 (commit 2f5c304) is the current release and is **signed off**. Release 2.0, a lower-power respin of the same chip from its RTL, is being built at the head and is not signed off yet. Its RTL already carries release 1.2's MBIST start change, and its flow puts every macro pin diode back on its pin's own net after each repair, so the two ECOs of releases 1.2 and 1.4 are no longer needed at the head.

Each earlier release rebuilds from its own commit with `make signoff`: release 1.0 from 84eb45a, 1.1 from dba4877, 1.2 from 4fdf7a6, 1.3 from 27c3903 and 1.4 from 2f5c304. The locked testbench is now release 1.2's bench, so such a rebuild reads `lock` failing on `tb/yambol_rx_tb.sv`, and releases 1.0 and 1.1 also read `bench` failing on their MBIST start.

Release 1.4 is the current release and is **signed off**: release 1.2's chip with a second, physical ECO that gives every driven macro input on a net over 50 um a diode on its own net within 30 um, as the floorplan notes (Macro antenna diodes) require. On release 1.2, 258 of the 528 driven macro inputs broke that rule, because placement's repair splits the long macro nets so that the diodes placed before it and their pins fall into different branches. The ECO (`eco/diodes.tcl`, on release 1.2's routed database) moved 95 diodes that stood within reach onto the pins' nets, placed 80 new diodes in the nearest free sites, shifted 100 cells along their rows by at most 1.44 um to open sites where none was free, and rerouted the changed nets. It changes no RTL, constraint, logic or target. `make signoff` on commit 2f5c304, whose message begins "Release 1.4" (`runs/eco2_release_1_4.rst`), rebuilt releases 1.1 and 1.2 byte for byte in a clean clone with an empty build folder, built the second ECO, and ended SIGNOFF PASS for `signoff/yambol_rx.toml`, `signoff/yambol_rx_eco1.toml` and `signoff/yambol_rx_eco2.toml`, with every own check passing, the diode count (0 pins) and `make atpg-sim` among them. `signoff run signoff/yambol_rx_eco2.toml --release` passed on the second ECO's database. The stuck-at patterns and the hand-off views now come from that database.

Release 1.3 added the stuck-at pattern set for production test, from the project's own generator in `atpg/`, which reads the final netlist and the kit's Liberty, and `make atpg-sim` proves the patterns on that netlist in Icarus (`runs/atpg_release_1_3.rst`).

Release 1.2 is signed off as well. It is a functional ECO on release 1.1's routed database that fixes review item M4: an MBIST start now also waits while a frame is in its CRC field or being closed, so no frame that FRAMES_GOOD counts is lost to the run. `make signoff` on commit 4fdf7a6, whose message begins "Release 1.2" (`runs/eco1_release_1_2.rst`), rebuilt release 1.1 byte for byte in a clean clone with an empty build folder, built the ECO on it, and ended SIGNOFF PASS for both `signoff/yambol_rx.toml` and `signoff/yambol_rx_eco1.toml`, `frozen` included, with every own check passing on both databases. `signoff run signoff/yambol_rx_eco1.toml --release` on the ECO database passed too. The RTL, bench and scripts of release 1.1 stay as they are; the ECO's RTL and bench changes are the patches in `eco/`, which make applies to a copy, and its layout changes are the script `eco/eco.tcl`. The ECO copied 100 cells of the three changed registers' cones into the database, added one fanout buffer and 15 antenna diodes, removed 10 gates left without a load, and rerouted 237 nets, with every other cell in place.

Release 1.1 is signed off as well: `make signoff` on commit dba4877, whose message begins "Release 1.1" (`runs/route_release_1_1.rst`), rebuilt the chip in a clean clone with an empty build folder and ended SIGNOFF PASS, with every own check passing, in the func, shift, capture, mbist and tap modes at the slow, typical and fast corners. `signoff run signoff/yambol_rx.toml --release` on the same database also ended SIGNOFF PASS (30 checks passed, `release: true`).

Release 1.1 changes only the flow against release 1.0. The global-route stage takes out every cell left without a load once the pin diodes leave the short nets, so the ten buffers that drove nothing in release 1.0 are gone (22 cells in all), and `make layout-check` fails on any instance with an output that drives no load. The RTL, the constraints and the targets are unchanged. Release 1.0 (`runs/route_final.rst`) stays buildable from its own commit: `make signoff` on a checkout of 84eb45a rebuilds it.

The RTL is frozen since commit dedc69a, with one change since then that has its reason in a sign-off report: the MBIST interface at each macro (commit c0f8944, reviewed in `doc/design_review.rst`).

## Targets and results

Figures from the second ECO's sign-off run and own checks in `make signoff` on commit 2f5c304 (`runs/eco2_release_1_4.rst`) unless another run is named. Release 1.2's figures are in `runs/eco1_release_1_2.rst` and release 1.1's in `runs/route_release_1_1.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, extracted | 140 MHz (7.142 ns) | met, worst setup +0.030 ns over all modes and corners (+0.078 ns in release 1.2) | `runs/eco2_release_1_4.rst` |
| hold, extracted, 50 ps uncertainty | met at every corner | met, worst +0.033 ns at the fast corner, +0.126 ns at the slow corner | `runs/eco2_release_1_4.rst` |
| output bus against the forwarded clock | 6.0 ns setup, 1.0 ns hold | met at every corner | `runs/eco2_release_1_4.rst` |
| slew and load | Liberty limits | met, 0 pins over | `runs/eco2_release_1_4.rst` |
| flow against sign-off | within 2% of the period at the 20 worst setup and hold endpoints | 0.000 ns apart | `runs/eco2_release_1_4.rst` |
| throughput | 1000 slots per 1000 backlogged cycles | 1000 | bench `workload` |
| bench on RTL, and on the synthesized and final netlists | every run passes | 12 of 12 on the patched RTL, 24 of 24 on the patched synthesized and the second ECO's final netlist (MBIST on all eight macros, and the start swept over a frame end) | sign-off `bench`, `gatesim` |
| MBIST fail bits | each macro's own bit | a stuck `A_DOUT` bit sets exactly its macro's bit, on the RTL | `make mbist-fail` |
| coverage, lines and branches | 90% | 99.0% and 98.0% | sign-off `coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30 and 19 of 20 | sign-off `mutants` |
| size, logic cells | about 32,000 | 35,690 with EQ_TAPS = 12, 12% over the estimate | sign-off `size` |
| die outline | at most 5,060,000 um2 | 5,054,253 um2 (3464 by 1459.08 um) | sign-off `goals` |
| utilization on the routed design | at most 52% | 51.76% | `runs/eco2_release_1_4.rst` |
| hold buffers | under 8% of cell area | 1.58% | `runs/eco2_release_1_4.rst` |
| cells without a load | none | 0 (10 on release 1.0's database) | `runs/eco2_release_1_4.rst` |
| macro inputs on nets over 50 um with a diode of their own net within 30 um | every one (floorplan notes, Macro antenna diodes) | 403 of 403, worst 29.5 um (258 failing on release 1.2) | `runs/eco2_release_1_4.rst` |
| second ECO: cells added, removed, nets rerouted | at most 0, 0, 744, set from the diode count | 0, 0, 437 (diodes are not counted), 77 shifted cells excepted by name, none resized | sign-off `frozen`, `goals` |
| first ECO (release 1.2): cells added, removed, nets rerouted | at most 135, 22, 306, set from the cone | 101, 10, 237, and no cell moved or resized | `runs/eco1_release_1_2.rst` |
| stuck-at test coverage of the scanned logic | at least 98% | 98.889%, 97.818% over the whole chip (fault coverage 97.973% and 96.763%), with 2,459 patterns in 59.4 ms at 25 MHz, the same file as release 1.3's | `runs/eco2_release_1_4.rst` |
| stuck-at patterns on the final netlist | serial, parallel, fault injection | 0 mismatches in 19,882 vectors at the pads and in 2,459 patterns loaded directly, 200 of 200 DT faults detected, 20 of 20 UD faults without a mismatch, one flipped bit caught | `make atpg-sim` |
| scan, eight chains within 1% | balanced | 599 to 600 flops (0.17%), shift simulation on the final netlist passes (728 cycles) | `runs/eco2_release_1_4.rst` |
| four-state reset | no control output unknown | passes on the final netlist | `runs/eco2_release_1_4.rst` |
| static IR drop, per rail | 2% at 1.25 times the window's power | VDD 1.438% (1.80% at 1.25 times), VSS 1.307% (1.63%), at the retrain window's 79.97 mW | sign-off `ir`, `power` |
| equivalence, structure, crossings, LVS, antennas, routing | clean | passed | `runs/eco2_release_1_4.rst` |
| DRC with density | clean | passed, 863 rules | `runs/eco2_release_1_4.rst` |

The static drop is linear in current, so 1.25 times the window's power gives 1.25 times the drop, and sign-off holds each rail to 1.6% at the window's own power. The sign-off grid model feeds each rail from one point beside a west pad, so these figures are an upper bound for a die bonded on all five pads of each rail.

The mutants that survive are listed with their reasons in `tb/README.rst`. Every own check passed in the run, and each bad-input case failed as it should.

## What is open

- `signoff/pending` is empty.
- An MBIST start during traffic waits for the frame in its CRC field and then for the output, which the documents do not bound. A start still loses the frames ahead of their CRC field, as specified. M4 itself is fixed in release 1.2.
- The stuck-at patterns leave 5,129 faults AU (3,107 at the macro pins, 1,982 in the `tck` domain, 40 seen only at masked outputs), which are not graded because MBIST and the TAP sequence have not been fault-simulated, and 1,125 ND and 53 AB faults undetected (`runs/atpg_release_1_3.rst`). Two pessimisms of the generator's model leave some testable faults undetected (`doc/design_review.rst`, Release 1.3 pattern generator, G5 and G6). At-speed test is out of scope.
- The diode count judges the macro inputs only. The diodes beside gates that a macro output drives are not counted by a check of the project.
- `make atpg-sim` takes about 23 minutes on eight Icarus processes, most of it in the 20 UD faults, which must run every pattern.

## Hand-off views

On commit 2f5c304, `make eco2-handoff` built them for release 1.4 from the second ECO's database and its sign-off folder, with the pattern file beside them. At the head, `make handoff` builds the same views in `build/handoff/` from `build/flow/` and its sign-off folder.

| view | source |
|---|---|
| `yambol_rx.gds` | the filled GDS with seal ring, `build/eco2/flow/6_final.gds` |
| `yambol_rx.lef` | abstract written from the final database, a pin on every bond pad |
| `yambol_rx_slow_1p08V_125C.lib`, `_typ_1p20V_25C.lib`, `_fast_1p32V_m40C.lib` | timing models, one OpenROAD session a corner |
| `yambol_rx.v` | the final netlist without fill |
| `yambol_rx_rc_max.spef`, `_rc_nom.spef`, `_rc_min.spef` | sign-off's extraction at maximum, nominal and minimum RC |
| `yambol_rx_func.sdc` and the other four modes | each mode's constraints with their sourced files inlined |
| `yambol_rx.stil` | the stuck-at patterns, `build/atpg/yambol_rx.stil`, in the views of release 1.4 only |

The tester hand-over is `doc/test.rst` and the chip team's integration notes are `doc/integration.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file. `yambol_rx` is the chip top with its pads, `yambol_rx_core` the core |
| `tb/` | the chip-level self-checking testbench, written from the specification, and the own MBIST bench |
| `model/` | bit-accurate reference model in Python, and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode: `func`, `shift`, `capture`, `mbist`, `tap` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks (floorplan, routed layout, macro input diodes, port clocks, scan shift, four-state reset, timing comparison) and the generators of the documents' tables |
| `signoff/` | sign-off configurations of release 1.1 and of the two ECOs, their shared part, locked limits and the pending list |
| `atpg/` | the stuck-at pattern generator of release 1.3 and, in `atpg/sim/`, its proof on the final netlist |
| `doc/` | specification, interface, floorplan, design review, test hand-over and integration notes |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, g++, and the IHP SG13G2 kit in `$PDK_ROOT`. The pattern generator installs its SAT package, python-sat, from PyPI into `build/atpg_venv`. Nothing from the kit is copied into the repository.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/yambol_rx.toml --only lock,design,bench,mutants,coverage` |
| `make model` | the model's self-check, which also confirms that the committed cases are current |
| `make cases` | regenerate `tests/cases/` from the model |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make flow-check` | the floorplan check on the placed database |
| `make early` | `signoff run --early` on the placed database, every mode |
| `make ci` | the test command, the model, the MBIST bench, placement, the floorplan check and early sign-off, as CI runs it |
| `make gds` | the whole flow to the filled GDS with its seal ring in `build/flow/` |
| `make signoff` | the flow to GDS, the whole sign-off run, and every own check |
| `make route-picture` | the routed layout picture, `build/flow/6_final.png` |
| `make mbist-fail`, `make mbist-sequence-check` | the own MBIST bench: fail injection on each macro, and the tester's TAP sequence against `doc/test.rst` |
| `make timing-compare` | the flow's routed endpoints against sign-off's |
| `make pin-list`, `make scan-table` | regenerate the pin table and scan tables of the documents from the final database |
| `make integration-figures` | regenerate the power, IR drop, clock and board timing figures of `doc/integration.rst` from a sign-off folder |
| `make handoff` | GDS, abstract, timing views, netlist, parasitics and constraints in `build/handoff/`, after `make signoff` |
| `make diode-check`, `make diode-check-cases` | the macro input diode count on a database (`DIODE_DATABASE`, `build/flow/6_final.odb` by default), and its bad-input case |
| `make atpg` | the stuck-at patterns of the chip built at the head, `build/atpg/yambol_rx.stil`, with the fault list and figures |
| `make atpg-sim` | the patterns on the final netlist in Icarus: serial at the pads, parallel, fault injection, bad input |
| `make atpg-test` | the pattern generator's own tests, as CI runs them |

`build/` is a scratch folder. Stages rebuild when the content of their inputs changes.
