Release 1.3 run: stuck-at patterns
==================================

``make signoff`` on commit 27c3903 in a clean clone with an empty build folder, on eight threads. Release 1.3 changes no RTL, constraint, flow script or layout, and the run rebuilt release 1.1's ``6_final.odb`` (sha256 0825a43173f4) and the release 1.2 ECO database (ee36946cae75) byte for byte, with the same final netlist. Sign-off passed on both configurations::

    SIGNOFF PASS yambol_rx_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS yambol_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed (``sign-off exit 0, ECO sign-off exit 0, own checks exit 0``), the release 1.2 checks on both databases and, last, ``make atpg`` and ``make atpg-sim`` on the ECO database. ``signoff run signoff/yambol_rx_eco1.toml --release`` on the ECO database then passed in 14 minutes, its ``record`` check matching all 19 figures of ``runs/signoff.csv``::

    SIGNOFF PASS yambol_rx_eco1: 32 passed; not applicable: rebuilt, levels

``make eco-handoff`` then wrote the ECO's views with the pattern file beside them in 44 seconds.

The generator's report of the run (``build/atpg/report.txt``)::

    netlist build/eco/flow/6_final.v
    seed 1450 threads 8 conflict limit 20000
    cells modelled 44467 scan cells 4799 tck flops 68
    fault universe 292256 collapsed 195440
    whole chip: faults 292256 AB 53 AU 5129 DT 282795 ND 1125 UD 3154 fault coverage 96.763% test coverage 97.818%
    scanned logic: faults 288372 AB 53 AU 2010 DT 282526 ND 1112 UD 2671 fault coverage 97.973% test coverage 98.889%
    collapsed whole chip: faults 195440 AB 34 AU 2684 DT 188768 ND 953 UD 3001 fault coverage 96.586% test coverage 98.092%
      AB limit 53 (scanned logic 53)
      AU macro_pins 3107 (scanned logic 1914)
      AU masked_outputs 36 (scanned logic 34)
      AU masked_outputs+tck_domain 4 (scanned logic 0)
      AU tck_domain 1982 (scanned logic 62)
      DT capture 234291 (scanned logic 234273)
      DT chain_test 48504 (scanned logic 48253)
      ND shift 1125 (scanned logic 1112)
      UD redundant 407 (scanned logic 272)
      UD tied 2747 (scanned logic 2399)
    patterns 2459 (generated 7265) by clock adc_clk 63 core_clk 2396, rst_n low in 20
    vectors 1484583 tester time 59.383 ms at 25 MHz
    pattern file 25004306 bytes sha256 d07e3fceaad163029c41032ec1afedabbd11844ed9f9524ce1e3574390e38874
    run seconds read and model 8.4 chain test 159.6 random patterns 2.0 deterministic patterns 141.6 classification 2.0 compaction 1.2 grading 0.7 pattern file 16.8 total 332.5

Fault universe
--------------

Each logic cell of the final netlist has a single stuck-at-0 and stuck-at-1 fault on every pin, and each pad one pair on its core-side pin (``p2c`` of an input pad, ``c2p`` of an output pad). That gives 292,256 faults on 44,467 cells. The cells left out carry no logic: 346 antenna diodes (``sg13g2_antennanp``, one input and no output), the pad ring's corners, fillers and bond pads, and the supply pads. Filler, decap and tap cells are not in the final netlist. The SRAM macros are not standard cells, so their pins are not in the universe, and the faults on cell pins of a net that meets a macro pin are located "at the macro pins".

Collapsing joins faults that every test detects together:

- the driver's output and the single load's input of a fanout-free net, at both values (36,922 joins)
- an input at its controlling value and the output value it forces, on cells whose function is one AND, OR, NAND, NOR, buffer or inverter of plain or inverted inputs (59,894 joins)

That leaves 195,440 classes. Only the first fault of each class is simulated, and every fault of the class takes its class.

Classes
-------

==========================  =========  ==============
class and proof             all        scanned logic
==========================  =========  ==============
DT, capture pattern         234,291    234,273
DT, chain test              48,504     48,253
UD, tied                    2,747      2,399
UD, redundant               407        272
AU, macro pins              3,107      1,914
AU, ``tck`` domain          1,982      62
AU, masked outputs          40         34
ND, acts in shift           1,125      1,112
AB, search limit            53         53
all                         292,256    288,372
==========================  =========  ==============

The AU row for masked outputs includes 4 faults that need the ``tck`` domain as well. The scanned logic is every fault outside the ``tck`` domain (the 68 ``tck`` flops and the cells that reach nothing else) and off the nets that meet a macro pin.

- DT, chain test: the flush is simulated through the shift with every faulty machine, 64 at a time, over the vectors the file applies (setup, the flush load and its unload by an all-zero load). A machine counts only where it shows a known value against an L or H of the file. For a fault that stops the clock of scan cells, the cell nearest the scan output in a chain keeps its power-up value, so it is started once at 0 and once at 1 with everything else unknown, and the fault counts only if both machines fail (5,081 classes).
- DT, capture pattern: the fault is seen at a scan cell or at ``out_d`` by the final set in the capture frame (first pattern in the fault list).
- UD, tied: a SAT proof over the site's fan-in that its value cannot leave the stuck value, with the macros, the ``tck`` flops and the TAP's pins free. The pins held are ``test_mode`` at 1 and ``scan_en`` at 0 in capture, and tie cells (most of these faults are the clear pins of flops without a reset).
- UD, redundant: no test in the capture frame even with the macro pins, the ``tck`` flops and the masked outputs made visible and controllable (SAT UNSAT, full cone).
- AU: testable only with one of those structures made visible, named in the fault list. MBIST and the TAP sequence exercise the macros and the TAP, but they have not been fault-simulated, so these faults are not graded.
- ND: the fault can act in shift, the chain test does not show it and no capture credit is taken, because it may change the load. Most are scan-enable pins at 0 (624), whose cells then capture a functional value in shift that the flush does not expose.
- AB: the SAT search stopped at 20,000 conflicts or the cone was too wide.

Coverage
--------

===================  ==============  =============
faults               fault coverage  test coverage
===================  ==============  =============
scanned logic        97.973%         98.889%
whole chip           96.763%         97.818%
collapsed classes    96.586%         98.092%
===================  ==============  =============

Fault coverage is DT over all faults and test coverage is DT over all faults less UD, with AU, ND and AB counted as undetected. The target, a test coverage of at least 98% over the scanned logic, is met at 98.889%. Over the whole chip the macro pins and the ``tck`` domain hold the test coverage at 97.818%.

What holds the scanned logic's test coverage down, and what would lift it in a later ECO:

- AU at the macro pins, 1,914 faults in logic that only a macro input sees or that only a macro output drives. A macro bypass in test mode (read data from a scan register, write data and address observed) would lift them.
- ND, 1,112 faults. A second chain test with another flush and, for the scan-enable pins, a check of the functional value, or an observe point on the scan enable tree, would lift some.
- AU in the ``tck`` domain, 62, and at the masked outputs, 34. Observe points, or strobing ``irq``, ``burst`` and the output strobes in capture.
- AB, 53. A higher conflict limit.

Two known pessimisms of the model leave testable faults undetected (Yambol-RX design review, Release 1.3 pattern generator, G5 and G6): the nine ``tck`` flops that ``rst_n`` clears are taken as unknown, and a stopped lockup latch or clock gate gives an unknown in the shift simulation.

Patterns
--------

====================================  ==============
figure                                value
====================================  ==============
capture patterns                      2,459 (7,265 before compaction)
on ``core_clk`` / ``adc_clk``          2,396 / 63
with ``rst_n`` low                    20
vectors a ``load_unload``             601 (600 shift pulses)
vectors in the file                   1,484,583
tester time at 25 MHz                 59.4 ms
====================================  ==============

The pattern file ``build/atpg/yambol_rx.stil`` is 25,004,306 bytes with sha256 d07e3fceaad163029c41032ec1afedabbd11844ed9f9524ce1e3574390e38874. It is a build product and is not committed. The same file came out of two development runs on the release 1.2 netlist, one at 8 threads and one at 4.

Checks on the final netlist
---------------------------

``make atpg-sim`` ran on the same netlist and file, in Icarus with cell models from the kit's Liberty, eight processes::

    PASS read: 2459 capture patterns, 4799 scan cells in 8 chains agree with the scan stage's chain file, 68 scan flops of the netlist outside the chains
    PASS serial: 19882 vectors, 101878 bits compared, 0 mismatches (setup, chain test, patterns 1 to 10 and drawn patterns 632 966 1246 1376 1735 1909 1934 2048 2262 2266)
    PASS parallel: 2459 patterns, 11359044 bits compared, 0 mismatches
    PASS faults: 200 of 200 DT detected (26 by the chain test, 174 first seen at the stated pattern), 20 of 20 UD without mismatch (redundant 10 tied 10)
    PASS bad input: out_d[3] vector 1 of the unload of pattern 1 flipped (chain 3 cell 599), bad_serial 1 mismatches, bad_parallel 1 mismatches, each must be exactly that bit

The serial check applies the file's own vectors at the pads with the file's timing. The parallel check loads each pattern into the scan cells, applies the two capture vectors at the pads and compares every unmasked cell and strobe. Each fault is injected alone into a rewritten copy of the netlist, a cell input at that pin only and an output on its whole net. The UD faults drawn were tied and redundant, the only UD kinds in the list. Macro-fed cells are X in the expected data and are never compared.

``make atpg-test`` (in CI) checks the generator on a seven-cell netlist whose 58 faults, 34 classes, redundant consensus term, single-vector AND fault and two scan flops are worked out in its comments, and it fails on a copy in which the consensus gate is no longer redundant and on a cell that the Liberty lacks.

Run times
---------

The whole run took 2 hours 32 minutes from the clone. The generator took 5 min 33 s (model 8 s, chain test 160 s, random patterns 2 s, SAT tests 142 s, pattern file 17 s) and ``make atpg-sim`` 22 min 37 s, of which the fault runs were 1,357 s on eight Icarus processes. Each UD fault runs every pattern, at about 50 ms a pattern.

Not done
--------

- At-speed and transition faults are out of scope.
- Faults in the ``tck`` domain and at the macro pins are not graded. The MBIST and TAP runs have not been fault-simulated.
