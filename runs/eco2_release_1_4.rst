Release 1.4 run: ECO 2, macro input diodes
==========================================

``make signoff`` on commit 2f5c304 in a clean clone with an empty build folder, on eight threads. It rebuilt release 1.1's ``6_final.odb`` (sha256 0825a43173f4) and release 1.2's ECO database (ee36946cae75) byte for byte, built the second ECO on release 1.2's database and signed off all three, each as soon as its GDS was written::

    SIGNOFF PASS yambol_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS yambol_rx_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS yambol_rx_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed (``sign-off exit 0, ECO 1 sign-off exit 0, ECO 2 sign-off exit 0, own checks exit 0``): the release 1.1 checks, the release 1.2 checks on its database, the same checks on the second ECO's database with the diode count and its bad-input case, and, last, ``make atpg`` and ``make atpg-sim`` on the second ECO's final netlist. ``signoff run signoff/yambol_rx_eco2.toml --release`` on the second ECO's database, started as its sign-off ended and run beside the own checks, then passed in 13 minutes, its ``record`` check matching all 19 figures of ``runs/signoff.csv``::

    SIGNOFF PASS yambol_rx_eco2: 31 passed; not applicable: rebuilt, levels, faults

The run took 2 hours 52 minutes from the clone: release 1.1 to its routed database in 35 minutes and its GDS in 14, release 1.2's ECO in 13 and the second ECO in 10, then each GDS in 15. Release 1.1's sign-off took 47 minutes, release 1.2's 59 (DRC 3,513 s) and the second ECO's 49 (DRC 2,927 s), the three side by side on 4, 4 and 5 threads. The own checks took 36 minutes, of which ``make atpg`` 5 and ``make atpg-sim`` 23. ``make eco2-handoff`` then wrote the views of release 1.4 in 43 seconds, with 44 unannotated drivers in each session, the pad nets, as before.

Cause
-----

The floorplan notes (Macro antenna diodes) keep a diode beside every driven macro input on a net over 50 um, because the SRAM abstracts carry no antenna values and neither the router nor sign-off can see the gate area behind such a pin. The flow places those diodes before placement, in the rows below the pins. Placement's repair then splits the long macro nets by location, so many diodes end up on branches without a macro pin, and many pins on branches without a diode. Sign-off's antenna and DRC checks pass because they cannot see the macro gates, which is the case the rule exists for.

The new count, ``make diode-check``, judges each driven macro input by the rule as the floorplan notes now state it (a diode on the pin's own net, centre within 30 um of the pin). It gave the same result on release 1.1's and release 1.2's final databases::

    driven macro inputs 528, on nets over 50 um 404, without a diode on their net 249, nearest diode beyond 30 um 9, worst distance 254.6 um
    FAIL macro_input_diodes 258 limit 0

The 258 pins lie on 114 nets. The nine pins beyond 30 um share their net's only diode with another pin, up to 254.6 um away. Its bad-input case moves the only diode of a long net with one macro pin to the net of a scan output mux input, and the count must then fail on exactly that pin. On release 1.2's database that is the diode of ``u_frame_ram0`` ``A_DIN[5]`` (259 pins then fail), and on the second ECO's database in this run it is ``macro_eco2_diode_4`` of ``A_DIN[12]``::

    driven macro inputs 528, on nets over 50 um 403, without a diode on their net 1, nearest diode beyond 30 um 0, worst distance 29.5 um
    FAIL macro_input_diodes 1 limit 0

On this run's final database the count passes::

    driven macro inputs 528, on nets over 50 um 403, without a diode on their net 0, nearest diode beyond 30 um 0, worst distance 29.5 um
    PASS macro_input_diodes 0

One net fewer is over 50 um, because a shifted cell shortened it.

Fix
---

``eco/diodes.tcl`` reads release 1.2's final database and the extraction that release 1.2's timing step wrote, and applies the rule in ``scripts/diode_rule.tcl``, which the count shares. For each failing pin, in this order:

- 81 pin diodes on nets without a macro pin (of 101 such diodes) and 13 surplus pin diodes, whose own pins stay guarded without them, were moved onto the nets of pins within 30 um. This guarded 125 pins and changed only wiring.
- 80 new ``sg13g2_antennanp`` were placed in the free site nearest a pin, which guarded the other 133 pins, a new diode often serving several pins of one net. 72 went into sites that were already free.
- Where no free site lay within 30 um (eight diodes), the signal cells of a stretch of one row were packed towards its ends to join scattered free sites. This shifted 100 cells by 0.48 to 1.44 um within their rows: 77 logic, buffer and delay cells, 21 pin diodes and 2 antenna diodes. No register, latch, clock gate or clock tree cell moved.
- For the last pin, ``u_sample_ram1`` ``A_BIST_MEN``, no site could be opened within reach. It took the pin diode of ``A_BIST_ADDR[7]`` (``macro_pin_diode_340``), whose new diode needed the widest stretch, 40 cells over 74.9 um.
- No cell was left driving only diodes, so none was removed.

The ECO's report (``6_eco_patch_summary.rpt``)::

    unguarded_before 258
    mended_by_reconnection 125
    diodes_reconnected 95
    mended_by_new_diode 133
    handed_over 1
    new_diodes 80
    unguarded_after 0
    cells_shifted 100
    cells_removed 0
    nets_rerouted 334

The 334 nets that gained or lost a pin, or whose cells moved, were routed again incrementally with every other wire in place. The global router's model of the full rows beside the macro pins ended over capacity after the shifts. Without ``-allow_congestion`` a first trial stopped there after 18 minutes (GRT-0232), so the incremental route now allows congestion and leaves it to the detailed router, which ended with 0 violations. The antenna round ran inside an incremental route of its own for the same reason, since the detailed router refuses guides that the global router left congested (DRT-0352). It added 11 diodes on 8 nets.

``eco/diodes_final.tcl`` then timed the result on a new extraction, with nothing to repair::

    slow_max 0.030
    slow_min 0.126
    fast_max 1.704
    fast_min 0.033
    electrical_violations 0

The worst setup path is now ``u_sample_ram1`` ``A_DOUT[16]`` through ``read_buffer_96`` to ``read_data[16]`` (+0.030 ns, +0.078 ns before). The detailed router rerouted that 323 um net through the changed channel (0.208 pF against 0.200 pF), and the macro's clock arrives 11 ps later.

Targets
-------

The goals in ``signoff/yambol_rx_eco2.toml`` were set from the count before this run:

- ``cells_added`` at most 0. The ECO adds diodes only, which sign-off's figure does not count. A trial of the ECO on a copy read 0 with 91 diodes added.
- ``cells_removed`` at most 0. Every one of the 101 pin diodes on nets without a macro pin shares its net with a logic load, so moving one away leaves no cell driving only diodes.
- ``nets_rerouted`` at most 744: twice the 114 nets of the failing pins plus one old net for each of the 258 pins, for a moved diode. The factor allows for the nets of shifted cells and for neighbours that the router moves. The trial counted 437 against the script's 334.

``[frozen]`` keeps ports, pins, pin order, outline, clock tree, placement and logic, with the 77 shifted cells other than diodes excepted by name. Sign-off counts no diode in ``placement``, and it fails on an excepted name that matches no change, so the 23 shifted diodes are not listed. ``logic`` passed with the diodes moved and added.

Before and after
----------------

Slack is sign-off's, in ns, worst over the five modes. Release 1.2's figures are those of the release 1.3 run, which rebuilt its database byte for byte.

==========================================  ========================  ========================
figure                                      release 1.2               release 1.4
==========================================  ========================  ========================
macro inputs breaking the diode rule        258 (249 without diode)   0
worst distance, pin to its nearest diode    254.6 um                  29.5 um
pins mended by a moved / a new diode        --                        125 / 133
diodes moved / new / by antenna repair      --                        95 / 80 / 11
cells added / removed (sign-off)            101 / 10 (ECO 1)          0 / 0 (goals 0 / 0)
cells moved (sign-off)                      0                         77 (all excepted)
nets rerouted (sign-off)                    237 (ECO 1)               437 (goal 744)
setup, slow / typical / fast                +0.078 / +1.269 / +1.704  +0.030 / +1.269 / +1.704
hold, slow / typical / fast                 +0.135 / +0.071 / +0.036  +0.126 / +0.070 / +0.033
pins over slew or load                      0                         0
utilization                                 51.74%                    51.76%
hold buffers, of cell area                  1.59%                     1.58%
placed cells                                44,761                    44,852
power in the retrain window                 79.95 mW                  79.97 mW
IR drop VDD / VSS                           1.438% / 1.306%           1.438% / 1.307%
DRC with density, LVS                       pass                      pass
stuck-at test coverage, scanned logic       98.889%                   98.889%
stuck-at test coverage, whole chip          97.818%                   97.818%
patterns, pattern file sha256               2,459, d07e3fceaad1       2,459, d07e3fceaad1
==========================================  ========================  ========================

The pattern file is the same file as release 1.3's: the second ECO changed no logic cell, and the generator leaves the diodes out of its model. ``make atpg-sim`` on the second ECO's final netlist gave 0 mismatches in 19,882 vectors at the pads and in 11,359,044 bits of the 2,459 patterns loaded directly, 200 of 200 DT faults detected, 20 of 20 UD faults without a mismatch, and the flipped bit caught. The other own checks on the second ECO's database: the scan shift through all eight chains, the four-state reset, the floorplan check, the layout check (chains of 599 to 600 flops, 0 instances without a load), the port clocks at both corners, the flow against sign-off at the 20 worst setup and hold endpoints, and the scan and pin tables. In the second ECO's sign-off, coverage (99.0% of lines, 98.0% of branches) and mutants (27 of 30, 19 of 20 in control) are the patched RTL's, as in release 1.2, gatesim passed 24 of 24 on the patched synthesized netlist and the second ECO's final netlist, and equivalence of that netlist with the patched synthesized netlist passed.

Review
------

A reader with no part in the count or the ECO wrote a count of their own and checked every mended pin of a trial run on release 1.2's database (Yambol-RX design review, Release 1.4 macro input diodes). They found no fault against the rule. Four minor items are listed there. The report counters and the shared rule file changed after that trial, and this run's patch database is byte for byte the trial's (sha256 2cbc01667686).

Left open
---------

- Sign-off's ``cells_added`` counts no diode, so the goal on it bounds only other cells. The diodes are counted by the ECO's own report and by the layout check (437 antenna diodes in the final database).
- The global router ended the ECO's incremental routes congested in the full rows beside the macro pins (GRT-0115). The detailed router ended with 0 violations, and sign-off's routing, DRC and LVS passed.
- The row packing has no length limit (review item D1), and the ECO judges again only the pins that failed at its start (D3). The count on the final database covers both.
- The ECO script repeats the flow's dead-cell pass and antenna loop, as the first ECO does, because the frozen flow scripts stay as they are. Its rule now lives in ``scripts/diode_rule.tcl``, which the count shares.
- The diodes beside gates that a macro output drives are not counted by the new check.
- ``make handoff`` and ``make eco-handoff`` were not run again in this run. Their databases are byte for byte those of releases 1.1 and 1.2.
