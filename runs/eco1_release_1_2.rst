Release 1.2 run: ECO 1
======================

``make signoff`` on commit 4fdf7a6 in a clean clone with an empty build folder, on eight threads. It rebuilt release 1.1 to its GDS, byte for byte the release 1.1 run's ``6_final.odb`` (sha256 0825a43173f4), then signed release 1.1 off while the ECO was built on that database and signed off in turn. Sign-off passed on both configurations::

    SIGNOFF PASS yambol_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS yambol_rx_eco1: 31 passed; not applicable: rebuilt, levels, record

Every own check passed on both databases (``sign-off exit 0, ECO sign-off exit 0, own checks exit 0``). On the ECO database: the scan shift of the final netlist through all eight chains, the four-state reset on the final netlist (11 checks), the MBIST bench's fail injection on each macro and the TAP sequence against the test hand-over, both on the patched RTL, the floorplan check, the layout check (utilization 51.74%, hold buffers 1.59%, chains of 599 to 600 flops, 0 instances without a load), the port clocks at both corners, the flow against sign-off (0.000 ns apart at the 20 worst setup and hold endpoints), and the scan and pin tables. ``signoff run signoff/yambol_rx_eco1.toml --release`` on the ECO database then passed in 15 minutes::

    SIGNOFF PASS yambol_rx_eco1: 32 passed; not applicable: rebuilt, levels

Its ``record`` check compared 19 figures with ``runs/signoff.csv`` and passed. It noted that the kit's extra rules were not run, as for any release of over 10,000 cells.

The run took 2 hours 16 minutes from the clone: release 1.1 to its routed database in 36 minutes and its GDS in 15, sign-off's extraction alone 3, the ECO 11 (the patch stage 9) and its GDS 15, then release 1.1's sign-off (50 minutes) beside the ECO's (48, DRC 2,854 s), and the own checks 8.

Cause
-----

Review item M4: a good frame whose CRC check passes just before an MBIST start is seen was counted in FRAMES_GOOD and IRQ bit ``frame`` but never sent. The deframer counts the frame in the cycle of its check, the frame buffer queues it only after its last word is written, and ``sending`` is low in between, so a start seen then began the run and its soft reset cleared the frame. A start seen in the cycle before the check lost the frame too, because the soft reset then begins in the cycle of the check.

The test came first. The patched bench's ``mbist_traffic`` run ends with a sweep of the start over a frame end (Yambol-RX test hand-over, Traffic and buffered frames). On release 1.1's RTL it failed at 8 of its 38 points, the same 8 with four seeds::

    38 points, start seen in cycles -7 to 11 of irq, 30 frames counted, 22 sent, 8 counted and lost

======  ===============================  ==============================  ================
points  start seen, cycles from ``irq``  start seen, cycles from check   counted / sent
======  ===============================  ==============================  ================
0-7     -7 to -4                         -5 to -2                        0 / 0
8-15    -3 to 0                          -1 to +2                        1 / 0
16-37   +1 to +11                        +3 to +13                       1 / 1
======  ===============================  ==============================  ================

The failing points 8 to 15 had their TCK start edge from 42.19 to 17.21 ns before ``irq``. The CRC check ends two core edges before ``irq`` rises. Sign-off's ``faults`` check plants release 1.1's RTL in the patched copy, and the bench must fail ``mbist_traffic`` on it.

Fix
---

The MBIST controller's wait in WAIT_OUTPUT now reads ``frame_busy``: the deframer's new ``checking`` output (state CHECK, the eight CRC symbols) or the frame buffer's new ``output_busy`` (``frame_good``, ``write_closing`` or ``sending``). A start therefore never meets a check, and a frame whose CRC field has begun leaves whole. A first patch counted ``frame_good`` only outside soft reset for the cycle before the check, which changed the FRAMES_GOOD counter and its 32 registers. In a trial of the ECO on release 1.0's database its cone held 315 cells, whose copied ripple carry read -1.724 ns of setup (sizing the cone took it to -0.802 ns), so the wait on the CRC field replaced it. The counters are unchanged. A design review of the final patch by a reader who had no part in it, worked by reading and confirmed in a short testbench of its own, found no fault (Yambol-RX design review, Release 1.2 MBIST start wait).

The ECO
-------

``make eco`` applies ``eco/rtl.patch`` and ``eco/bench.patch`` to a copy of the sources and synthesizes the copy with the frozen synthesis script. ``eco/changed.tcl`` compares the frozen and patched RTL in Yosys (``equiv_make``, ``equiv_simple``). Of the 13 unproven points, 3 are registers and 10 are wires that carry them::

    changed register inputs: 3
      u_core.u_mbist_controller.soft_reset_hold$_DFFE_PN0P_/D
      u_core.u_mbist_controller.state[0]$_DFFE_PN0P_/D
      u_core.u_mbist_controller.state[1]$_DFFE_PN0P_/D
    cone cells: 100 (3 sg13g2_a21oi_1, 39 sg13g2_buf_1, 20 sg13g2_inv_1, 10 sg13g2_nand2_1, 1 sg13g2_nand2b_1,
      3 sg13g2_nand3_1, 1 sg13g2_nand4_1, 12 sg13g2_nor2_1, 1 sg13g2_nor2b_1, 1 sg13g2_nor3_1, 4 sg13g2_nor4_1,
      4 sg13g2_o21ai_1, 1 sg13g2_xor2_1)
    frozen cone cells: 85, of them left without a load: 11
    cone nets: 100, leaf nets joined: 25

A structural comparison of the two netlists was tried first and is not used: ABC maps the patched design differently throughout, so more than half of the registers' cones differed in shape although only three changed in function.

``eco/eco.tcl`` reads release 1.1's ``6_final.odb`` and sign-off's own extraction of it (``signoff run --only parasitics``), and reports the start. It copies the cones (cells ``eco1_*``), joins their inputs to the nets of the registers, pads and macros they start from, reconnects the three ``D`` pins, and removes the cells left without a load until none is left. The new cells are placed at the centre of their pins on nets of up to 16 pins, with every other cell locked, and one net that the cone took over the fanout limit gets a buffer for its new loads. Every net that gained or lost a pin is routed again incrementally, and one antenna round added 15 diodes on 2 nets. ``eco/timing.tcl`` times the patched database on a new extraction and may repair only the cone. It found nothing to repair::

    patched: setup 0.078 ns, hold 0.036 ns, 0 pins over slew or load
    paths through the cone: setup 0.824 ns, hold 0.381 ns
    cells removed: 10 (_80465_ _80466_ _80467_ _80469_ _80470_ _80471_ _80752_ _80753_ _80754_ _80755_)

The ten removed gates are listed under ``except`` in ``[frozen]``, with the reason.

Targets
-------

The ECO's goals were set from the cone before this run, in ``signoff/yambol_rx_eco1.toml``:

- ``cells_added`` at most 135: the 100 cone cells, one fanout buffer for each of the 25 nets the cone joins, and 10 for antenna diodes.
- ``cells_removed`` at most 22: twice the 11 frozen cone cells that feed nothing else, for the buffers and diodes that placement and routing added on their nets.
- ``nets_rerouted`` at most 306: twice the 153 nets that the patch touches (100 cone nets, 25 joined nets, 3 ``D`` nets and up to 25 fanout nets). The factor allows for neighbours that the router moves. A trial of the same ECO on release 1.0's database counted 225 against the script's 147.

Before and after
----------------

Slack is sign-off's, in ns, worst over the modes.

=====================================  =========================  =========================
figure                                 release 1.1                release 1.2
=====================================  =========================  =========================
cells added / removed                  --                         101 / 10 (goals 135 / 22)
nets rerouted                          --                         237 (goal 306)
setup, slow / typical / fast           +0.076 / +1.269 / +1.704   +0.078 / +1.269 / +1.704
hold, slow / typical / fast            +0.135 / +0.071 / +0.036   +0.135 / +0.071 / +0.036
pins over slew or load                 0                          0
utilization                            51.70%                     51.74%
IR drop VDD / VSS                      1.438% / 1.306%            1.438% / 1.306%
DRC with density, LVS                  pass                       pass (2,854 s)
run time                               36 min to routed, 15 GDS   11 min ECO, 15 GDS
=====================================  =========================  =========================

The other figures of the ECO run: 0 cells resized and 0 moved under ``[frozen]``, 15 antenna diodes added, 44,761 placed cells against 44,655, power 79.95 mW against 79.94 mW, coverage 99.0% of lines and 98.0% of branches on the patched RTL, mutants 27 of 30 and 19 of 20 in control, gatesim 24 of 24 on the patched synthesized and final netlists, and equivalence of the final netlist with the resynthesized patched RTL. Release 1.1's sign-off in the same run took 50 minutes and the ECO's 48. The ECO's figures above are its sign-off's, the cone's slack is the flow's on its own extraction.

Left open
---------

- A start during traffic waits for a frame in its CRC field and then for the output, up to the length of the frames queued. The documents bound the run's timing only with the output idle. The review's simulation of a stream of twelve frames saw a longest wait of 1,612 cycles.
- The macro inputs without a pin diode on their own net stay as in release 1.1 (``runs/route_release_1_1.rst``).
- The ECO scripts repeat the flow's corner setup, its slew-violation parser, its dead-cell pass and its antenna loop, because the frozen flow scripts stay as they are.
- ``make handoff`` was run on release 1.1's database in the release 1.1 run, and ``make eco-handoff`` on the ECO database after this run: 44 unannotated drivers in each session, the pad nets, and three timing models that differ per corner. The integration notes' figures are release 1.1's.
- A dry run of ``.ci/run`` on commit 8d555f7, in a clean clone with an empty HOME, passed in 7 minutes 51 seconds with the ECO's ``lock,design,bench`` included.
