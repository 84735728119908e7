Runs
====

One row per run that decided something. Slack is in ns, setup at the slow corner and hold at the fast corner, both with 5% derates and the specification's uncertainty. Clocks are ideal at placement, and from the clock tree on they are propagated and timed with one corner loaded. Area is the placed standard cells without fill, macros aside. Routed rows up to the second run are timed by the flow on its nominal extraction; from the third run the flow reads sign-off's own parasitics at maximum and minimum RC, as the sign-off rows do.

=========================  ===========  ============  ===========  ==========  ========  =========  ==========  ================================
run                        stage        setup WNS     setup TNS    hold WNS    overflow  DRC        area (um2)  record
=========================  ===========  ============  ===========  ==========  ========  =========  ==========  ================================
repair_design only         placement    -2.10         -428.8       -0.26       --        --         --          `place_rebuffer_runs.rst`
with repair_timing         placement    -1.31         -96.7        -0.26       --        --         --          `place_rebuffer_runs.rst`
rebuffer runs removed      placement    -0.96 (core   -42.8        -0.26       0         --         738,577     `place_first_full.rst`
                                        -0.58)
12 taps, 185 rows          placement    -0.94 (core   -10.3        -0.26       0         --         635,706     `place_twelve_taps.rst`
                                        -0.16)
EQ_TAPS 12, step copies    placement    -0.94 (core   -9.56        -0.26       --        --         639,125     `place_12taps.rst`
                                        -0.07)
clock tree, gates moved    clock tree   -0.049        -0.055       +0.036      --        --         710,974     `cts_first.rst`
541 macro diodes           groute       -0.352        -7.97        -0.013      0         --         713,919     `cts_first.rst`
scan in tree, 194 rows     clock tree   -0.072        -0.125       +0.024      --        --         725,228     `route_first.rst`
reserves 0.5 / 0.15        groute       --            --           --          26        --         --          `route_first.rst`
reserves 0.3 / 0.05        groute       -0.361        -5.90        -0.222      0         --         --          `route_first.rst`
macros 2 um apart          clock tree   +0.136        0.000        +0.032      --        --         718,345     `route_first.rst`
macros 2 um apart          routed       +0.157        0.000        -0.028      0         --         722,062     `route_first.rst`
same, sign-off             sign-off     -0.128        -0.481       -0.040      0         3          722,062     `signoff_first.rst`
clean rebuild of 6acd2b7   sign-off     -0.128        -0.481       -0.040      0         3          722,062     `route_second.rst`
second run, repair at GRT  groute       -0.262        -33.2        +0.049      0         --         --          `route_second.rst`
second run                 routed       -0.370        -0.370       +0.043      0         --         --          `route_second.rst`
second run, sign-off       sign-off     -1.046        -3.046       +0.034      0         199        --          `route_second.rst`
tile-edge fill, 762c8a2    DRC only     --            --           --          --        0          --          `fill_tile_edges.rst`
third run                  clock tree   +0.008        0.000        +0.036      --        --         729,900     `route_third.rst`
third run, repair at GRT   groute       -0.477        -1.43        +0.050      0         --         --          `route_third.rst`
third run, before ECO      routed       +0.105        0.000        +0.005      0         --         --          `route_third.rst`
third run, sign-off        sign-off     +0.097        0.000        +0.035      0         not run    738,129     `route_third.rst`
closure run                clock tree   -0.136        -0.136       +0.026      --        --         724,343     `route_closure.rst`
closure run, GRT repair    groute       -0.340        -48.72       +0.050      0         --         --          `route_closure.rst`
closure run, before ECO    routed       +0.109        0.000        +0.018      0         --         --          `route_closure.rst`
closure run, sign-off      sign-off     +0.012        0.000        see below   0         0          727,964     `route_closure.rst`
final run, sign-off        sign-off     +0.109        0.000        +0.018      0         0          727,964     `route_final.rst`
final run, --release       sign-off     +0.109        0.000        +0.018      0         0          727,964     `route_final.rst`
release 1.1, GRT repair    groute       -0.335        -49.78       +0.036      0         --         --          `route_release_1_1.rst`
release 1.1, before ECO    routed       +0.076        0.000        +0.025      0         0          --          `route_release_1_1.rst`
release 1.1, sign-off      sign-off     +0.076        0.000        +0.036      0         0          727,600     `route_release_1_1.rst`
release 1.1, --release     sign-off     +0.076        0.000        +0.036      0         0          727,600     `route_release_1_1.rst`
release 1.2, ECO 1         routed       +0.078        0.000        +0.036      0         0          --          `eco1_release_1_2.rst`
release 1.2, sign-off      sign-off     +0.078        0.000        +0.036      0         0          728,346     `eco1_release_1_2.rst`
release 1.3, sign-off      sign-off     +0.078        0.000        +0.036      0         0          728,346     `atpg_release_1_3.rst`
release 1.4, ECO 2         routed       +0.030        0.000        +0.033      --        0          --          `eco2_release_1_4.rst`
release 1.4, sign-off      sign-off     +0.030        0.000        +0.033      0         0          728,841     `eco2_release_1_4.rst`
release 1.4, --release     sign-off     +0.030        0.000        +0.033      0         0          728,841     `eco2_release_1_4.rst`
release 2.0, tree          clock tree   +0.179        0.000        +0.007      --        --         673,703     `power_release_2_0.rst`
release 2.0, groute        groute       -0.147        -2.392       +0.042      0         --         --          `power_release_2_0.rst`
release 2.0, ECO rounds    routed       +0.107        0.000        +0.034      --        0          --          `power_release_2_0.rst`
release 2.0, sign-off      sign-off     +0.107        0.000        +0.034      0         0          678,366     `power_release_2_0.rst`
release 2.0, --release     sign-off     +0.107        0.000        +0.034      0         0          678,366     `power_release_2_0.rst`
release 2.1, tree          clock tree   +0.088        0.000        +0.048      --        --         676,820     `tap_release_2_1.rst`
release 2.1, groute        groute       -0.362        -11.05       +0.042      0         --         --          `tap_release_2_1.rst`
release 2.1, ECO rounds    routed       +0.109        0.000        +0.030      --        0          --          `tap_release_2_1.rst`
release 2.1, sign-off      sign-off     +0.109        0.000        +0.030      0         0          681,717     `tap_release_2_1.rst`
release 2.1, --release     sign-off     +0.109        0.000        +0.030      0         0          681,717     `tap_release_2_1.rst`
release 2.2, ECO rounds    routed       +0.183        0.000        +0.032      --        0          --          `ring_release_2_2.rst`
release 2.2, sign-off      sign-off     +0.183        0.000        +0.032      0         0          681,763     `ring_release_2_2.rst`
release 2.2, --release     sign-off     +0.183        0.000        +0.032      0         0          681,763     `ring_release_2_2.rst`
=========================  ===========  ============  ===========  ==========  ========  =========  ==========  ================================

Release 2.2's placement, clock tree and global routes equal release 2.1's, so its rows start at the ECO rounds.

The closure run's sign-off row gave -0.170 ns in the hold column until release 1.1, which is that run's one miss at the slow corner, not the fast-corner figure the header names. Its record gives no fast-corner hold figure from sign-off, so the cell now points here.

``signoff.csv`` is written by ``signoff run signoff/yambol_rx.toml --record`` and holds the main figures of the last whole run, which the ``record`` check compares against. ``make signoff`` does not record, so the check holds every run to the file, and the figures are recorded by hand after a change that moves them. Its ``yambol_rx`` rows are release 2.2's, recorded by ``signoff run signoff/yambol_rx.toml --record`` on the release 2.2 run's database after ``make signoff`` had passed on it. The ``yambol_rx_eco1`` and ``yambol_rx_eco2`` rows are release 1.4's, whose configurations live at commit 2f5c304.
