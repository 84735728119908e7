Closure run
===========

``make signoff`` on commit 0789f8c in a clean clone, with the flow stages built from commit 09987b5 onward and the database kept, since the later commits touched only the generated tables and the pending list. The flow took 55 minutes from placement to GDS on eight threads (synthesis, floorplan and grid came from an earlier run of the same inputs), and sign-off 52 minutes. It ended SIGNOFF FAIL with 28 checks passing. One hold endpoint misses at the slow corner, and everything else passes, DRC with density included.

What changed since the third run
--------------------------------

- The wrappers' BIST input registers are kept through synthesis, so each macro has its own (commit 736b90a).
- A ``sg13g2_buf_1`` fixed beside each of the 192 ``A_DOUT`` pins before global placement drives the read register (median 15.6 um from the pin, worst 15.8 um). The four sample-macro ``A_DOUT`` nets that stayed over 64 fF in the third run are gone.
- Tie cells share one cell within a 40 um square, up to eight loads: 1,876 tie-high and 20 tie-low cells fewer.
- Setup is repaired on the global routes only below -0.25 ns, and pin diodes on nets that stay within 50 um are taken out there (186).

Flow figures
------------

=========================  ============  ==========  ==========  ==================================
stage                      setup (ns)    TNS (ns)    hold (ns)   other
=========================  ============  ==========  ==========  ==================================
placement                  -0.964        -11.17      -0.253      528 pin diodes, median 15.7 um
clock tree                 -0.136        -0.136      +0.026      cells 724,343 um2, hold buffers 1.31%
global route, repaired     -0.340        -48.72      +0.050      overflow 0
routed, before ECO         +0.109        0.000       +0.018      0 pins over slew or load, 0 antennas
final, one corner each     +0.012 (out_clk)  0.000   +0.018      core_clk setup +0.109
=========================  ============  ==========  ==========  ==================================

The routed database needed no ECO round: the first round found setup, hold, slew, load and antennas all met on sign-off's parasitics and passed the database on. The ECO's sizing and buffering were therefore exercised only in the third run (``runs/route_third.rst``). Detailed routing took 10 minutes 23 seconds to 0 violations, and the antenna stage repaired 16 nets in two rounds.

Sign-off
--------

==========================  =================================================================
check                       result
==========================  =================================================================
setup                       +0.012 ns (worst over modes and corners), met
hold                        -0.170 ns at the slow corner in func, mbist and tap, 1 endpoint
slew, load, fanout          0 pins over (46 of 46 items)
DRC with density            pass (863 rules), 2,938 s
LVS, equivalence            pass
gatesim                     24 of 24 (MBIST on all eight macros, on both netlists)
bench, coverage, mutants    pass
IR drop                     VDD 1.437%, VSS 1.306% (limit 1.6%)
power, retrain window       79.89 mW, of which 22.37 mW in the pads
utilization                 51.72% (limit 52%)
die area                    5,054,253 um2 (goal at most 5,060,000)
==========================  =================================================================

The miss::

    fail hold/func/slow_1p08V_125C: -0.16974 ns (at least 0), scan_lockup_0_1/Q to
      u_core.u_output_stage.out_data[0]$_DFF_PN0_/SCD; 1 of 10291 endpoints miss

``scan_lockup_0_1`` is the lockup latch where chain 0 passes from ``adc_clk`` to the output clock. In the functional modes ``out_clk`` is the divided core clock, and the functional constraints bound ``adc_clk`` against ``core_clk`` but not against ``out_clk``, so sign-off times this scan-only link across two clocks that are asynchronous there. The flow did not see it, because it judges the divided clock's hold at the fast corner only. A hold pass at the slow corner alone found the same -0.170 ns; ``repair_timing`` left it (RSZ-0064), and a delay cell at ``SCD`` met hold only by breaking setup (``sg13g2_dlygate4sd1_1``: hold +0.050 ns, setup -0.192 ns), so the pass was not kept. The fix is to bound ``adc_clk`` against ``out_clk`` in the functional constraints as it is against ``core_clk``, with that reason, or to stitch chain 0 so that no lockup passes from ``adc_clk`` to the output clock. Either needs the flow run again from the floorplan, which did not fit in this session.

Flow against sign-off
---------------------

``make timing-compare`` ran among the own checks and passed: the 20 worst setup and 20 worst hold endpoints of the functional mode read the same in the flow as at sign-off.

Own checks
----------

All own checks ran after sign-off. Two bad-input cases failed on stale expectations, not on the design: ``scan-check`` expected chain 5 to measure 580 flops with one skipped (it now has 600, and measured 599), and ``layout-check-cases`` looked for the ``adc_d[5]`` capture register on the pad's own net, which now reaches it through a buffer. Both cases were corrected and rerun on the same database and pass. Every check on the design itself passed: utilization 51.72%, hold buffers 1.57% of cell area, eight chains of 599 to 600 flops (0.17%), the scan shift on the final netlist (728 cycles), port clocks, the four-state reset, the MBIST bench and the generated tables.

Not run
-------

``signoff run --release`` was not run on this database, because its DRC alone takes about 50 minutes and the session ended first. The hand-off views were built by ``make handoff`` from this database and sign-off's parasitics.
