Release 2.1 run: TAP update edge
================================

Release 2.1 is release 2.0's chip with one RTL change in the TAP controller, built again from its RTL. Function, pinout, pad ring, outline, macros, clocks, modes, targets and flow are release 2.0's, and ``EQ_TAPS`` stays 12.

The recorded run is ``make signoff`` in a clean clone with an empty build folder. Its flow was built on commit 1a2ada9, and ``make signoff`` then ran on commit 31fab0e, whose message begins "Release 2.1" and which changes only the scan tables of the test notes and ``runs/signoff.csv``, so every stage of the flow was taken from the build by the content of its inputs. Sign-off, the own checks, the power reports and ``signoff run signoff/yambol_rx.toml --release`` read the same database. We call it the release 2.1 run below.

Cause
-----

The TAP controller changed the parallel outputs of its registers, the instruction and MBIST_CTRL's mask and start toggle, on the rising edge of TCK that leaves Update-IR or Update-DR. IEEE 1149.1 changes them on the falling edge of TCK in the Update state, half a period earlier, and Yambol-RX interface (TAP) lists no deviation but the TDO edge. On release 2.0's RTL, ``done`` came 2,576 core periods after the falling edge of TCK in the Update-DR of MBIST_CTRL, against the 2,573 of Yambol-RX interface (MBIST procedure). A tester that stopped TCK low in Update-DR, or a ``trst_n`` between that falling edge and the next rising one, lost the start altogether, although the standard has updated the register by then.

Fix
---

- The instruction, the mask and the start toggle are registers of the falling edge of TCK. They load in Update-IR or Update-DR, and the instruction takes IDCODE in Test-Logic-Reset, on that edge. The shift stages, the state register and TDO stay on the rising edge. The mask and toggle keep their clear by ``rst_n``, and the instruction its clear by ``trst_n``.
- The paths between the two edges have half a TCK period. The ``tck`` clock now states its 50% duty cycle (``-waveform {0 25}``), and no exception covers them. In sign-off the worst of them, ``instruction[0]`` to ``tdo`` at the slow corner, has +20.123 ns of setup slack.
- ``flow/scan.tcl`` now accepts a falling-edge ``tck`` flop. Every ``tck`` flop stays off the chains as before, 68 of them, 13 on the falling edge.

The change needs no exception, so the sign-off counts of exceptions (31) and excepted endpoints (1,303) are release 2.0's.

Checks added
------------

- ``tb/tap_update_tb.sv``, a bench of the project's own written from the documents, starts MBIST with TCK running, with TCK stopped low after the falling edge in Update-DR, and with ``trst_n`` after that edge. ``make tap-update-cases`` builds it with the update registers moved back to the rising edge, which is release 2.0's behaviour:

  ================  ==================================  ==============================================
  run               release 2.1 RTL, ``done``           rising-edge update (release 2.0)
  ================  ==================================  ==============================================
  ``free_running``  2,573 core periods, pass            2,576 core periods, start late
  ``tck_stopped``   2,573 core periods, pass            start lost, no ``irq`` within 3,000 periods
  ``trst``          2,573 core periods, pass            start lost, as for ``tck_stopped``
  ================  ==================================  ==============================================

  The bench takes ``done`` one core edge before ``irq``, the least lag possible, since the documents give none, so 2,573 meets the bound with no margin. The RTL's ``done`` is one edge earlier still (``tb/README.rst``, TAP update edge).
- ``make signoff`` no longer records, so sign-off's ``record`` check holds every run to ``runs/signoff.csv``. The figures of this release were recorded by hand with ``signoff run signoff/yambol_rx.toml --record`` on a build in the working checkout with the flow inputs of commit 1a2ada9, whose database equals the release 2.1 run's (the DEF and netlist are byte for byte the same), and ``make signoff`` then read ``record`` passing against them.
- CI stitches the chains on the placed design and runs ``scripts/check_chains.tcl`` with its five bad cases (``make chain-check``, ``make chain-check-cases``). ``make layout-check`` runs the same script on the final database.

Results
-------

The run
~~~~~~~

The flow took 53 minutes from the clone on eight threads (four for the tree), beside a sign-off run in the working checkout: 4 minutes to placement, 5 for the tree, 11 for the global routes, 11 for detailed routing, 3 for the antenna round, 5 for the ECO rounds and 14 for the GDS and its fill. ``make signoff`` then took 48 minutes, sign-off on six threads (DRC 2,634 s of it) beside the own checks. Its last lines::

    figures: ... synth_cells=45615 die_area_um2=5.0543e+06 core_area_um2=2.0078e+06 cell_area_um2=6.8172e+05
      wire_length_um=2.111e+06 power_mw=66.951 period_ns=7.142 setup_slack_ns=0.10892 hold_slack_ns=0.029847 ...
    SIGNOFF PASS yambol_rx: 31 passed; not applicable: frozen, rebuilt, levels

and ``make signoff`` ended with ``sign-off exit 0, own checks exit 0``. The ``record`` check passed with all 19 figures within 2% of ``runs/signoff.csv``, which they equal, since that file was recorded on a build with the same DEF and netlist. ``signoff run signoff/yambol_rx.toml --release`` then ran on the same database with its own output folder and passed (31 checks, ``record`` 19 of 19) in 16 minutes. ``make handoff`` wrote the views from the same database in 5 minutes. A dry run of ``.ci/run`` in a clean clone of commit 31fab0e, with an empty home folder, passed in 6 minutes 44 seconds, the chain stitch, the chain check and its cases and the TAP update bench and its case among it.

Slack through the flow, in ns, from the flow's own timing at the slow (setup) and fast (hold) corner:

=================================================  =======  =======
stage                                              setup    hold
=================================================  =======  =======
after the tree and its repair (placement RC)       +0.088   +0.048
global routes, after repair                        -0.362   +0.042
detailed routes, extracted                         +0.114   -0.008
first ECO round (5 cells)                          +0.114   +0.031
second ECO round, nothing to repair                +0.109   +0.030
sign-off, worst over five modes                    +0.109   +0.030
=================================================  =======  =======

The global routes read worse than release 2.0's (-0.147 ns) at the equalizer's LMS accumulators of taps 2 to 4, 60 endpoints below zero (-11.05 ns in all), after the repair had taken out 167 rebuffer cells strung in runs. The placement differs from release 2.0's, as the new scan tables show, since any change of the netlist moves the global placement. Extraction on the detailed routes gave +0.114 ns (release 2.0: -0.224 ns before its ECO rounds), so nothing was done about it.

Report lines
~~~~~~~~~~~~

Global routes, after the repair (``6_groute.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          267582         63348           23.67%             0 /  0 /  0
    Metal3          643518        144693           22.48%             0 /  0 /  0
    Metal4          649580         24654            3.80%             0 /  0 /  0
    Metal5          920796         54042            5.87%             0 /  0 /  0

Sign-off's worst setup path, func mode, slow corner (abridged). The equalizer's adder tree is reached from an LMS accumulator through a fanout buffer of 0.61 ns and a carry chain, and the launch sits behind a clock gate copy and its ``sg13g2_buf_4`` while the capture is ungated::

    Startpoint: u_core.u_equalizer.u_lms_update.g_tap[8].accumulator[10]$_DFF_PN0_
    Endpoint: u_core.u_equalizer.g_pair[4].g_used.high_sum[16]$_DFF_P_
         1    6.4915    0.0610    0.1877    2.7115 ^ _80985__copy_22/GCLK (sg13g2_slgcp_1)
         8   42.8291    0.0894    0.1957    2.9072 ^ clock_slew_buffer_200/X (sg13g2_buf_4)
         8  102.6374    0.6473    0.6056    3.9460 ^ fanout16771/X (sg13g2_buf_1)
                                            9.0166   data arrival time
                                            9.1255   data required time
                                            0.1089   slack (MET)

The worst hold path is again between the survivor memory's bank address and a survivor macro's address pins at the fast corner, ``bank_address[4]`` to ``u_survivor_ram0`` (+0.030 ns, release 2.0: ``bank_address[6]`` to ``u_survivor_ram1``, +0.034 ns).

Static drop (sign-off's ``ir/VDD.log`` and ``ir/VSS.log``)::

    VDD  Worstcase IR drop: 1.33e-02 V   Percentage drop  : 1.11 %
    VSS  Worstcase IR drop: 1.20e-02 V   Percentage drop  : 1.00 %

Before and after
~~~~~~~~~~~~~~~~

Sign-off's figures, in ns where no unit is given, worst over the five modes, and the power reports of ``make signoff``:

==========================================  ========================  ========================
figure                                      release 2.0               release 2.1
==========================================  ========================  ========================
setup, slow / typical / fast                +0.107 / +1.328 / +1.732  +0.109 / +1.336 / +1.745
hold, slow / typical / fast                 +0.141 / +0.085 / +0.034  +0.083 / +0.059 / +0.030
retrain window power (core, clock)          66.74 mW (44.38, 12.87)   66.95 mW (44.59, 12.81)
listening stretch power (core, clock)       46.70 mW (37.96, 12.73)   46.84 mW (38.10, 12.68)
clock pin slew, typical corner              113.2 ps                  119.2 ps
IR drop VDD / VSS                           1.102% / 1.02%            1.11% / 1.00%
utilization (own check)                     49.25%                    49.42%
hold buffers, of cell area                  1.13%                     0.95%
placed cells                                43,556                    44,181
cell area                                   678,366 um2               681,717 um2
wire                                        2.092 m                   2.111 m
synthesized cells                           45,715                    45,615
antenna diodes                              581                       618
macro inputs breaking the diode rule        0                         0
``tck`` flops, on the falling edge          68, 0                     68, 13
scan chains                                 599 to 600                599 to 600
DRC with density, LVS                       pass                      pass
stuck-at test coverage, scanned logic       98.612%                   98.595%
stuck-at test coverage, whole chip          97.541%                   97.447%
patterns, tester time                       2,459, 59.4 ms            2,460, 59.4 ms
==========================================  ========================  ========================

The TAP controller draws 0.07 mW. Every other difference comes from the new placement and its repairs, and none is a change of design. The ``tck`` tree gained 13 inverters, one for each falling-edge flop, which synthesis gave each flop of its own. The AU faults in the ``tck`` domain rose from 1,963 to 2,153 with them and the new enables. ``make atpg-sim`` on the final netlist: 0 mismatches in 19,882 vectors at the pads and in 11,364,164 bits of the 2,460 patterns loaded directly, 200 of 200 DT faults detected, 20 of 20 UD faults without a mismatch, and the flipped bit caught. The pattern file is new (sha256 fffe1797c57a).

The MBIST sequence table of the test notes came out unchanged from the sequence run: ``done`` still reaches the TAP 369 TCK cycles after the start toggle changes, since the bench counts from the toggle, which moved by half a TCK period with the edge.

Left open
~~~~~~~~~

- The TAP update bench takes ``done`` one core edge before ``irq``, because the documents give no latency from ``done`` to ``irq``. Its 2,573 therefore meets the bound with no margin, while the RTL's ``done`` comes one edge earlier. The fourth-edge case of the start synchronizer, which the specification allows for silicon, is not simulated.
- Hold at the fast corner (+0.030 ns) is the thinnest margin of the chip, 4 ps under release 2.0's.
- ``flow/scan.tcl`` takes the first stages of the three reset synchronizers for second stages, because synthesis names their tie cells after them. No chain of this run ends on one, and ``make chain-check``, which counts only flops, fails if a chain does.
- Review item C5 (gates that drive a distant upsized slew buffer) comes from release 2.0's flow, which this release keeps. The gate outputs were not measured again.
- The global routes read -0.362 ns before extraction, worse than release 2.0, and the repair there still strings rebuffer cells in runs before the flow takes them out.
