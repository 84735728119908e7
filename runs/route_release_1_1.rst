Release 1.1 run
===============

``make signoff`` on commit dba4877 in a clean clone with an empty build folder, on eight threads. Synthesis to the routed database took 34 minutes, fill and GDS 12 minutes, sign-off 45 minutes (DRC 2,705 s of it) and the own checks 5 minutes. It ended SIGNOFF PASS with 29 checks passing, frozen, rebuilt, levels, faults and record not applicable, and every own check passed (``sign-off exit 0, own checks exit 0``). ``signoff run signoff/yambol_rx.toml --release`` on the same database then passed too (below).

Cause and fix
-------------

Release 1.0 holds ten ``sg13g2_buf_1`` cells that drive nothing (``place13007`` and nine others). On release 1.0's placed database 237 of the 528 macro pin diodes share no net with a macro pin. Placement's repair splits each macro net over the fanout limit of eight by location, and the diodes, which stand in the rows below their pins, fall into branches of their own. On the global routes the rule that takes pin diodes off nets within 50 um measures such a branch by its buffer alone, takes all its diodes out, and leaves the buffer with no load.

The global-route stage now takes out, after that rule and ahead of the load diodes and the repairs, every standard cell whose outputs reach no port and no pin but a diode's, with its diodes and the nets it leaves, and repeats until none is left (``flow/route.tcl``, cells left without a load). The reason for removing the cells there, rather than keeping placement's repair away from the diode nets, is in Yambol-RX floorplan (Macro antenna diodes). The removed diodes guarded no pin. The run's log::

    pin diodes on nets within 50 um, taken out: 186
    cells left without a load, taken out: 22

The 22 are the ten buffers of release 1.0 and twelve more that drove only diodes, whose branches the repeat reached. The same pass gave the same 22 on release 1.0's clock-tree database.

The layout check (``make layout-check``) now counts instances with an output that drives no load, a diode's input not counting as a load. Fill, antenna diodes, pad-ring fillers and corners, supply pads and bond pads are named in ``scripts/check_layout.tcl`` as kinds with no load by construction. The count fails above zero::

    release 1.0 database, rebuilt from commit 84eb45a (same 6_final.odb figures as release 1.0):
    FAIL unloaded_outputs 10 instances with an output that drives no load (place13976 (sg13g2_buf_1 X),
      place13989 (sg13g2_buf_1 X), place13826 (sg13g2_buf_1 X), ...), 85574 fill, diode and supply cells not counted limit 0
    release 1.1 database:
    PASS unloaded_outputs 0 instances with an output that drives no load, 85556 fill, diode and supply cells not counted
    bad-input case (one buffer added on a copy of the release 1.1 database):
    FAIL unloaded_outputs 1 instances with an output that drives no load (unloaded_case_buffer (sg13g2_buf_1 X)), ...

The release 1.0 database for the first line was rebuilt in this session with ``make final`` from commit 84eb45a, whose flow is release 1.0's. Its setup (+0.109 ns) and hold (+0.018 ns) match release 1.0's.

The flow
--------

With the buffers gone, the global-route repair started from a different netlist and ended at another point: setup -0.756 ns before the repair and -0.335 ns after it, where release 1.0's closure run read -0.340 ns. One ECO round upsized three drivers for three pins over slew, and the second found nothing to repair. Detailed routing ended at 0 violations.

Before and after
----------------

Release 1.0 is ``runs/route_final.rst``. Slack is sign-off's, in ns, worst over the modes.

=====================================  =========================  =========================
figure                                 release 1.0                release 1.1
=====================================  =========================  =========================
cells without a load                   10                         0
setup, slow / typical / fast           +0.109 / +1.255 / +1.693   +0.076 / +1.269 / +1.704
hold, slow / typical / fast            +0.073 / +0.032 / +0.018   +0.135 / +0.071 / +0.036
pins over slew or load                 0                          0
utilization                            51.72%                     51.70%
hold buffers                           1.57% (700 cells)          1.59% (707 cells)
standard cells, fill aside             44,742                     44,655
antenna diodes                         397                        331
power, retrain window                  79.89 mW                   79.94 mW
IR drop VDD / VSS                      1.437% / 1.306%            1.438% / 1.306%
DRC with density, LVS                  pass                       pass
synthesis to routed, GDS, sign-off     37, 18, 62 minutes         34, 12, 45 minutes
=====================================  =========================  =========================

Every target is met as in release 1.0. Setup is 33 ps closer to its limit: the worst path is now the reset recovery into ``u_core.u_frame_ram1.read_data[25]``, through a chain of ``sg13g2_buf_1`` that placement's repair built on the core reset. Power and the VDD drop rose by 0.05 mW and 0.001 points. Hold, utilization and the hold buffers' share moved the other way or stayed. The release 1.0 figures for the cell and diode counts come from the rebuilt release 1.0 database, and its run times from another machine, so they compare only roughly.

Release run
-----------

::

    signoff run signoff/yambol_rx.toml --release -j 8
    SIGNOFF PASS yambol_rx: 30 passed; release: true

Hand-off
--------

``make handoff`` ran once on this database and sign-off folder. The three timing models read back cleanly and differ per corner, and each session reports 44 unannotated drivers, the 44 nets between a bond pad and its pad cell. The routed picture is ``runs/route_release_1_1.png``, drawn from this run's database.

Left open
---------

- On this database 372 of the 528 driven macro inputs carry no pin diode on their own net, and 249 of them lie on nets longer than 50 um, against 370 and 241 on release 1.0's. The diode rule of Yambol-RX floorplan (Macro antenna diodes) asks for a diode beside every driven macro input on such a net. The cause is placement's repair, which splits the long macro nets so that the diodes and their pins fall into different branches, and release 1.0 has it too. Sign-off's antenna and DRC checks pass. A stricter copy of the kit's antenna deck, which credits a diode or a driver on each metal layer only where the metal up to that layer already joins it, reported 0 markers on this run's GDS in 16 minutes of KLayout. That deck was run once by hand, is no check of the project and was not seen to fail on a bad input, so it shows only that these nets carry no antenna ratio over the limit as drawn.
- No figure above was optimized for: the run is the first with the fix, and no setting was changed to move it.
