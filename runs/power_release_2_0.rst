Release 2.0 run: clock network power
====================================

Release 2.0 is release 1.4's chip built again from its RTL, with release 1.2's MBIST start change folded into the RTL, the macro pin diodes kept on their pins by the flow, and a clock tree built for power. Function, pinout, pad ring, outline, macros, clocks, modes and targets are release 1.4's, and ``EQ_TAPS`` stays 12.

@RUN@

Analysis of release 1.4
-----------------------

We read sign-off's ``power/instances.tsv`` of release 1.4 (commit 2f5c304, ``yambol_rx_eco2``), which gives each instance's power in the retrain window of the ``workload`` run (373,651 to 388,607 ns, typical corner), with ``scripts/power_breakdown.py`` and ``scripts/clock_tree.tcl``. The listening stretch is the one stretch of the ``workload`` run in which the chip waits with nothing to decode. The run pushes all 22 bursts back to back, so there is no gap between bursts, and the stretch runs from the fall of ``burst`` after the last catch-up (1,201,424 ns) to the bench stopping ``adc_clk`` (1,204,625 ns). The line carries noise only, the equalizer reads 100 of 140 cycles, ``out_valid`` is low and SPI is idle. It is 3.2 us long, shorter than we would like, and no longer stretch of that kind exists in the run. Its power comes from ``signoff run signoff/yambol_rx_listen.toml --only power``, run on release 1.4's database in a copy of its checkout.

Both breakdowns add up to sign-off's own figures exactly.

==================  ===============  ================
kind (mW)           retrain window   listening
==================  ===============  ================
clock network       25.48            24.22
sequential          21.97            19.29
combinational       8.06             4.44
SRAM macros         2.09             1.78
pads                22.37            8.75
total               79.97            58.47
core (total less    57.60            49.72
pads)
==================  ===============  ================

The clock network draws more than all the registers that it clocks. The pads' share falls in the listening stretch because no frame is being sent, while ``out_clk`` keeps toggling (8.65 mW in both).

By unit in the retrain window, the clock network's part is shared out by the registers that each buffer reaches:

=====================  =========  =============  ==========  =============
unit (mW)              total      clock network  sequential  combinational
=====================  =========  =============  ==========  =============
equalizer              19.36      7.41           7.19        4.77
branch metrics         7.92       3.09           3.61        1.22
burst detector         6.10       2.61           3.16        0.33
add-compare-select     4.45       2.02           1.50        0.93
sample buffer          3.65       1.91           1.46        0.28
survivor memory        2.54       1.55           0.92        0.06
register file          2.02       1.49           0.49        0.03
eight SRAM wrappers    7.78       2.65           2.08        0.16
the rest               4.09       2.75           1.56        0.27
=====================  =========  =============  ==========  =============

The wrappers' figure includes the macros' own 2.09 mW.

Clock tree of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

Every one of the 1,455 clock buffers is ``sg13g2_buf_16``. The ``core_clk`` tree is 16 levels deep and holds 1,350 of them:

==========================  =======  ==========  =================  =====================
``core_clk`` part           buffers  power (mW)  energy (pJ/cycle)  wire driven (um)
==========================  =======  ==========  =================  =====================
trunk, levels 1 to 7        33       1.10        7.9                8,421
ungated, levels 8 to 15     432      13.63       97.3               76,143 (with gated)
clock gates (125)           --       0.46        3.3                --
behind the gates, 8 to 16   885      9.49        67.8               (above)
whole tree, with the pad    1,350    24.67       176.2              164,283
==========================  =======  ==========  =================  =====================

The other trees are small: ``adc_clk`` 74 buffers (0.68 mW), ``tck`` 26 (0.04 mW) and ``out_clk`` 5 (0.09 mW). The ``core_clk`` nets carry 38.1 pF of pin capacitance, of which the sinks' clock pins are 13.8 pF and the buffers' inputs about 23 pF. Insertion delay and skew over all sinks, from the project's script on release 1.4's extraction:

========  ======  ===============  ========
clock     corner  latency (ns)     skew (ns)
                  min / mean / max
========  ======  ===============  ========
core_clk  slow    2.12 / 2.70 / 3.09  0.97
core_clk  fast    0.88 / 1.16 / 1.33  0.45
adc_clk   slow    1.48 / 1.58 / 1.65  0.17
tck       slow    0.93 / 1.22 / 1.43  0.51
========  ======  ===============  ========

Registers
~~~~~~~~~

=====================  ========  ==================  =====================  ==================
registers              count     Q changes per       clock edges per        internal power
                                 cycle (retrain /    cycle (retrain /       (retrain / listen,
                                 listen)             listen)                mW)
=====================  ========  ==================  =====================  ==================
behind a clock gate    3,050     0.080 / 0.044       0.363 / 0.317          8.56 / 6.90
without a gate         1,820     0.149 / 0.092       0.980 / 0.980          12.04 / 11.58
=====================  ========  ==================  =====================  ==================

The gated registers are clocked in 36% of the cycles of the retrain window and 32% of the listening stretch, but their gates stand at levels 7 to 10, halfway down the tree, and each gate drives a tree of its own of 1 to 59 buffers (885 in all). Most ungated registers load every cycle: the branch metrics (469 flops, 3.39 mW), the equalizer's pipeline and adder tree (658, 4.60 mW) and the add-compare-select metrics. Of the ungated flops, 362 in 153 groups never change in the retrain window (2.08 mW). The largest are the branch metric level tables (76 flops, 0.47 mW), the read registers of ``u_frame_ram1`` and of the survivor macros (96 flops, 0.58 mW) and the macros' BIST address registers (64 flops, 0.39 mW).

Causes and estimates
~~~~~~~~~~~~~~~~~~~~

- The tree builder sized every buffer for the largest load it might meet. A ``sg13g2_buf_16`` has 17 fF of input and draws about 11.7 uW inside at 140 MHz, and the leaves it drove carried eight clock pins (about 35 fF). ``sg13g2_buf_4`` leaves and a ``sg13g2_buf_8`` trunk would cut the buffers' internal power by about three quarters and their input capacitance from 23 pF to about 8 pF, some 14 mW in all.
- Each clock gate was given a tree of its own, which repeated the trunk's levels below the gate, even for 2 to 16 sinks. Those trees held 885 of the 1,350 buffers. Copying each gate down to its groups of eight registers would drive the registers from the gates directly, and should save most of those trees' remaining power after the first change, 2 to 4 mW.
- The trunk was buffered every 100 um across the 2,738 um core. Buffering every 200 um would save about 1 mW, at some risk to latency and skew.
- Registers without a gate that hold their value would need an enable in the RTL. At most 2.1 mW is at stake in the retrain window. We did not take it in this release, because the largest groups are poor candidates: the level tables have no reset, so an enable that loads them only when they differ would leave them unknown in four-state simulation, and the read registers sit on the 5.19 ns macro read path, where a comparator in front of their enable would cost setup time.

Changes
-------

Each change was judged after the clock tree on release 2.0's placement (``build/flow/4_scan.odb``, the same for every variant), with the flow's power estimate at the typical corner on the placement's parasitics and release 1.4's retrain-window activity, annotated by pin name. Variants A to F were read with OpenSTA's own activity through the gates, and the rest with ``flow/power_estimate.tcl`` (``make cts-power``), which sets each gate's output to the enable's duty. Both readings gave 12.1 mW for J. Release 1.4's own tree on its own placement reads 26.2 mW in the same estimate, against sign-off's 25.48 mW on the routed database. The clock-pin slew is the worst at the typical corner on the placement's parasitics, against sign-off's limit of 150 ps.

=====================================  =====  ========  ==============  ========  =======  =======  ==========
variant after the tree                 gates  buffers   clock network   slew      setup    hold     hold cells
                                                        estimate (mW)   (ps)      (ns)     (ns)     (% area)
=====================================  =====  ========  ==============  ========  =======  =======  ==========
release 1.4's tree (own placement)     137    1,460     26.2            --        -0.136   +0.026   1.31
A: buf_2 leaves, buf_8 tree,           137    1,448     17.5            --        -0.020   +0.029   1.86
buf_16 root
B: buf_4 leaves, buf_4 and buf_8       137    1,448     15.5            --        +0.005   +0.028   1.39
tree, buf_8 root
E: B, no tree behind gates of at       137    1,307     14.6            --        -0.008   +0.034   1.37
most 8 sinks
F: E, trunk buffered every 200 um      137    1,183     13.6            --        +0.266   +0.040   0.99
J: F, every gate copied to groups      423    541       12.1            --        -0.076   +0.014   1.03
of at most 8
L: J, trunk buffered every 100 um      423    571       12.4            591       +0.088   +0.012   0.64
M: L, groups of at most 6 in a 50 um   1,208  880       18.8            304       +0.061   +0.043   1.08
box, slew step
N: as M in a 100 um box                766    842       15.4            235       +0.246   +0.023   0.69
P: groups of at most 8 in a 200 um     476    985       14.4            304       +0.269   +0.023   0.66
box, slew step
Q: L with the slew step at 0.20 ns     423    944       13.7            290       +0.219   +0.018   0.65
S: Q with the step after the macro     423    959       13.8            155       +0.219   +0.007   0.78
clocks have climbed
chosen: S at 0.18 ns                   423    980       13.9            142       +0.179   +0.007   0.82
=====================================  =====  ========  ==============  ========  =======  =======  ==========

A variant of J with ``sg13g2_buf_2`` in the trunk started its setup repair at -1.87 ns and was stopped. Variants up to L have no slew figure, since we did not yet read the clock-pin slew then.

- Buffer sizes (A, B) took the estimate from 26.2 to 15.5 mW. ``sg13g2_buf_2`` leaves gave more power than ``sg13g2_buf_4`` ones in A, because A kept ``sg13g2_buf_16`` roots for every gated tree.
- Gates without trees (E) and gate copies (J) took it to 12.1 mW and halved the buffer count. The 90 gates with more than eight sinks received 286 copies, 423 gates in all, and the builder now gets five clock nets instead of 144.
- The trunk spacing moved the estimate by 0.3 mW, so we kept 100 um for its setup margin.
- The review of L found that a gate (``sg13g2_slgcp_1``, of drive 1) cannot drive eight registers spread by location within the slew limit: 2,598 clock pins read over 150 ps at the typical corner, up to 591 ps (review item C1). The flow had not seen this, because the Liberty limits on clock pins lie far above 150 ps. Tighter groups (M, N, P) put so many gate clock pins on the register tree that it grew by 300 to 600 buffers. A buffer among the sinks of each gate that is over the limit (Q) cost 1.3 mW, and most of it runs at the enable's duty. Run after the macro clocks climb the tree (S) and with 0.18 ns at the slow corner for margin, the step left the worst clock pin at 142 ps, with 380 of the 423 gates given a ``sg13g2_buf_4``.
- The estimate's sequential power stays near 24.5 mW in every variant, since no register gained or lost a gate.

The chosen tree's estimate at the typical corner::

    Sequential             2.30e-02   1.47e-03   3.36e-06   2.45e-02  34.4%
    Combinational          2.79e-03   5.66e-03   4.43e-06   8.46e-03  11.9%
    Clock                  6.68e-03   7.21e-03   6.00e-07   1.39e-02  19.5%
    Macro                  2.09e-03   0.00e+00   5.94e-07   2.09e-03   2.9%
    Pad                    2.69e-03   1.97e-02   3.04e-08   2.24e-02  31.4%
    Total                  3.73e-02   3.40e-02   9.02e-06   7.13e-02 100.0%

    sg13g2_buf_8           229    4.305
    sg13g2_buf_4           743    7.553
    sg13g2_buf_16            8    0.286
    sg13g2_slgcp_1         423    1.734

So the estimate put the core at 48.9 mW, against 49.0 mW allowed. On release 1.4 the same estimate read 1.8% above sign-off.

No RTL was changed for power, so no register changes its value in any cycle and no comparison of two RTLs was needed. The gate copies keep each register's enable, test enable and clock, and sign-off's equivalence of netlist and RTL covers them.

The tree builder warns once for each register behind a gate (CTS-0179, no path found), because it balances the register tree against the gates' clock pins and not against the registers behind them. Those registers are clocked one gate delay, and for most of them one buffer delay, after their ungated neighbours. The hold repair after the tree covers that.

Macro pin diodes
----------------

Release 1.4 met the floorplan's macro diode rule by an ECO on the routed database. The flow now does it at the cause: each pin diode records the pin it was placed for (a ``guards`` property), and after every repair, at placement, after the tree, on the global routes and in each ECO round, a diode that the repair left on another branch goes back onto its pin's net. It stays where it was placed, within 30 um of the pin, so no site or wire near the pins is needed for new diodes. Cells that then drive only diodes are taken out. On the first placement 236 diodes went back to their pins and 19 cells were taken out.

@RESULTS@
