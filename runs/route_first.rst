First routed chip: scan in the flow, detailed route, GDS
=======================================================

This run took the twelve-tap design from synthesis to a filled GDS with the seal ring, with the scan stage feeding the clock tree. It is the database of the first whole sign-off run (``runs/signoff_first.rst``). Several attempts failed on the way, and each is listed below with its fix. All stages ran on 8 threads, the clock tree and global route on 4.

Core height
-----------

The first global route (``runs/cts_first.rst``) measured 1,024,382 um2 of cells and macros, 53.5% of the 185-row core. We corrected the core once, to 194 rows (733.32 um), and the die is now 1459.08 um tall. The floorplan document gives the derivation.

Clock tree with the scan chains
-------------------------------

The tree stage now starts from the stitched database. The scan links are new nets, and the 4,718 scan-enable pins hung on one pad net, so ``repair_design`` runs first::

    [INFO RSZ-0035] Found 70 fanout violations.
    [INFO RSZ-0038] Inserted 914 buffers in 72 nets.

The flow times the functional clocks with ``scan_en`` left free, so that the links between neighbouring flops get hold repair (up to 0.48 ns of hold was missing on TAP and scan links before it). With both corners loaded, the divided and forwarded clocks take latency from both, and the first tree run repaired a -3.82 ns output hold that no single corner has, with 600 hold buffers. Those paths are now left out of the two-corner repair. The ``out_clk`` registers get their hold repair in a second session with the fast corner alone, which took their worst hold from -0.21 ns to +0.07 ns with 56 buffers.

In shift and capture the output clock divider drives the ``out_clk`` pad as a tester output, which missed the 10 ns strobe by 0.75 ns. The divider flop now climbs four levels up the tree and is an ``sg13g2_sdfrbpq_2``.

The first attempt of this stage also failed on ``STA-0341 incomplete command at end of file``, because the script was edited while it ran. OpenROAD reads its script as it goes.

Global route
------------

With the new core the global route overflowed 26 cells, all at the two open ends of the stack channels between facing macros, on the horizontal layers::

    Metal3          470150        118968           25.30%             1 /  0 /  8
    Metal5          805682         91213           11.32%             1 /  0 / 12

A region adjustment over the channels changed nothing, since it only lowers capacity. The layer reserves went from 0.5 to 0.3 on Metal3 and from 0.15 to 0.05 on Metal5, which cleared the overflow. Antenna repair after the global route then added 30 diodes and left no violating net.

Detailed route and antennas
---------------------------

The router refused the database at first (``DRT-0302 Unsupported multiple pins on bterm adc_clk``), because each port had a pin on its bond pad and a second one from the pad terminals. The bond pad's pin is kept. Detailed routing then took 5 iterations and 12 minutes::

    [INFO DRT-0199]   Number of violations = 12446.
    [INFO DRT-0199]   Number of violations = 2993.
    [INFO DRT-0199]   Number of violations = 2593.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 0.

Antenna repair after detailed routing failed at first with ``DPL-0036`` on 8 diodes, because the filler cells filled every row. The antenna stage now removes the fillers, repairs, puts them back and routes again. Five nets needed two rounds.

Routed ECO
----------

The ECO stage was to repair the last setup misses at the slow corner and hold at the fast one, one corner to a session, on extracted parasitics. ``repair_timing`` failed on the routed database in three ways, so setup is only reported there:

==============================================  =====================================================================
attempt                                         result
==============================================  =====================================================================
after ``global_route -start_incremental``       ``RSZ-0074 Failed to build tree from global routes for pin '_47231_/X'``
with a fresh ``global_route`` first             the same
placement estimates, sizing only                signal 11 in ``grt::GlobalRouter::getPinGridPositions``
==============================================  =====================================================================

The net of the first failure has three pins within 10 um. Hold is repaired in the ECO only where it misses, which it did not in this run.

Stream-out
----------

The first stream-out of an earlier database showed 290 NW.b markers between the survivor macros, which stood 0.32 um apart while their wells reach their edges. They now stand 2 um apart, and the whole flow was run again from the floorplan.

Figures
-------

The kept run, on 194 rows with the survivor macros 2 um apart. Slack is read with one corner loaded. After the tree and at global route it rests on placement and global-route estimates, and on the routed database on extraction with the flow's nominal rules. The sign-off run's own extraction (``runs/signoff_first.rst``) reads setup at -0.128 ns and hold at -0.040 ns on the same database.

============================================  ============  ============  ============
figure                                        clock tree    global route  routed
============================================  ============  ============  ============
setup WNS, slow, core_clk (ns)                +0.136        -0.350        +0.157
setup WNS, slow, output bus (ns)              --            --            +3.252
hold WNS, fast, core_clk (ns)                 +0.032        +0.012        +0.020
hold WNS, fast, out_clk registers (ns)        +0.083        +0.063        -0.028
cells and macros (um2)                        1,029,313     1,032,459     1,032,525
overflow                                      --            0             --
router violations                             --            --            0
antenna nets                                  --            0             0
============================================  ============  ============  ============

The tree stage inserted 910 buffers on the scan nets, 490 hold buffers in the two-corner session and 31 in the fast-corner session. The global route stage added 547 macro diodes and 30 repair diodes, and the antenna stage after detailed routing another 13 in two rounds, 590 diodes in all in the final database. Of the macro clocks, the two sample macros still arrive 0.03 and 0.04 ns after their read registers after four levels of climbing, which the stage allows at most. Their read paths meet setup in the sign-off run.

The own checks on the final database (``make -k flow-check scan-check scan-final gds-check layout-check layout-check-cases reset-x-check reset-x-cases``, 3 minutes 46 seconds) all pass::

    PASS utilization 51.43% (cells 722062 um2 with 590 antenna diodes, macros 310462 um2, core 2007771 um2)
    PASS hold_buffers 1.18% (521 cells, 8508 um2 of 722062 um2)
    PASS chain_spread 0.17% (581 to 582 flops)
    PASS skew/tap/slow 0.416 ns (21 registers on tck, insertion 1.070 min, 1.112 mean, 1.486 max ns)
    scan shift: 8 of 8 chains pass, 710 cycles
    PASS reset_x 11 checks over 400 core cycles after a reset of 100.0 ns on build/flow/6_final.v

Not done in this run: timing repair on the routed database, a new repair of slew and load after the antenna diodes, and a second look at the forwarded-clock flop in the test modes. Each is in ``signoff/pending``.
