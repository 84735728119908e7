Release 2.2 run: core ring spacing
==================================

Release 2.2 is release 2.1's chip with the two rails of the core ring 5 um apart instead of 2 um. RTL, constraints, pinout, pad ring, outline, macros, clocks, modes, targets and every other flow setting are release 2.1's, and ``EQ_TAPS`` stays 12.

The recorded run is ``make signoff`` on commit c46a580 in a clean clone with an empty build folder, on the flow that the same clone built from that commit. Sign-off, the own checks and the power reports read that database, and ``signoff run signoff/yambol_rx.toml --record`` and ``--release`` then ran on it, each with its own output folder. We call it the release 2.2 run below.

Change
------

The core ring has a VDD and a VSS rail of 10 um each on TopMetal1 (east and west sides) and TopMetal2 (north and south sides). The kit's rule TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um where the parallel run is longer than 50 um. ``flow/settings.tcl`` now sets ``ring_spacing`` to 5.0 um for both layers, so the outer rail stands 3 um further out, 26 to 29 um from the core edge on every side, and the TopMetal1 straps and the Metal1 rails reach it 3 um further. The core, the rows, the placement and the clock tree are release 2.1's. The detailed routes and the antenna diodes differ a little, since the router saw the new supply shapes.

Check added
-----------

Sign-off's ``drc`` check does not report TM2.bR, and the kit's deck, run with its recommended rules on, found no marker between the ring's rails in release 2.1's GDS: it separates TopMetal2 from its own wide part with a shielded check, in which each wide line's copy hides the line beside it. ``scripts/tm2_spacing.drc`` separates drawn TopMetal2 from its wide part transparently, with the kit's rule values read at run time, and ``make tm2-check`` runs it on the final GDS in ``make signoff``. ``make tm2-check-cases``, in CI too, builds two rails of 10 um over 200 um and needs a TM2.bR failure at 2 um and a pass at 5 um.

==========================================================  =================================================================================================
input                                                       ``scripts/tm2_spacing.drc``
==========================================================  =================================================================================================
release 2.1's GDS before fill (commit ca37a9b, built here)  2 markers: ``space under 5.0 um over 2775.09 um at (1731.84, 347.88)`` and ``(1731.84, 1111.20)``
release 2.2's GDS before fill                               0 markers
release 2.2's final GDS, in ``make signoff``                ``PASS TM2.bR: 0 markers``
two rails 2 um apart (``tests/cases/tm2_ring_spacing.py``)  1 marker at (100.00, 11.00), the check fails
the same rails 5 um apart                                   0 markers
==========================================================  =================================================================================================

The kit's deck (``run_drc.py --table topmetal2``, recommended rules on) ran TM2.a, TM2.b and TM2.bR on release 2.1's GDS before fill in 35 s and reported 0 markers.

Results
-------

The run
~~~~~~~

The flow took 47 minutes from the clone on eight threads (four for the tree), beside a build of commit ca37a9b in the working checkout: 3 minutes to placement, 4 for the tree, 11 for the global routes, 9 for detailed routing, 3 for the antenna round, 4 for the ECO rounds and 13 for the GDS and its fill. ``make signoff`` then took 43 minutes, sign-off on six threads (DRC 2,354 s of it) beside the own checks. Its last lines::

    figures: ... synth_cells=45615 die_area_um2=5.0543e+06 core_area_um2=2.0078e+06 cell_area_um2=6.8176e+05
      wire_length_um=2.1114e+06 power_mw=66.949 period_ns=7.142 setup_slack_ns=0.18327 hold_slack_ns=0.032126 ...
    SIGNOFF PASS yambol_rx: 31 passed; not applicable: frozen, rebuilt, levels

and ``make signoff`` ended with ``sign-off exit 0, own checks exit 0``. The ``record`` check held all 19 figures within 2% of release 2.1's ``runs/signoff.csv``. On the same database, ``signoff run signoff/yambol_rx.toml --release`` with its own output folder then passed (31 checks, ``record`` 19 of 19 against release 2.1's file) in 14 minutes, and ``signoff run signoff/yambol_rx.toml --record`` with its own output folder passed its 30 checks in 40 minutes and wrote the figures of this run to ``runs/signoff.csv``. ``make handoff`` wrote the views from the same database in about 3 minutes. ``make signoff`` on commit 40b006e, whose message begins "Release 2.2" and which changes only the documents, the TopMetal2 check's input generator and ``runs/signoff.csv``, then ran in the same clone, took every stage of the flow from its build by content, and ended SIGNOFF PASS (31 checks, ``record`` 19 of 19 against the figures just recorded) with ``sign-off exit 0, own checks exit 0``. A dry run of ``.ci/run`` in a clean clone of commit 40b006e, with an empty home folder, passed in 10 minutes 30 seconds on four cores beside that run, the TopMetal2 check's inputs among it.

Slack through the flow, in ns, from the flow's own timing at the slow (setup) and fast (hold) corner:

=================================================  =======  =======
stage                                              setup    hold
=================================================  =======  =======
after the tree and its repair (placement RC)       +0.088   +0.048
global routes, after repair                        -0.362   +0.042
detailed routes, extracted                         +0.189   -0.022
first ECO round (7 cells)                          +0.189   +0.034
second ECO round, nothing to repair                +0.183   +0.032
sign-off, worst over five modes                    +0.183   +0.032
=================================================  =======  =======

Up to the global routes the figures equal release 2.1's, as do the global routes' demand on each layer.

Report lines
~~~~~~~~~~~~

Global routes, after the repair (``6_groute.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          267520         63348           23.68%             0 /  0 /  0
    Metal3          643536        144693           22.48%             0 /  0 /  0
    Metal4          649391         24654            3.80%             0 /  0 /  0
    Metal5          921056         54042            5.87%             0 /  0 /  0

Sign-off's worst setup path is release 2.1's, from the LMS accumulator ``g_tap[8].accumulator[10]`` to the equalizer's ``g_pair[4].g_used.high_sum[16]`` at the slow corner, now +0.183 ns (``timing/func/slow_1p08V_125C/setup.rpt``). The worst hold path is from ``u_register_file.target_taps[34]`` to ``target_taps[17]`` at the fast corner, +0.032 ns (release 2.1: ``bank_address[4]`` to ``u_survivor_ram0``, +0.030 ns).

Static drop (sign-off's ``ir/VDD.log`` and ``ir/VSS.log``)::

    VDD  Worstcase IR drop: 1.34e-02 V   Percentage drop  : 1.11 %
    VSS  Worstcase IR drop: 1.20e-02 V   Percentage drop  : 1.00 %

Before and after
~~~~~~~~~~~~~~~~

Sign-off's figures, in ns where no unit is given, worst over the five modes, and the own checks and power reports of ``make signoff``:

==========================================  ========================  ========================
figure                                      release 2.1               release 2.2
==========================================  ========================  ========================
setup, slow / typical / fast                +0.109 / +1.336 / +1.745  +0.183 / +1.335 / +1.744
hold, slow / typical / fast                 +0.083 / +0.059 / +0.030  +0.057 / +0.044 / +0.032
retrain window power (core, clock)          66.95 mW (44.59, 12.81)   66.95 mW (44.59, 12.81)
listening stretch power (core, clock)       46.84 mW (38.10, 12.68)   46.83 mW (38.10, 12.67)
clock pin slew, typical corner              119.2 ps                  119.1 ps
IR drop VDD / VSS                           1.11% / 1.00%             1.11% / 1.00%
utilization (own check)                     49.42%                    49.42%
hold buffers, of cell area                  0.95%                     0.96%
placed cells                                44,181                    44,187
cell area                                   681,717 um2               681,763 um2
wire                                        2.111 m                   2.111 m
synthesized cells                           45,615                    45,615
antenna diodes                              618                       623
macro inputs breaking the diode rule        0                         0
scan chains                                 599 to 600                599 to 600
TM2.bR markers (own check)                  2                         0
DRC with density, LVS                       pass                      pass
stuck-at test coverage, scanned logic       98.595%                   98.593%
stuck-at test coverage, whole chip          97.447%                   97.446%
patterns, tester time                       2,460, 59.4 ms            2,460, 59.4 ms
==========================================  ========================  ========================

The release 2.1 column is that release's run record, except the TM2.bR markers, which the check found on a build of commit ca37a9b here. Sign-off's figures moved only with the detailed routes. The pattern file is byte for byte release 2.1's (sha256 fffe1797c57a), since the scan netlist and the chains did not change. The fault list has 4 faults more, those of one hold delay cell more (399 against 398), and ``make atpg-sim`` on the final netlist found 0 mismatches in 19,882 vectors at the pads and in 11,364,164 bits of the 2,460 patterns loaded directly, with 200 of 200 DT faults detected, 20 of 20 UD faults without a mismatch, and the flipped bit caught.

Left open
~~~~~~~~~

- The check covers TM2.bR alone. The kit deck's other recommended rules were run once by hand on release 2.2's GDS before fill (tables ``pad``, ``mim`` and ``npnsubstratetie``): 728 Pad.fR markers on Metal2 to TopMetal2, all in the pad ring, which sign-off notes as the kit's bond pad against its I/O cell and does not count, and none of npn13G2.bR, MIM.gR or the other Pad rules. Release 2.1's GDS, run on the pad table alone, gave the same Pad.fR counts.
- Hold at the fast corner (+0.032 ns) is still the thinnest margin of the chip.
- The open items of the release 2.1 run stand as they were, since the RTL, the netlist before routing and the flow settings other than the ring spacing are the same.
