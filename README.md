# Yambol-RX

Yambol-RX is a 16-PPM burst receiver for an underwater optical modem, built as a full chip in IHP SG13G2 with a ring of 60 pads. It takes two 8-bit samples per slot from the ADC of an APD front end, finds each burst by its preamble, trains a fractionally spaced LMS equalizer on that preamble, detects the slots with a 16-state trellis that knows the one-pulse-per-symbol rule, checks each frame's CRC-32 and sends good frames to the host on an 8-bit bus with a forwarded 70 MHz clock. An SPI slave carries configuration and status, and an IEEE 1149.1 TAP starts a March C- memory BIST over the eight SRAM macros.

![routed layout](runs/ring_release_2_2.png)

The routed layout of release 2.2, drawn from the release 2.2 run's database.

Release 2.2 is the current release and is **signed off**. It is release 2.1's chip with the two rails of the core ring 5 um apart, the space that the kit's rule TM2.bR asks beside a TopMetal2 line wider than 5 um over a run of more than 50 um. RTL, function, pinout, pad ring, outline, macros, clocks, modes, targets and every other flow setting are release 2.1's. The run record is `runs/ring_release_2_2.rst`.

`make signoff` on commit c46a580 ran in a clean clone with an empty build folder and ended SIGNOFF PASS for `signoff/yambol_rx.toml` (31 checks, with `record` holding all 19 main figures to release 2.1's `runs/signoff.csv`) and with every own check passing, the TopMetal2 check, the TAP update bench, the chain check, `make atpg` and `make atpg-sim` among them. On the same database `signoff run signoff/yambol_rx.toml --release` passed, and `signoff run signoff/yambol_rx.toml --record` passed and wrote release 2.2's figures to `runs/signoff.csv`. `make signoff` on commit 40b006e, whose message begins "Release 2.2" and which adds those figures and the documents, then ran in the same clone, took every stage of the flow from its build by content, and again ended SIGNOFF PASS (31 checks, `record` 19 of 19) with every own check passing.

Release 2.1 rebuilds from commit 31fab0e (`runs/tap_release_2_1.rst`). Its ring rails, and those of every earlier release, stand 2 um apart, which breaks TM2.bR along the north and south sides of the ring, as `scripts/tm2_spacing.drc` shows on a build of commit ca37a9b (`runs/ring_release_2_2.rst`). Release 2.0 rebuilds from commit b614d68 (`runs/power_release_2_0.rst`), the lower-power respin of release 1.4 with both of its ECOs folded in. Each earlier release rebuilds from its own commit with `make signoff`: release 1.0 from 84eb45a, 1.1 from dba4877, 1.2 from 4fdf7a6, 1.3 from 27c3903 and 1.4 from 2f5c304. The locked testbench is now release 1.2's bench, so such a rebuild reads `lock` failing on `tb/yambol_rx_tb.sv`, and releases 1.0 and 1.1 also read `bench` failing on their MBIST start. Those commits also record with every `make signoff`, and their own checks do not include the TAP update bench or the chain check. Release 1.4 added a diode beside every long macro input net by a physical ECO (`runs/eco2_release_1_4.rst`), release 1.3 the stuck-at patterns (`runs/atpg_release_1_3.rst`), release 1.2 the MBIST start wait as a functional ECO (`runs/eco1_release_1_2.rst`), and release 1.1 took out the cells left without a load (`runs/route_release_1_1.rst`).

## Targets and results

Figures from the sign-off run and own checks in `make signoff` on commit c46a580 (`runs/ring_release_2_2.rst`) unless another run is named, with release 2.1's (commit 31fab0e) beside them.

| target | specification | release 2.2 | release 2.1 | run |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV, extracted | 140 MHz (7.142 ns) | met, worst setup +0.183 ns over all modes and corners | +0.109 ns | sign-off `slack` |
| hold, extracted, 50 ps uncertainty | met at every corner | met, worst +0.032 ns at the fast corner, +0.057 ns at the slow corner | +0.030 ns, +0.083 ns | sign-off `slack` |
| MBIST start, output idle | `done` at most 2,573 core periods after the falling edge of TCK in Update-DR | 2,573 with TCK running, stopped low, and with `trst_n` after that edge (one edge before `irq`) | the same | `make tap-update`, `make tap-update-cases` |
| power in the retrain window, typical corner | goal 71.4 mW, the core 15% below release 1.4 | 66.95 mW, of which the core 44.59 mW (clock network 12.81) and the pads 22.36 mW | 66.95 mW, core 44.59 mW (clock network 12.81) | sign-off `power`, `goals` |
| power in the listening stretch after the last burst | none set | 46.83 mW, of which the core 38.10 mW (clock network 12.67) | 46.84 mW, core 38.10 mW (clock network 12.68) | `make listen-power` |
| output bus against the forwarded clock | 6.0 ns setup, 1.0 ns hold | met at every corner | met | sign-off `slack`, `clocks` |
| clock pin slew, typical corner | 150 ps | 119.1 ps | 119.2 ps | sign-off `clocks` |
| slew and load | Liberty limits | met, 0 pins over | met | sign-off `electrical` |
| flow against sign-off | within 2% of the period at the 20 worst setup and hold endpoints | 0.000 ns apart | 0.000 ns apart | `make timing-compare` |
| recorded figures | within 2% of `runs/signoff.csv` | 19 of 19 figures within 2% of release 2.1's record | 19 of 19 | sign-off `record` |
| throughput | 1000 slots per 1000 backlogged cycles | 1000 | 1000 | bench `workload` |
| bench on RTL, and on the synthesized and final netlists | every run passes | 17 of 17 bench items on the RTL, 24 of 24 on the synthesized and final netlists (MBIST on all eight macros, and the start swept over a frame end) | the same | sign-off `bench`, `gatesim` |
| release 1.1's MBIST start, as a fault | caught by the bench | caught by `mbist_traffic` | the same | sign-off `faults` |
| MBIST fail bits | each macro's own bit | a stuck `A_DOUT` bit sets exactly its macro's bit, on the RTL | the same | `make mbist-fail` |
| coverage, lines and branches | 90% | 99.0% and 98.0% | 99.0% and 98.0% | sign-off `coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30 and 19 of 20 | 27 of 30 and 19 of 20 | sign-off `mutants` |
| size | about 32,000 cells | 45,615 synthesized cells with EQ_TAPS = 12, 43% over the estimate. Without ABC's buffers and the ties, 35,717 logic cells, 12% over | the same | sign-off `size`, and the flow's synthesis report `1_synth_cells.rpt` for the logic cells |
| die outline | at most 5,060,000 um2 | 5,054,253 um2 (3464 by 1459.08 um) | the same | sign-off `goals` |
| utilization on the routed design | at most 52% | 49.42% | 49.42% | `make layout-check` |
| hold buffers | under 8% of cell area | 0.96% | 0.95% | `make layout-check` |
| cells without a load | none | 0 | 0 | `make layout-check` |
| macro inputs on nets over 50 um with a diode of their own net within 30 um | every one (floorplan notes, Macro antenna diodes) | every one, 0 failing | the same | `make diode-check` |
| stuck-at test coverage of the scanned logic | at least 98% | 98.593%, 97.446% over the whole chip, with 2,460 patterns in 59.4 ms at 25 MHz (release 2.1's pattern file) | 98.595%, 97.447% | `make atpg` |
| stuck-at patterns on the final netlist | serial, parallel, fault injection | 0 mismatches in 19,882 vectors at the pads and in 2,460 patterns loaded directly, 200 of 200 DT faults detected, 20 of 20 UD faults without a mismatch, one flipped bit caught | the same | `make atpg-sim` |
| scan, eight chains within 1% | balanced, lockup latches at tree crossings, no `tck` flop, no chain ending on a synchronizer's first stage, the falling-edge flop at its chain's head | 599 to 600 flops (0.17%), 4 lockup latches at the 4 tree crossings, 68 `tck` flops off the chains, every rule met on the placed and the final design, shift simulation on the final netlist passes (728 cycles) | the same | `make chain-check` (also in CI), `make layout-check`, `make scan-final` |
| four-state reset | no control output unknown | passes on the final netlist | passes | `make reset-x-check` |
| static IR drop, per rail | 2% at 1.25 times the window's power | VDD 1.11% (1.39% at 1.25 times), VSS 1.00% (1.25%), at 66.95 mW | VDD 1.11%, VSS 1.00%, at 66.95 mW | sign-off `ir`, `power` |
| equivalence, structure, crossings, LVS, antennas, routing | clean | passed | passed | sign-off |
| DRC with density | clean | passed, 0 violations | passed | sign-off `drc` |
| TopMetal2 space beside wide lines, TM2.bR | 5 um beside a line wider than 5 um over a run of more than 50 um (the kit's rule) | 0 markers | 2 markers, the ring's north and south sides (on a rebuild of commit ca37a9b) | `make tm2-check` |

The static drop is linear in current, so 1.25 times the window's power gives 1.25 times the drop, and sign-off holds each rail to 1.6% at the window's own power. The sign-off grid model feeds each rail from one point beside a west pad, so these figures are an upper bound for a die bonded on all five pads of each rail.

The mutants that survive are listed with their reasons in `tb/README.rst`.

## What is open

- The pending list is the locked `tb/pending`, whose one row `*` lets any item stand open with its reason. Sign-off and `--release` passed with nothing open in this run, so the items below are the project's own.
- An MBIST start during traffic waits for the frame in its CRC field and then for the output, which the documents do not bound. A start still loses the frames ahead of their CRC field, as specified. M4 itself is fixed since release 1.2.
- The stuck-at patterns of release 2.2 leave 5,461 faults AU (3,268 at the macro pins, 2,153 in the `tck` domain, 4 of them also at masked outputs, and 40 seen only at masked outputs), which are not graded because MBIST and the TAP sequence have not been fault-simulated, and 1,814 ND and 45 AB faults undetected. The ND faults are those that only shift can see, mostly on the clock gates' clock pins, the scan enables and the buffers between a gate and its registers, and they rose from 1,125 in release 1.4 with release 2.0's gate copies and slew buffers. Two pessimisms of the generator's model leave some testable faults undetected (`doc/design_review.rst`, Release 1.3 pattern generator, G5 and G6). At-speed test is out of scope.
- The clock slew step holds the clock pins of registers, latches and macros, but not the gate outputs that drive a slew buffer. In release 2.0 three gates that were not copied stood 190 to 270 um from a buffer that the step upsized, and their outputs read up to 302 ps at the typical corner (review item C5). Releases 2.1 and 2.2 have the same flow, and those nets were not measured again. Sign-off does not judge them, and the fix, which moves every gate to its sinks, was not taken.
- The registers without a clock gate that hold their value (about 2.1 mW in release 1.4's retrain window) are left as they are, since the largest groups have no reset or sit on the macro read path (`runs/power_release_2_0.rst`).
- The diode count judges the macro inputs only. The diodes beside gates that a macro output drives are not counted by a check of the project.
- The TAP update bench takes `done` one core edge before `irq`, since the documents give no latency from `done` to `irq`, so its figure of 2,573 meets the bound with no margin. In the RTL `irq` follows `done` by two edges, and the bench does not simulate the fourth-edge case of the start synchronizer that the specification allows for silicon.
- The stitch's own first-stage rule (`flow/scan.tcl`) takes the reset synchronizers' first stages for second stages, because synthesis names their tie cells after them. No chain of release 2.2 ends on one, and `make chain-check`, which counts only flops, would fail if one did.
- Sign-off's `drc` check does not report the kit's recommended rule TM2.bR, and the kit's deck, run with its recommended rules on, misses it between two wide lines. `make tm2-check` (`scripts/tm2_spacing.drc`) stands in for that one rule. The kit's other recommended rules are not checked by the project; they were run once by hand on release 2.2's GDS, with the result in `runs/ring_release_2_2.rst`.
- `make atpg-sim` takes about 20 minutes on eight Icarus processes, most of it in the 20 UD faults, which must run every pattern.

## Hand-off views

`make handoff` builds the views of release 2.2 in `build/handoff/` from `build/flow/` and its sign-off folder, with the pattern file beside them. Release 2.1's views come from `make handoff` on commit 31fab0e, release 2.0's from `make handoff` on commit b614d68, and release 1.4's from `make eco2-handoff` on commit 2f5c304.

| view | source |
|---|---|
| `yambol_rx.gds` | the filled GDS with seal ring, `build/flow/6_final.gds` |
| `yambol_rx.lef` | abstract written from the final database, a pin on every bond pad |
| `yambol_rx_slow_1p08V_125C.lib`, `_typ_1p20V_25C.lib`, `_fast_1p32V_m40C.lib` | timing models, one OpenROAD session a corner |
| `yambol_rx.v` | the final netlist without fill |
| `yambol_rx_rc_max.spef`, `_rc_nom.spef`, `_rc_min.spef` | sign-off's extraction at maximum, nominal and minimum RC |
| `yambol_rx_func.sdc` and the other four modes | each mode's constraints with their sourced files inlined |
| `yambol_rx.stil` | the stuck-at patterns, `build/atpg/yambol_rx.stil` |

The tester hand-over is `doc/test.rst` and the chip team's integration notes are `doc/integration.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file. `yambol_rx` is the chip top with its pads, `yambol_rx_core` the core |
| `tb/` | the chip-level self-checking testbench, written from the specification, and the own MBIST bench |
| `model/` | bit-accurate reference model in Python, and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode: `func`, `shift`, `capture`, `mbist`, `tap` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks (floorplan, routed layout, macro input diodes, port clocks, scan shift, four-state reset, timing comparison, TopMetal2 space), the clock tree and power reports, and the generators of the documents' tables |
| `signoff/` | the sign-off configuration, its shared part, the locked limits, and the configuration of the listening stretch |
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
| `python3 model/lms_pass.py` | what one training pass achieves on four channels at each MU_SHIFT, the stable range of MU_SHIFT, and frames lost with the model's noise (about 2 minutes on four processes) |
| `make cases` | regenerate `tests/cases/` from the model |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make flow-check` | the floorplan check on the placed database |
| `make early` | `signoff run --early` on the placed database, every mode |
| `make ci` | the test command, the model, the MBIST and TAP update benches, placement, the floorplan check, early sign-off, the scan chains stitched on the placed design with their check, and the TopMetal2 check's inputs, as CI runs it |
| `make gds` | the whole flow to the filled GDS with its seal ring in `build/flow/` |
| `make signoff` | the flow to GDS, the whole sign-off run, and every own check. Sign-off's `record` check holds the run to `runs/signoff.csv`. After a change that moves the main figures, they are recorded by hand with `signoff run signoff/yambol_rx.toml --record` and the file is committed |
| `make route-picture` | the routed layout picture, `build/flow/6_final.png` |
| `make mbist-fail`, `make mbist-sequence-check` | the own MBIST bench: fail injection on each macro, and the tester's TAP sequence against `doc/test.rst` |
| `make tap-update`, `make tap-update-cases` | the TAP update bench: the MBIST start from the falling edge of TCK in Update-DR, with TCK running, stopped low and followed by `trst_n`, and its bad input, the update on the rising edge |
| `make chain-check`, `make chain-check-cases` | the scan chains stitched on the placed design (`build/flow/4_scan.odb`) against the scan targets, and its bad inputs |
| `make timing-compare` | the flow's routed endpoints against sign-off's |
| `make tm2-check`, `make tm2-check-cases` | the kit's TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um) on the final GDS, and its inputs: two 10 um rails that must fail 2 um apart and pass 5 um apart |
| `make pin-list`, `make scan-table` | regenerate the pin table and scan tables of the documents from the final database |
| `make integration-figures` | regenerate the power, IR drop, clock and board timing figures of `doc/integration.rst` from a sign-off folder |
| `make handoff` | GDS, abstract, timing views, netlist, parasitics, constraints and stuck-at patterns in `build/handoff/`, after `make signoff` |
| `make cts-power` | the flow's power estimate of the clock-tree database, `build/flow/5_cts_power.rpt`, with the activity of a sign-off activity file given as `POWER_ACTIVITY` |
| `make listen-power` | sign-off's power in the listening stretch (`signoff/yambol_rx_listen.toml`, power alone) |
| `make power-reports` | the clock tree report and the power by kind, unit and register in the retrain window and the listening stretch, in `build/power_reports/` |
| `make diode-check`, `make diode-check-cases` | the macro input diode count on a database (`DIODE_DATABASE`, `build/flow/6_final.odb` by default), and its bad-input case |
| `make atpg` | the stuck-at patterns of the chip built at the head, `build/atpg/yambol_rx.stil`, with the fault list and figures |
| `make atpg-sim` | the patterns on the final netlist in Icarus: serial at the pads, parallel, fault injection, bad input |
| `make atpg-test` | the pattern generator's own tests, as CI runs them |

`build/` is a scratch folder. Stages rebuild when the content of their inputs changes.
