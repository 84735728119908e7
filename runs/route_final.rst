Final run
=========

``make signoff`` on commit a2fc787 in a clean clone with an empty build folder. Synthesis to the routed database took 37 minutes on eight threads, fill and GDS 18 minutes, sign-off 62 minutes (DRC 3,722 s of it) and the own checks 5 minutes. It ended SIGNOFF PASS with 29 checks passing and frozen, rebuilt, levels, faults and record not applicable, and every own check passed. ``signoff run --release`` on the same database then passed too.

Cause and fix
-------------

The closure run (``runs/route_closure.rst``) missed hold at one endpoint, the scan link from lockup latch ``scan_lockup_0_1`` on ``adc_clk`` into the ``SCD`` pin of ``u_core.u_output_stage.out_data[0]`` on ``out_clk``. Its worst setup, +0.012 ns, was the same link. The two clocks have no common period (OpenSTA's STA-1010 in a query of the same database), and sign-off's report times the link at a pair of edges about 1,387 ns into the clock pattern::

    fail hold/func/slow_1p08V_125C: -0.16974 ns (at least 0), scan_lockup_0_1/Q to
      u_core.u_output_stage.out_data[0]$_DFF_PN0_/SCD; 1 of 10291 endpoints miss

``out_clk`` is divided from ``core_clk``, so it is as asynchronous to ``adc_clk`` as ``core_clk`` is, but the functional constraints bounded only ``adc_clk`` against ``core_clk``. A query on the closure database found this link to be the only path from ``adc_clk`` to ``out_clk``, and none in the other direction. It carries data only in shift, where the test clock mux puts ``core_clk`` on the output registers and the link keeps its checks. We bound ``adc_clk`` to ``out_clk`` below one core period and take it out of hold, as the core crossings are (``constraints/functional.sdc``, ADC and output crossings). A bound in the other direction was written at first and taken out again, since sign-off's ``exceptions`` check found no path under it.

The flow had not seen the miss, because its one-corner reports gave setup at the slow corner and hold at the fast one only. They now give both at each corner, as sign-off checks them.

The constraint changed no placement or repair decision: every database from placement to ``6_final.odb`` is byte for byte the closure run's. Before the full run, ``signoff run --only timing`` on the closure database with the new constraints passed every mode at all three corners (setup +0.109 ns, hold +0.018 ns).

=======================================  ====================  ===============
figure                                   closure run           final run
=======================================  ====================  ===============
sign-off, worst setup, every mode        +0.012 ns             +0.109 ns
sign-off, worst hold, every mode         -0.170 ns             +0.018 ns
sign-off, hold misses                    1 endpoint            none
sign-off, timing exceptions              31                    33
flow, slow corner, setup and hold (ns)   +0.012, not reported  +0.109, +0.073
flow, fast corner, hold                  +0.018 ns             +0.018 ns
=======================================  ====================  ===============

Sign-off
--------

::

    SIGNOFF PASS yambol_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  =================================================================
check                       result
==========================  =================================================================
setup, slow corner          +0.109 ns in func, mbist and tap, +0.602 ns in shift and capture
setup, typical and fast     +1.255 ns and +1.693 ns in func, mbist and tap
hold, slow corner           +0.073 ns in every mode
hold, typical and fast      +0.032 ns and +0.018 ns
slew, load, fanout          0 pins over (46 of 46 items)
exceptions                  33, each matching a path (3 of 3 items)
DRC with density            pass, 3,722 s
LVS, equivalence            pass (24 of 24 and 6 of 6 items)
gatesim                     24 of 24 (MBIST on all eight macros, on both netlists)
bench, coverage, mutants    pass, lines 99.0% and branches 98.0%, mutants 27 of 30 and 17 of 20
IR drop                     VDD 1.437%, VSS 1.306% (limit 1.6%)
power, retrain window       79.89 mW, of which 22.37 mW in the pads
utilization                 51.72% (limit 52%)
die area                    5,054,253 um2 (goal at most 5,060,000)
==========================  =================================================================

Every sign-off figure other than timing and the exception count equals the closure run's, as the database does. The GDS was written again: its records differ from the closure run's only in the library and structure header records, which carry the write date, so the routed picture is the closure run's (``runs/route_closure.png``).

Own checks
----------

Every own check passed on the final database: floorplan check 18 of 18, layout check 13 of 13 (utilization 51.72%, hold buffers 1.57% of cell area, eight chains of 599 to 600 flops), port clocks 6 of 6 at each corner, the scan shift on the final netlist (8 of 8 chains, 728 cycles), the four-state reset check (11 checks over 400 core cycles), the MBIST fail injection (each macro's own fail bit and ``done``, and a clean run), the tester's TAP sequence against ``doc/test.rst`` (458 TAP cycles), the scan and pin tables against the database, and ``make timing-compare``::

    setup, slow corner: 20 endpoints, largest difference 0.000 ns, 0 over 0.14 ns or missing
    hold, fast corner: 20 endpoints, largest difference 0.000 ns, 0 over 0.14 ns or missing

Each check's bad-input case failed as expected.

``make handoff`` then built the views from this database and sign-off's extraction. The slow, typical and fast timing models differ as they should (``out_d`` arc tables start at 6.05, 3.66 and 2.50 ns).

Release run
-----------

``signoff run signoff/yambol_rx.toml --release -j 8`` on the same checkout and database, with its own output folder, took 20 minutes (DRC 1,220 s)::

    SIGNOFF PASS yambol_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``release: true``, and the ``record`` check found the run's 19 main figures within 2% of ``runs/signoff.csv`` as written by the run before.

Noticed and left
----------------

Ten ``sg13g2_buf_1`` cells drive nothing in the final database (``place13007`` and nine others). Placement's repair put each in front of two to eight macro-pin antenna diodes (``4_place.odb``), and the rule that takes pin diodes off short nets on the global routes then removed every load. Sign-off's structure check passes with them. Removing a buffer left without loads at that step is the fix, but it changes the global routes and needs a new run from there, which was not started after this sign-off.
