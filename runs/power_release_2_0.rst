Release 2.0 run: clock network power
====================================

Release 2.0 is release 1.4's chip built again from its RTL, with release 1.2's MBIST start change folded into the RTL, the macro pin diodes kept on their pins by the flow, and a clock tree built for power. Function, pinout, pad ring, outline, macros, clocks, modes and targets are release 1.4's, and ``EQ_TAPS`` stays 12.

The recorded run is ``make signoff`` in a clean clone with an empty build folder. Its flow was built on commit cbb47ad, and ``make signoff`` then ran on commit b614d68, whose message begins "Release 2.0" and which changes only the scan tables of the test notes and a sentence of the floorplan notes, so every stage of the flow was taken from the build by the content of its inputs. Sign-off, the own checks, the power reports and ``signoff run signoff/yambol_rx.toml --release`` read the same database. We call it the release 2.0 run below.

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
eight SRAM wrappers    6.96       2.65           2.07        0.16
the rest               4.59       2.75           1.57        0.27
=====================  =========  =============  ==========  =============

The wrappers' figure includes the macros' own 2.09 mW, and the rest holds the ADC FIFO, frame buffer, output stage, SPI, deframer, capture, MBIST controller, clock and reset, demapper and TAP. The unit rows of this table and the listening figures by unit below come from a rebuild of release 1.4 (commit 2f5c304, ``make eco2-gds`` in a clean clone, then ``--only power`` on its database in both windows), which gave sign-off's 79.97 mW and 58.47 mW again.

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

========  ======  ====================  =========
clock     corner  latency (ns)          skew (ns)
                  min / mean / max
========  ======  ====================  =========
core_clk  slow    2.12 / 2.70 / 3.09    0.97
core_clk  fast    0.88 / 1.16 / 1.33    0.45
adc_clk   slow    1.48 / 1.58 / 1.65    0.17
tck       slow    0.93 / 1.22 / 1.43    0.51
========  ======  ====================  =========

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
- The review of L found that a gate (``sg13g2_slgcp_1``, of drive 1) cannot drive eight registers spread by location within the slew limit: 2,598 clock pins read over 150 ps at the typical corner, up to 591 ps (review item C1). The flow had not seen this, because the Liberty limits on clock pins lie far above 150 ps. Tighter groups (M, N, P) put so many gate clock pins on the register tree that it grew by 300 to 600 buffers. A buffer among the sinks of each gate that is over the limit (Q) cost 1.3 mW, and most of it runs at the enable's duty. Run after the macro clocks climb the tree (S) and with 0.18 ns at the slow corner for margin, the step left the worst clock pin at 142 ps on the placement's parasitics, with 380 of the 423 gates given a ``sg13g2_buf_4``. In the routed release 2.0 run, 392 gates drive a buffer and sign-off read 113.2 ps at worst.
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

Results
-------

The run
~~~~~~~

The flow took 48 minutes from the clone on eight threads (four for the tree): 3 minutes to placement, 5 for the tree, 6 for the global routes, 10 for detailed routing, 9 for the antenna round and the ECO rounds, and 14 for the GDS and its fill. Sign-off took 53 minutes on six threads, DRC 3,173 s of it, beside the own checks. Its last lines::

    figures: ... synth_cells=45715 die_area_um2=5.0543e+06 core_area_um2=2.0078e+06 cell_area_um2=6.7837e+05
      wire_length_um=2.0921e+06 power_mw=66.741 period_ns=7.142 setup_slack_ns=0.1073 hold_slack_ns=0.033791 ...
    SIGNOFF PASS yambol_rx: 30 passed; not applicable: frozen, rebuilt, levels, record

and ``make signoff`` ended with ``sign-off exit 0, own checks exit 0``. ``signoff run signoff/yambol_rx.toml --release`` then ran on the same database and passed (31 checks, its ``record`` check matching all 19 figures of ``runs/signoff.csv``) in 16 minutes. A dry run of ``.ci/run`` in a clean clone of the documents' commit (ffa0704), with an empty home folder, passed in 7 minutes 8 seconds.

Slack through the flow, in ns, from the flow's own timing at the slow (setup) and fast (hold) corner:

=================================================  =======  =======
stage                                              setup    hold
=================================================  =======  =======
after the tree and its repair (placement RC)       +0.179   +0.007
global routes, after repair                        -0.147   +0.042
detailed routes, extracted                         -0.224   -0.000
first ECO round (7 cells, 12 nets routed again)    +0.113   +0.034
second ECO round, nothing to repair                +0.107   +0.034
sign-off, worst over five modes                    +0.107   +0.034
=================================================  =======  =======

The repair on the global routes again strung rebuffer cells in runs, 100 of them, which the flow took out before sizing again. The ECO round also put one pin diode back on its pin. ``make timing-compare`` found the flow and sign-off 0.000 ns apart at the 20 worst setup and hold endpoints. The worst setup endpoint is ``u_register_file`` ``read_data[3]`` (+0.107 ns), and the worst hold is ``u_survivor_memory`` ``bank_address[6]`` to ``u_survivor_ram1`` ``A_ADDR[0]`` at the fast corner (+0.034 ns, 0.8 ps over release 1.4's +0.033 ns).

Report lines
~~~~~~~~~~~~

Global routes, after the repair (``6_groute.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          267582         62074           23.20%             0 /  0 /  0
    Metal3          643518        144570           22.47%             0 /  0 /  0
    Metal4          649580         25298            3.89%             0 /  0 /  0
    Metal5          920796         52123            5.66%             0 /  0 /  0
    Total          2481476        284065           11.45%             0 /  0 /  0

Sign-off's worst setup path, func mode, slow corner (abridged). The register file's read mux is reached from the SPI address through two placement buffers of 0.63 and 0.68 ns on long nets, and launch and capture sit behind two different gates and their ``sg13g2_buf_4``::

    Startpoint: u_core.u_spi_slave.address[0]$_DFF_PN0_
    Endpoint: u_core.u_register_file.read_data[3]$_DFF_PN0_
         4   39.9040    0.0856    0.2162    2.2945 ^ clkbuf_leaf_84_core_clk_core/X (sg13g2_buf_4)
         1   14.3242    0.1073    0.2193    2.5138 ^ _81099_/GCLK (sg13g2_slgcp_1)
         8   50.2099    0.1011    0.2343    2.7482 ^ clock_slew_buffer_360/X (sg13g2_buf_4)
         5  135.2921    0.6959    0.6777    5.3647 v place10549/X (sg13g2_buf_1)
         5   85.9439    0.4486    0.6311    5.9959 v place10548/X (sg13g2_buf_1)
         1   51.2766    1.0094    1.1348    7.9535 v _75784_/Y (sg13g2_nand4_1)
                                            8.9369   data arrival time
                                            9.0442   data required time
                                            0.1073   slack (MET)

Static drop (sign-off's ``ir/VDD.log`` and ``ir/VSS.log``)::

    VDD  Worstcase IR drop: 1.32e-02 V   Percentage drop  : 1.10 %
    VSS  Worstcase IR drop: 1.23e-02 V   Percentage drop  : 1.02 %

Power
~~~~~

Sign-off's power at the typical corner, from ``make power-reports`` (``scripts/power_breakdown.py``, which adds up to sign-off's figures exactly):

==================  ===========  ===========  ===========  ===========
kind (mW)           retrain 1.4  retrain 2.0  listen 1.4   listen 2.0
==================  ===========  ===========  ===========  ===========
clock network       25.48        12.87        24.22        12.73
sequential          21.97        21.84        19.29        19.14
combinational       8.06         7.58         4.44         4.31
SRAM macros         2.09         2.09         1.78         1.78
pads                22.37        22.36        8.75         8.74
total               79.97        66.74        58.47        46.70
core                57.60        44.38        49.72        37.96
==================  ===========  ===========  ===========  ===========

The core draws 44.38 mW in the retrain window, 23.0% below release 1.4 and 4.6 mW under the 49.0 mW target, so the ``power_mw`` goal of 71.4 mW is met with 66.74 mW. In the listening stretch the core draws 37.96 mW, 23.7% below. The clock network gave 12.61 mW of the 13.22 mW saved in the retrain window. Combinational power fell by 0.48 mW, since the repairs placed fewer and smaller buffers on the data paths, and sequential power by 0.13 mW.

By unit (mW, total and clock network):

=====================  ===============  ===============  ===============  ===============
unit                   retrain 1.4      retrain 2.0      listen 1.4       listen 2.0
=====================  ===============  ===============  ===============  ===============
equalizer              19.36 / 7.41     15.08 / 3.54     14.52 / 6.46     11.20 / 3.33
branch metrics         7.92 / 3.09      6.33 / 1.50      7.15 / 3.09      5.55 / 1.50
burst detector         6.10 / 2.61      5.24 / 1.74      5.59 / 2.60      4.74 / 1.74
add-compare-select     4.45 / 2.02      3.09 / 0.74      3.87 / 1.99      2.64 / 0.79
sample buffer          3.65 / 1.91      2.65 / 0.98      3.26 / 1.80      2.38 / 0.96
survivor memory        2.54 / 1.55      1.55 / 0.57      2.57 / 1.54      1.65 / 0.61
register file          2.02 / 1.49      1.51 / 0.99      1.69 / 1.28      1.39 / 0.97
eight SRAM wrappers    6.96 / 2.65      5.44 / 1.18      6.58 / 2.63      5.10 / 1.19
the rest               4.59 / 2.75      3.48 / 1.63      4.50 / 2.84      3.31 / 1.64
=====================  ===============  ===============  ===============  ===============

The registers behind a gate and those without one are the same as in release 1.4, with the same toggle rates (0.080 and 0.149 Q changes per cycle in the retrain window). Their internal power moved by less than 0.1 mW in each group.

What each change saved
~~~~~~~~~~~~~~~~~~~~~~

On the estimate of the changes section, the buffer sizes took the clock network from 26.2 to 15.5 mW, the gates without trees and the gate copies to 12.1 mW, and the slew step added 1.8 mW, for 13.9 mW in all. Sign-off read 12.87 mW on the routed database, against 25.48 mW for release 1.4, so the estimate's saving of 12.3 mW held (12.6 mW). By part of the final tree in the retrain window, from the project's clock report: the ``sg13g2_buf_4`` leaves and gate buffers draw 6.58 mW, the ``sg13g2_buf_8`` trunk 4.36 mW, the eight ``sg13g2_buf_16`` 0.26 mW and the 423 gates 1.68 mW, against 24.99 mW for release 1.4's 1,455 ``sg13g2_buf_16`` and 0.49 mW for its 137 gates.

Clock tree
~~~~~~~~~~

From ``scripts/clock_tree.tcl`` on each release's final database with sign-off's extraction. Release 1.4's figures are from the rebuild named above. The review found that the script counted the source latency of ``out_clk`` twice (review item C3). The figures here come from the script as fixed, run again on the same inputs, and ``make power-reports`` at the documents' commit wrote the same report.

=========================================  =============  =============
figure                                     release 1.4    release 2.0
=========================================  =============  =============
clock buffers                              1,455          980
``sg13g2_buf_16`` / ``_8`` / ``_4``        1,455 / 0 / 0  8 / 229 / 743
clock gates                                137            423
``core_clk`` buffers, levels               1,350, 16      907, 14
``adc_clk``, ``tck``, ``out_clk`` buffers  74, 26, 5      46, 14, 13
``core_clk`` wire                          164,283 um     149,020 um
``core_clk`` sinks gated / ungated         2,887 / 1,752  2,887 / 1,753
``core_clk`` network power                 24.67 mW       12.33 mW
``core_clk`` network energy per cycle      176.2 pJ       88.1 pJ
=========================================  =============  =============

Insertion delay by the project's script (late arrival of the rising edge, macro pins included) and sign-off's mean arrival (``clock_arrival``), in ns:

========  ======  ==================================  ==================================  ==========================
clock     corner  release 1.4 min / mean / max, skew  release 2.0 min / mean / max, skew  sign-off mean, release 2.0
========  ======  ==================================  ==================================  ==========================
core_clk  slow    2.120 / 2.695 / 3.087, 0.966        2.055 / 2.776 / 3.364, 1.309        2.620
core_clk  fast    0.884 / 1.157 / 1.332, 0.449        0.831 / 1.125 / 1.309, 0.478        1.063
adc_clk   slow    1.475 / 1.580 / 1.647, 0.172        1.371 / 1.519 / 1.724, 0.353        1.429
out_clk   slow    3.520 / 3.532 / 3.542, 0.022        3.494 / 3.586 / 3.722, 0.228        3.384
tck       slow    0.927 / 1.218 / 1.432, 0.505        0.991 / 1.141 / 1.331, 0.340        1.060
========  ======  ==================================  ==================================  ==========================

The skew of ``core_clk`` grew from 0.97 to 1.31 ns at the slow corner, because the registers behind a gate are clocked a gate delay and often a buffer delay after their ungated neighbours, and the latest registers (``u_mbist_controller`` ``bist_enable``) sit behind a gate that drives a distant buffer (review item C5). Sign-off's clock pin slew is 113.2 ps at worst at the typical corner, against 150 ps.

Other figures
~~~~~~~~~~~~~

Slack is sign-off's, in ns, worst over the five modes:

==========================================  ========================  ========================
figure                                      release 1.4               release 2.0
==========================================  ========================  ========================
setup, slow / typical / fast                +0.030 / +1.269 / +1.704  +0.107 / +1.328 / +1.732
hold, slow / typical / fast                 +0.126 / +0.070 / +0.033  +0.141 / +0.085 / +0.034
IR drop VDD / VSS                           1.438% / 1.307%           1.102% / 1.02%
utilization (own check)                     51.76%                    49.25%
hold buffers, of cell area                  1.58%                     1.13%
placed cells                                44,852                    43,556
cell area                                   728,841 um2               678,366 um2
antenna diodes                              437 and more by the ECO   581
macro inputs breaking the diode rule        0 (after the ECO)         0 (no ECO)
cells without a load                        0                         0
scan chains                                 599 to 600                599 to 600
DRC with density, LVS                       pass                      pass
stuck-at test coverage, scanned logic       98.889%                   98.612%
stuck-at test coverage, whole chip          97.818%                   97.541%
patterns, tester time                       2,459, 59.4 ms            2,459, 59.4 ms
==========================================  ========================  ========================

The drop is lower because the core draws less. The utilization fell by 2.5 points, mostly from the smaller clock buffers.

Test coverage of the scanned logic fell by 0.28 points. The generator classes faults that only shift can see as ND, and those rose from 1,112 to 1,794 in the scanned logic. They sit mostly on the clock pins and test enables of the 423 gates, the scan enables of the registers and the buffers between a gate and its registers, of which release 2.0 has more. ``make atpg-sim`` on the final netlist: 0 mismatches in 19,882 vectors at the pads and in 11,357,814 bits of the 2,459 patterns loaded directly, 200 of 200 DT faults detected, 20 of 20 UD faults without a mismatch, and the flipped bit caught. The pattern file is new (sha256 7db3269f5f6d).

Left open
~~~~~~~~~

- Review item C5: three gates that were not copied drive a distant upsized buffer, at up to 302 ps at the typical corner on nets that sign-off does not judge. Fixing it changes the tree and needs a new routed run, so release 2.0 ships without it.
- Hold at the fast corner (+0.034 ns) is the thinnest margin of the chip and stands 0.8 ps over release 1.4's. The 42 hold endpoints under 0.1 ns between gated and ungated registers are listed in the review (C8).
- The registers without a gate that hold their value (2.1 mW at most in release 1.4's retrain window) were not gated, for the reasons under Causes and estimates. No other change was tried, since the first one already met the target.
- The listening stretch is 3.2 us long, the only one in the ``workload`` run.
- The repair on the global routes still strings rebuffer cells in runs before the flow takes them out.

