# Yambol-RX

Yambol-RX is a 16-PPM burst receiver for an underwater optical modem, built as a full chip in IHP SG13G2 with a ring of 60 pads. It takes two 8-bit samples per slot from the ADC of an APD front end, finds each burst by its preamble, trains a fractionally spaced LMS equalizer on that preamble, detects the slots with a 16-state trellis that knows the one-pulse-per-symbol rule, checks each frame's CRC-32 and sends good frames to the host on an 8-bit bus with a forwarded 70 MHz clock. An SPI slave carries configuration and status, and an IEEE 1149.1 TAP starts a March C- memory BIST over the eight SRAM macros.

![routed layout](runs/route_second.png)

The design is **not signed off**. `make signoff` rebuilds the chip from a clean checkout and runs sign-off and the own checks in one command: on commit 6acd2b7 it ended SIGNOFF OPEN with every figure as in the first run, and on commit 2e2c589 (`runs/route_second.rst`) it ended SIGNOFF FAIL. That second run met hold and the test-mode `out_clk` pad and cleared M2Fil.h, but setup misses by 1.046 ns at one macro pin (`u_frame_ram0` `A_MEN`, a slow transition on a long net), 57 macro pins are over their slew limit and 21 over their load, and the new Metal2 fill pass broke M2Fil.a1, a2 and b at its tile edges. The fill has been changed since, and that change has not been through DRC. Every open item stands in `signoff/pending` with its figure.

The RTL is frozen as it stands since commit dedc69a (RTL freeze). Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures from the sign-off run of `make signoff` on commit 2e2c589 (`runs/route_second.rst`) unless another run is named. The own checks did not run on that database, since `make` stops when sign-off fails; their figures are from the first pass (commit 6acd2b7, rebuilt from a clean checkout with the same figures).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, extracted | 140 MHz (7.142 ns) | setup -1.046 ns at `u_frame_ram0` `A_MEN`, 15 endpoints, the rest within -0.25 ns | `runs/route_second.rst` |
| hold, fast corner, extracted | 50 ps uncertainty | met, +0.034 ns | `runs/route_second.rst` |
| output bus against the forwarded clock | 6.0 ns setup, 1.0 ns hold | met at both corners | `runs/route_second.rst` |
| test-mode outputs | strobed 10 ns after the tester edge | met, `out_clk` pad +0.447 ns | `runs/route_second.rst` |
| slew and load | Liberty limits | 57 SRAM input pins over slew (worst 1.567 ns against 0.595), 21 SRAM outputs over load (worst 113.6 fF against 64) | `runs/route_second.rst` |
| throughput | 1000 slots per 1000 backlogged cycles | 1000 | bench `workload` |
| bench on RTL, and on the synthesized and final netlists | every run passes | 12 of 12 on RTL, 24 of 24 on the netlists (MBIST on all eight macros included) | sign-off `bench`, `gatesim` |
| coverage, lines and branches | 90% | passed | sign-off `coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control | passed | sign-off `mutants` |
| size, logic cells | about 32,000 | 35,535 with EQ_TAPS = 12 (41,488 with 16), 11% over the estimate | synthesis, commit dedc69a |
| utilization on the routed design | 52% | 51.43% (first pass; not run on the second) | `runs/route_second.rst` |
| hold buffers | under 8% of cell area | 1.18% (first pass); 1.38% after the tree in the second run | `runs/route_second.rst` |
| scan, eight chains within 1% | balanced | 581 to 582 flops (0.17%), 4 lockup latches, shift simulation passes on the final netlist (first pass) | `make scan-final`, `make layout-check` |
| port registers | skew within 2% of the period or 300 ps | ADC 0.024 ns, output 0.015 ns, TAP 0.416 ns (limit 1.0 ns), first pass | `make layout-check` |
| four-state reset | no control output unknown | passes on the first pass's final netlist | `make reset-x-check` |
| static IR drop | 1.6% at the workload's power | passed | sign-off `ir`, `power` |
| equivalence, structure, crossings, LVS, antennas, routing | clean | passed; the strict antenna deck finds 0 markers | `runs/route_second.rst` |
| DRC with density | clean | M2Fil.h passes (lowest Metal2 window 25.5%); M2Fil.a1, a2 and b fail at the fill's tile edges (199 markers) | `runs/route_second.rst` |

The mutants that survive are listed with their reasons in `tb/README.rst`.

Figures name their run record in `runs/`. Open items are listed in `signoff/pending`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file. `yambol_rx` is the chip top with its pads, `yambol_rx_core` the core |
| `tb/` | the chip-level self-checking testbench, written from the specification |
| `model/` | bit-accurate reference model in Python, and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode: `func`, `shift`, `capture`, `mbist`, `tap` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks (floorplan, routed layout, port clocks, scan shift, four-state reset) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan and design review |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. Nothing from the kit is copied into the repository.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/yambol_rx.toml --only lock,design,bench,mutants` |
| `make model` | the model's self-check, which also confirms that the committed cases are current |
| `make cases` | regenerate `tests/cases/` from the model |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make flow-check` | the floorplan check on the placed database |
| `make early` | `signoff run --early` on the placed database, every mode |
| `make ci` | all of the above, as CI runs it |
| `make gds` | the whole flow to the filled GDS with its seal ring in `build/flow/` |
| `make signoff` | the flow to GDS, the whole sign-off run, and every own check |
| `make route-picture` | the routed layout picture, `build/flow/6_final.png` |
| `make antenna-strict` | the kit's antenna deck without its credit for drivers joined only on a higher metal, as a report (`build/antenna/`) |
| `make handoff` | GDS, abstract, timing views, netlist, parasitics and constraints in `build/handoff/` |

`build/` is a scratch folder. Stages rebuild when the content of their inputs changes.
