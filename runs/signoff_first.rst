First whole sign-off run
========================

``signoff run signoff/yambol_rx.toml -j 8 --record`` ran on the routed, filled GDS of ``runs/route_first.rst`` (commit 53b0e02), in all five modes at the slow, typical and fast corners with its own extraction, and with the power window of the workload's retrain. It took 54 minutes, 44 of them in DRC. The verdict is SIGNOFF FAIL: three checks fail, and their rows were added to ``signoff/pending`` while the run went on, after it had read the list. ``signoff run ... --only slack,electrical`` afterwards read both as OPEN with the rows in place. DRC was not run again.

An earlier attempt on the database before it was stopped once its first checks had reported, because they showed three faults of the flow and the configuration, which were fixed before this run:

=====================================================  ======================================  ==========================
item                                                   cause                                   in this run
=====================================================  ======================================  ==========================
routing: 9,734 Min_Area markers on Metal2 to Metal4     the ECO stage wrote the database after   0
                                                       extraction, which drops the router's
                                                       patches
routing: top_layer, 44 ports on TopMetal2               port pins on the bond pads' top metal    0 (pins on Metal5)
slack: capture setup -4.95 ns, adc_d into chain heads  the 7 ns crossing bound counted the       met
                                                       tester's 10 ns input delay
electrical: 16 output pads over slew and load          the board's 10 pF against the pads'      listed as board-facing pins
                                                       Liberty limits
=====================================================  ======================================  ==========================

Results
-------

=================  ==========================================================================================
check              result
=================  ==========================================================================================
function           lock, design, bench (12 runs), coverage (98.98% lines, 97.99% branches), mutants pass
gatesim            24 of 24: every bench run on the synthesized and the final netlist, MBIST on all eight macros
logic              size, structure, equiv (scan held off), rtl, crossings (21 schemes) pass
layout             placement, macros, grid, routing, antenna pass
power and drop     78.1 mW in the retrain window (22.4 mW of it in the pads); static drop 1.39% on VDD and 1.28% on VSS (limit 1.6%)
decks              LVS passes (24 items); DRC fails on one density rule (3 of 4 items pass)
timing             corners, parasitics, clocks, sdc, constrained, exceptions pass; slack and electrical fail
=================  ==========================================================================================

The slack items that fail::

    setup/func/slow_1p08V_125C: -0.12781 ns, u_lms_update.step_error[8]$_DFF_P_/Q to g_tap[1].product[19]$_DFF_P_/D;
        9 of 10031 endpoints miss, by 0.4811 ns in all (the same in mbist and tap)
    hold/func/fast_1p32V_m40C: -0.03991 ns, u_output_stage.stage_first$_DFF_PN0_/Q to out_sof$_DFF_PN0_/D;
        1 of 9995 endpoints miss (the same in mbist and tap)
    output_setup/shift/slow_1p08V_125C: -0.20004 ns, u_output_stage.out_clk$_DFF_NN0_/Q to out_clk (and in capture)

The flow read setup at +0.157 ns and hold at -0.028 ns on the same database, with its nominal extraction rules. Sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one, which accounts for most of the difference.

The electrical items that fail are all at the SRAM pins: 174 inputs over their slew limit at the slow corner (worst ``u_frame_ram1`` ``A_BIST_ADDR[5]``, 1.443 ns against 0.595 ns) and 21 outputs over their load limit (worst ``u_sample_ram0`` ``A_DOUT[5]``, 181 fF against 64 fF). The nets carry the macro antenna diodes that the global route stage adds, after the last ``repair_design``.

DRC finds nothing in the front-end, back-end, well and extra rules but for the kit's bond pads against their I/O cells (Pad.fR, 728 markers), which sign-off notes and does not count. The density rules fail once::

    fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2
        chip area [%]: 25.00' at (1200.00, 800.00) in yambol_rx, (1600.00, 800.00) in yambol_rx, (2000.00, 800.00)

The three windows lie over the core centre, where Metal2 carries few routes and the fill, which keeps 1 um from every wire, finds little room. Over the die Metal2 is at 44.35%, and every other layer meets its global and local limits (Activ 42.39%, GatPoly 18.92%, Metal1 42.12%, Metal3 to Metal5 45.92 to 46.51%, TopMetal1 50.94%, TopMetal2 48.16%).

Not run or not judged
---------------------

- The crossings check takes four entries on their written reason alone (the MBIST fail bits, both reset entries and ``trst_n``), and does not search shift mode.
- Equivalence compares the final netlist with scan held off; scan is checked by the own shift simulation.
- The strict antenna deck from the kit's antenna rules, which sees the macro pins that ``check_antennas`` cannot, was not run.
