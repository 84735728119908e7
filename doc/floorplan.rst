Yambol-RX floorplan
===================

The chip is laid out flat in a ring of 60 pads. The die is as wide as the south pad row needs, and the core is as tall as the routed design needs at 52% utilization, so the core is wide and shallow. The eight macros stand along the north edge of the core with their pins facing the logic, and the logic follows the data flow from west to east below them.

Die and core
------------

The south edge carries the ADC bus and the output bus in the board's order, with their I/O supply pads. An I/O supply pad abutting its neighbour puts contacts 0.175 um apart against the 0.18 um rule (Cnt.b), so every I/O supply pad gets a 2 um filler (``sg13g2_Filler400``) on both sides. The row is then full from corner to corner.

==========================================  ==========
south row, west to east                     width (um)
==========================================  ==========
35 pads of 80 um                            2800
12 fillers of 2 um                          24
2 corners of 180 um                         360
bond pad and seal ring, 140 um each side    280
die width                                   3464
==========================================  ==========

The core starts 42.88 um inside the pad row, which holds the core ring and a routing channel to the pads. The offset puts the core origin at (362.88, 362.88) um, a multiple of both track pitches (0.48 um across, 0.42 um up), so the cell pins fall on the routing tracks. The core is 5704 sites of 0.48 um wide (2737.92 um).

Utilization is counted on the routed design: every standard cell (clock tree and repair buffers included, fill excluded) and the macros, over the core area. The core height is sized from that definition.

- Synthesis with 12 equalizer taps gives 581,000 um2 of standard cells after the ABC buffers are removed and the flops replaced by scan flops.
- The clock tree and timing repair add 15 to 20% to that. With the middle of the range the routed cells take 683,000 um2.
- With 310,463 um2 of macros, 52% needs 1,911,000 um2 of core, or 697.9 um at the core width.

The first sizing rounded up to 185 rows of 3.78 um (699.30 um). The first sizing with 16 taps (716,000 um2 of cells) had given 214 rows.

The first routed area corrected the height once. After the clock tree, repairs and 541 macro antenna diodes, global routing measured 1,024,382 um2 of cells and macros, 53.5% of the 185-row core. 52% then needs 719.5 um. We take 194 rows (733.32 um), which leaves about one point for antenna repair, and makes the die 1459.08 um tall. The outline is now fixed. The routed design then measured 51.43%, with 590 antenna diodes. The floorplan check holds the placed design below 52% and above 40%.

Pads
----

Pads are placed in the order below. Signal pads are found by the top-level port on their pad pin, supply pads by their cell and the side in their instance name.

=========  =====================================================================================
edge       pads, in order
=========  =====================================================================================
south      ``adc_clk``, ``adc_d[0]`` to ``adc_d[7]``, IOVDD, IOVSS, ``adc_d[8]`` to ``adc_d[15]``,
           IOVDD, IOVSS, ``out_clk``, ``out_d[0]`` to ``out_d[7]``, IOVDD, IOVSS, ``out_valid``,
           ``out_sof``, ``out_eof`` (west to east, abutting except for the supply fillers)
north      ``core_clk``, ``rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
           ``scan_en``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, ``burst``
           (west to east, abutting, centred on the edge)
east       VDD, VSS, VDD, VSS, VDD (south to north, evenly spread)
west       VSS, VDD, VSS, VDD, VSS (south to north, evenly spread)
=========  =====================================================================================

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The north edge has no I/O supply pads and is fed through the ring. The remaining gaps are filled with the kit's I/O fillers, and each pad gets a 70 um bond pad.

Macros
------

The macros obstruct Metal1 to Metal4, and their pins are all on one long edge. They are placed along the north edge of the core, where no signal has to cross them, and each faces its pins towards the logic.

===================================  ===========  ======================================================
macro                                orientation  place
===================================  ===========  ======================================================
``u_sample_ram0``                    R0           west end, flush with the north edge of the core
``u_sample_ram1``                    MX           below it, pins facing a shared 50 um channel
``u_survivor_ram0``, ``_ram1``       R0           centre of the north edge, pins south
``u_survivor_ram2``, ``_ram3``       R0           east of a 30 um gap for the ``core_clk`` trunk
``u_frame_ram0``                     R0           east end, flush with the north edge of the core
``u_frame_ram1``                     MX           below it, pins facing a shared 50 um channel
===================================  ===========  ======================================================

The channel between the two macros of a stack carries the pins of both.

Macro antenna diodes
~~~~~~~~~~~~~~~~~~~~

The SRAM abstracts carry no antenna values, so neither the router nor ``check_antennas`` can see the gate area that a long wire charges at a macro input, and both pass nets that may break the rule in the GDS. We therefore keep a diode (``sg13g2_antennanp``) beside every driven macro input, and beside every gate that a macro output drives over more than 50 um. This is a design decision, taken because the abstracts cannot show the rule, and it stands whatever a check reports. Tied inputs take none. The macro clock pins take none, because each is driven by the macro's own clock gate a few microns away.

The rows next to the pins in the stack channels fill to 81 to 94% after the clock tree and its repairs, so diodes added after placement were legalized far from their pins (median 56 um, 406 of 566 beyond 30 um, in the second routed run), and the detour made the macro pins the worst slews of the chip. Three arrangements were judged:

- A partial blockage of 50% over each channel in global placement brought the diodes to 18 um (median), but the clock tree built on that placement spread the registers' clocks 0.26 ns further and left a setup miss of 0.3 ns after the tree.
- Legalizing the diodes after the tree, as before, kept the tree but not the distance.
- The diodes of the macro inputs are now placed and fixed before global placement, in the free sites nearest each pin, and the placer packs the logic around them. The gates that a macro drives get theirs on the global routes, where the lengths of their nets are known.

We keep the third. In the first placement with it (third routed run), the 528 input diodes stood 15.7 um (median) from their pin centres, 21.3 um at worst and none beyond 30 um, of which 10 um is the macro halo. Setup after the tree was +0.021 ns, against -0.147 ns with the diodes added late.

Each ``A_DOUT`` pin drives only its wrapper's read register, and a macro output may carry 64 fF at most. Left to the placer, four read registers of the west stack stood far from their pins in the third routed run (up to 107 fF). Fixing the registers themselves beside the pins took the rows there, left setup -0.49 ns after the tree and overflowed the west channel's mouth on the global routes, so a ``sg13g2_buf_1`` is fixed beside each of the 192 ``A_DOUT`` pins instead (median 15.6 um in the closure run) and drives the register wherever it stands. The pin diodes follow the buffers into the next free sites. Up to release 1.4, those whose nets stayed within 50 um after placement were taken out on the global routes (186 in the closure run). Release 2.0 keeps them all, because in its routed run one such net grew to 52.9 um in later repairs and left four macro inputs without a diode.

Placement's repair splits every macro net that has more loads than the library's fanout limit of eight, such as the eight whose one driver reaches up to 33 pins of a macro (a wrapper's data and BIST data), and clusters the loads by location. The pin diodes stand in the rows below their pins, so many branches hold only diodes and no macro pin. On the placed database of release 1.0's commit, 237 of the 528 pin diodes shared no net with a macro pin. Where such a branch stays within 50 um, the rule above takes its diodes out and leaves its buffer driving nothing, and release 1.0 kept ten such buffers. We take these cells out at the same step. After the short-net rule, every standard cell whose outputs reach no port and no pin but a diode's is removed with its diodes, and the pass repeats until none is left, because a removed buffer can leave its own driver without a load. This runs ahead of the load diodes and the repairs on the global routes. On the clock-tree database of release 1.0's commit it removed 22 buffers and the diodes they drove.

We chose the removal over keeping placement's repair away from the diode nets. The repair has no way to keep a diode on the branch of its pin, and leaving these nets unrepaired would leave these eight nets, of up to 66 loads with their diodes, over their fanout and slew limits through placement and the clock tree. The removal acts where the cells lose their loads, and it takes out any cell so left, whatever made it. The diodes that it removes guarded no pin, so it weakens no protection. It does not mend the split itself.

We hold the rule with ``make diode-check``. A driven macro input needs a diode when its net, measured as the flow measures it (half the perimeter around the net's pins other than diodes), is longer than 50 um, and that diode must stand on the input's own net with its centre within 30 um of the pin. The limit of 30 um is what the pre-placed diodes met (21.3 um at worst in the third routed run). It also keeps the unguarded stretch between pin and diode well below the 50 um that the rule lets any net run without a diode. The check fails on any pin that breaks the rule and prints each of them. On the final databases of releases 1.1 and 1.2 it counts 258 such pins among 404 on long nets. 249 of them have no diode on their net, and 9 share one with a distant pin (254.6 um at worst).

Release 1.4 met the rule by a second ECO on release 1.2's routed database, which moved or added diodes where the pins had none. Release 2.0 meets it at the cause. Each pin diode records the macro pin it was placed for, and after every repair (at placement, after the clock tree, on the global routes and in each ECO round on the routed database) a diode that the repair left on another branch goes back onto its pin's net. It stays where it was placed, within 30 um of the pin, so the rows beside the pins need no room for new diodes and no wires are added there late. The cells that then drive only diodes are taken out as above. On release 2.0's first placement 236 diodes went back to their pins and 19 cells were taken out.

Every flop has a reset pin, and those without a reset in the RTL tie it high. One tie cell for each tied pin took 17,300 um2 (0.86% of the core) in the third routed run, which ended at 52.23%. Neighbouring ties within a 40 um square now share a cell, up to the library's fanout of eight, and the closure run ended at 51.72%.

Macro edges sit on the 0.48 um column grid. Neighbouring survivor macros stand 2 um apart, because their wells reach their edges and NW.b wants 0.62 um between wells. Rows are cut 10 um around every macro, so no cell is placed in that halo. Below the macros the ADC capture and FIFO settle under the ADC pads at the south-west, and the output stage under the output pads at the south-east.

Clock tree
----------

The ``core_clk`` tree starts at the ``core_clk`` pad in the middle of the north edge, and its root stands at the centre of the sinks in the logic band. The kit's fanout limit of eight holds on clock nets too, so every leaf drives at most eight clock pins.

Release 1.4's tree was built of ``sg13g2_buf_16`` alone, 1,460 buffers in up to 16 levels, and drew 25.5 mW of the 57.6 mW core in the retrain window. Each clock gate had a tree of its own below it, and those trees held two thirds of the buffers. Release 2.0's tree is built for power:

- Every clock gate with more than eight registers is copied, one copy for each group of at most eight registers, split by location. Each copy takes the gate's enable, test enable and clock. 90 of the 137 gates were split into 423 gates in all.
- The tree builder gets only the ungated clock nets. The gates are sinks of the register tree, so no gated net has a tree of its own.
- The builder's leaves are ``sg13g2_buf_4``, each for at most eight clock pins within 50 um. The trunk and the root are ``sg13g2_buf_8``, buffered every 100 um.
- The macros' clock gates climb the tree until each macro's clock leads its read registers, as before.
- Every clock pin is then held to 0.18 ns at the slow corner, which keeps it below sign-off's 150 ps at the typical corner. The gate is the kit's only one with a test enable and has drive 1, so a gate whose registers stand apart gets a ``sg13g2_buf_4`` among them, and a leaf or such a buffer over the limit is upsized or split. In the release 2.0 run 392 of the 423 gates drive a buffer (385 ``sg13g2_buf_4``, 6 ``sg13g2_buf_8`` and one ``sg13g2_buf_16``), some leaves ended as ``sg13g2_buf_16`` with sinks up to 1.38 mm apart, and the worst clock pin read 113.2 ps at the typical corner in sign-off.
- The step reads only the clock pins of registers, latches and macros. Three gates that were not copied keep their placed location, up to 270 um from a buffer that the step upsized, and their outputs read up to 302 ps at the typical corner, where sign-off does not judge them (review item C5).

Registers behind a gate are clocked one gate delay, and most of them one buffer delay, after their ungated neighbours. The tree builder does not balance that delay, and the hold repair after the tree covers it. The figures of each tree are in the release 2.0 run record.

Power grid
----------

Core supply enters only through the five VDD and five VSS pads on the short east and west edges. A ring of two 10 um rails on TopMetal1 and TopMetal2 joins them. The rails stand 5 um apart, the space that the kit's rule TM2.bR asks beside a TopMetal2 line wider than 5 um over a run of more than 50 um, and ``make tm2-check`` holds the final GDS to that rule. TopMetal2 straps carry the current east to west across the whole core, TopMetal1 straps run north to south, and Metal1 rails follow the rows. Each macro's supply pins run upright on Metal4 and are crossed by Metal5 straps (2 um at a 10 um pitch), which TopMetal1 joins from above.

The limit is 2% per rail at 1.25 times the power of the retrain window, which is 1.6% (19.2 mV at 1.2 V) at the workload's own power. We assume 80 mW until the workload run gives its figure, so each rail carries I = 66.7 mA.

The TopMetal2 straps dominate. For a core of width W and height H, loaded evenly and fed from both short edges, the drop at the centre is

    dV = Rs_eff x I x W / (8 H),   with Rs_eff = Rs x pitch / width

and Rs = 0.0145 ohm per square for TopMetal2. With W = 2738 um and H = 733 um, W / 8H is 0.467.

- The platform's straps (2.2 um at a 75.6 um pitch) give Rs_eff = 0.50 ohm and a drop of 15.5 mV (1.29%), which leaves too little for the rest of the path.
- We give the TopMetal2 straps 0.8% (9.6 mV), so pitch over width must stay below 21.2. Straps of 6 um at a 100 um pitch give Rs_eff = 0.24 ohm and 7.5 mV (0.63%).
- The Metal1 rails (0.44 um, 0.135 ohm per square) carry 0.26 uA per um between TopMetal1 straps 100 um apart, which drops 0.10 mV. The via stack from Metal1 to TopMetal1 at each crossing carries 26 uA through about 9 ohm, or 0.24 mV.
- The remainder covers the ring along the short edges, where the pads are about 157 um apart, the pad connections, and the unequal split of three pads against two for each rail on each side.

TopMetal1 straps are 4 um wide at a 100 um pitch. They only carry current over half the TopMetal2 pitch, but each one's via stacks block Metal2 to Metal5, so they are kept narrow. The first whole sign-off run measured 55.8 mW in the retrain window and a static drop of 1.39% on VDD and 1.28% on VSS, against the 1.6% limit, so the straps were kept.
