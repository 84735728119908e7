Second routed chip: the first pass rebuilt from a clean checkout, and the flow's answers to its misses
=====================================================================================================

This record covers two runs of ``make signoff``, each in a fresh clone of the repository with an empty build folder, pinned to 8 cores, and the experiments between them on a kept build folder. All stages ran at their fixed thread counts (8, and 4 for the clock tree, global route and the one-corner sessions).

Clean rebuild of the first pass
-------------------------------

``make signoff`` on commit 6acd2b7 rebuilt the chip from synthesis to the filled GDS, ran ``signoff run signoff/yambol_rx.toml -j 8 --record`` and every own check in one command. It took 1 hour 47 minutes and ended with exit status 0::

    SIGNOFF OPEN yambol_rx (not signed off): 26 passed; open: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every figure came out as in the first whole sign-off run (``runs/signoff_first.rst``), which ran on a kept build folder: ``runs/signoff.csv`` was written again byte for byte, setup read -0.12781 ns on the same LMS product endpoint, and the own checks gave the same utilization (51.43%), hold-buffer share (1.18%), chain lengths and port-register skews. The flow repeats exactly at its fixed thread counts.

What the first pass's misses came from
--------------------------------------

=====================================  ==================================================================================
miss                                   cause found
=====================================  ==================================================================================
SRAM pin slew and load                 The macro antenna diodes land far from the pins they guard: of 547, 62 stood within
                                       10 um of a pin of their net and 173 beyond 100 um (median 70 to 135 um at the four
                                       stacked macros, 21 to 24 um at the survivor macros). The rows next to the pins in
                                       the stack channels were 81 to 94% full after the clock tree and its repairs, so
                                       legalization took the diodes around the macros, and their wires load the nets.
setup, LMS products                    Fanout trees of ``sg13g2_buf_1`` in series on the step-error nets, and the clock
                                       tree's lag of the gated registers behind the others (2.97 to 3.54 ns at the slow
                                       corner after the tree, the earliest ungated register at 2.05 ns).
flow against sign-off slack            The platform's via values (2 ohm a cut on Via1 to Via4) stay in the database and
                                       served the flow's extraction; the technology LEF, and sign-off, take 20 ohm.
``out_clk`` pad in shift and capture   The forwarded-clock register drives the pad, not the divider: 3.27 ns of clock
                                       latency, 0.66 ns from the register into 78 fF, 0.45 ns through a ``buf_1`` and
                                       4.61 ns through the pad into 10 pF, against the tester's strobe.
M2Fil.h                                The fill kept 1 um from every Metal2 shape. The project's own window measure on
                                       the filled GDS read 22.01, 23.57 and 23.97% in the three windows, as the deck did.
=====================================  ==================================================================================

Experiments
-----------

Each was judged after the clock tree or at global route, on the kept build folder. Setup is at the slow corner and hold at the fast one, both loaded in one session, with placement estimates after the tree and global-route estimates at global route.

============================================  ==========================================================================
change                                        result
============================================  ==========================================================================
partial blockage of 50% over the two stack    the channels held 38 and 41% of their rows after placement (63 to 66%
channels in global placement                  without it), and the diodes came to 18 um (median) from their pins; but
                                              the tree on that placement spread the registers' clocks over 1.49 ns
                                              against 1.23 ns on the first pass's, the setup repair strung 593 rebuffer cells (288 of them
                                              in runs), and setup after the tree read -0.743 ns (-0.312 ns with the
                                              runs removed). Left out.
rebuffer runs removed after each setup        on the final placement 305 cells were removed and setup after the tree
repair (as at placement)                      went from +0.163 ns to -0.148 ns, the only misses on the 7 ns bound from
                                              ``adc_d[2]`` into the ``out_clk`` register; kept
macro clock gates up to six levels            every macro led its read registers after climbing (+0.002 to +0.127 ns,
                                              five levels at most); after the repairs ``u_survivor_ram3`` trails by
                                              0.012 ns
``-balance_levels`` in the tree builder       no change: every macro's clock lead came out as without it
forwarded-clock register up four levels       the 7 ns bound into it from ``adc_d[2]`` read -0.108 ns after the tree;
                                              three levels are used
repair on global routes, setup margin         on the first pass's tree: -0.526 to -0.368 ns in 4 minutes
-0.35 ns
repair on global routes before antenna        51 macro pins over their slew limit after it; with the antenna repair
repair, one slew pass                         first and a second slew pass, 31; that pass lengthened the MBIST data
                                              tree to the macros (20 buffers deep) and setup fell from -0.266 to
                                              -0.506 ns, so setup is repaired once more after it
MBIST data tree rebuilt                       ``remove_buffers`` on the routed nets stopped the global router
                                              (GRT-0703); before global routing ``repair_design`` rebuilt the tree
                                              with 34 buffers for 42, and the next repair on global routes stopped on
                                              EST-0104. Not pursued
Metal2 fill at 0.5 um and a 1 um pass         on the first pass's unfilled GDS the lowest Metal2 window rose from 22.0%
every 1.45 um                                 to 25.7% (25.0% with the spacing alone); a die target of 50% in place of
                                              45% gave the same 25.7%
============================================  ==========================================================================

The second routed run
---------------------

``make signoff`` on commit 2e2c589, in a fresh clone with an empty build folder on 8 cores, built the chip to the filled GDS in 63 minutes and ran the whole sign-off run in 52 minutes. Sign-off ended SIGNOFF FAIL, which stopped ``make`` before the own checks; they were not run on this database.

=====================================  ====================================  ====================================
figure                                 first pass (6acd2b7)                  second run (2e2c589)
=====================================  ====================================  ====================================
setup after the tree (estimates)       +0.152 ns                             -0.147 ns (the 7 ns bound into the
                                                                             ``out_clk`` register alone)
setup at global route, after repair    -0.513 ns (no repair there)           -0.262 ns, TNS -33.2 ns
flow's extraction, setup / hold        +0.157 / -0.028 ns (2 ohm vias)       -0.370 / +0.043 ns (20 ohm vias),
                                                                             one setup endpoint, ``A_MEN``
sign-off setup                         -0.128 ns, 9 endpoints                -1.046 ns, 15 endpoints
sign-off hold                          -0.040 ns (``out_sof``)               met (+0.034 ns)
test-mode ``out_clk`` pad              -0.200 ns                             met (+0.447 ns)
macro pins over slew / over load       174 / 21                              57 / 21 (worst 1.567 ns, 113.6 fF)
hold buffers, share of cell area       1.18%                                 1.38% (after the tree)
lowest Metal2 800 um window            22.01%                                25.5% (fill log), M2Fil.h passes
DRC                                    M2Fil.h                               M2Fil.a1 (65), M2Fil.a2 (5),
                                                                             M2Fil.b (129)
strict antenna deck on the GDS         not run                               0 markers (``make antenna-strict``)
=====================================  ====================================  ====================================

Detailed routing took 9 minutes 36 seconds to 0 violations; antenna repair after it took two rounds (11 nets, then 1). The 566 macro diodes stood a median 55.6 um from their pins, 406 of them beyond 30 um.

The new DRC failures are the Metal2 fill's own: the 1 um pass runs on a 1.45 um grid that does not line up with the 4.2 um grid of the larger squares, and near the 100.8 um tile edges its squares met the next tile's squares. The fill now keeps that pass 0.5 um inside each tile. That change has not been through DRC.

The setup miss is one macro pin: ``u_frame_ram0`` ``A_MEN``, driven by an ``sg13g2_inv_1`` 390 um away, arrives with 1.57 ns of slew, and the macro's setup time grows with it (1.55 ns in the flow's view). The global-route stage read 0.93 ns of slew on that pin after its last repair, which is a setup repair. The remaining 14 endpoints miss by up to 0.25 ns.

Not run or not judged
---------------------

- The own checks did not run on the second run's database, because ``make signoff`` stops when sign-off fails.
- No ECO ran on the routed database.
- The fill change after the run, and the tile-edge inset, were not run through DRC.
