Third routed run: sign-off's parasitics, pin diodes and routed ECO
=================================================================

This run took the flow of commits c0f8944 to 98d433c (the MBIST interface at each macro, sign-off's parasitics in the flow, macro input diodes fixed before placement, and ECO rounds on the routed database) through GDS in a clean clone, and then through every sign-off check but the RTL checks and DRC (``--only`` with its own output folder). The netlist of this run still had the wrappers' BIST input registers merged into one copy by synthesis, which ``(* keep *)`` has prevented since commit 736b90a, so its MBIST paths are not those of the final RTL.

Flow against sign-off
---------------------

The flow's ECO rounds and final reports now read the same parasitics as sign-off: one extraction with the kit's rules and the LEF's cut resistances, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one through the SPEF's C_UNIT, as sign-off writes them. On the second routed run's database the flow then read setup -1.046 ns at ``u_frame_ram0`` ``A_MEN``, the figure sign-off had given, against -0.370 ns on its nominal extraction before. ``make timing-compare`` on this run's database gave no difference at any of the 20 worst setup and 20 worst hold endpoints::

    setup, slow corner: 20 endpoints, largest difference 0.000 ns, 0 over 0.14 ns or missing
    hold, fast corner: 20 endpoints, largest difference 0.000 ns, 0 over 0.14 ns or missing

==============================================================  =========  =========
endpoint (setup, slow corner)                                   sign-off   flow
==============================================================  =========  =========
u_core.u_equalizer.g_pair[1].g_used.low_sum[5]$_DFF_P_/D        0.105      0.105
u_core.u_equalizer.g_pair[5].g_used.low_sum[16]$_DFF_P_/D       0.252      0.252
u_core.u_equalizer.u_lms_update.g_tap[8].product[19]$_DFF_P_/D  0.360      0.360
u_core.u_frame_ram1.read_data[22]$_DFF_PN0_/RESET_B             0.379      0.379
==============================================================  =========  =========

The margins of the repairs on the global routes come from the same comparison. On the second routed run's database the macro input pins' slew after extraction at maximum RC was 1.07 times the global-route estimate at the median and 1.68 times at the 90th percentile, so slew is repaired to 60% of each limit there. In this run setup read -0.477 ns on the global routes after a repair to zero slack, and +0.105 ns on the extracted routed database, so later runs repair on the global routes only below -0.25 ns.

Routed ECO
----------

OpenROAD's ``repair_design`` on the routed database with sign-off's parasitics loaded sees no wire on the nets that it builds (EST-0027). A round on the second routed run's database went from setup -1.046 ns and 79 pins over slew or load to a predicted +0.003 ns, and after routing the changes it read -0.975 ns and 95 pins over. The ECO stage therefore upsizes drivers on the extracted wires, which stay as routed, buffers only what no size mends, resizes for setup, repairs hold, legalizes only the changed cells and routes their nets again, one detailed route a round with the round's antenna diodes. A round is clean when setup, hold, slew, load and antennas all pass.

=====  =====================  ==========  ==========  ===================  ===============
round  database               setup (ns)  hold (ns)   pins over slew/load  changed cells
=====  =====================  ==========  ==========  ===================  ===============
1      routed                 +0.105      +0.005      9                    10
2      after round 1          +0.105      +0.035      4                    4
3      after round 2          +0.105      +0.035      4                    4
=====  =====================  ==========  ==========  ===================  ===============

The four pins left were ``A_DOUT`` of the sample macros: their read registers stood far from the pins, and the buffers placed beside the pins were legalized up to 186 um away, since the rows at the west stack channel's pins were full. Since commit dff66e3 a buffer fixed beside every ``A_DOUT`` pin before global placement drives the read register.

Sign-off
--------

==========================  =====================  =====================================================
check                       second routed run      this run
==========================  =====================  =====================================================
setup, slow corner          -1.046 ns (15)         +0.097 ns, every mode
hold, fast corner           +0.034 ns              +0.035 ns
slew                        57 pins over           0
load                        21 pins over           4 (sample macro ``A_DOUT``, worst 106.8 fF against 64)
LVS, equivalence, gatesim   pass                   pass (gatesim 24 of 24)
IR drop, VDD / VSS          1.40% / 1.34%          1.40% / 1.26% (limit 1.6%)
power, retrain window       78.37 mW               78.47 mW
utilization                 51.43%                 52.23% (limit 52%)
DRC                         199 markers            not run
==========================  =====================  =====================================================

Utilization went over 52%. One tie cell per tied pin took 17,300 um2 (2,384 tie-high cells, mostly on the reset pins of flops without a reset), and the repairs on the global routes added 7,200 um2. Later runs share a tie cell among the ties of a 40 um square, up to eight loads, and repair setup on the global routes only below -0.25 ns.

Tried and left out
------------------

Read registers placed and fixed beside their ``A_DOUT`` pins before global placement (commit e0098bb) took the rows at the pins. The run after the tree read setup -0.491 ns, and the first global route overflowed at the west stack channel's mouth (886, GRT-0116), so it was stopped there and the registers are left to the placer.
