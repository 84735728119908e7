Metal2 fill at tile edges
=========================

The second routed run (commit 2e2c589, ``runs/route_second.rst``) failed M2Fil.a1 (65 markers), M2Fil.a2 (5) and M2Fil.b (129). The fine 1 um Metal2 fill pass was laid on a grid of its own inside each 100.8 um fill tile, and its squares met those of the next tile at the tile edges, where they merged into shapes that were too narrow, too wide or too close. Commit 762c8a2 keeps the fine pass 0.5 um inside each tile.

We ran the fill of commit 762c8a2 on the unfilled GDS of that same routed database and then sign-off's DRC alone::

    klayout -b -r flow/fill.py ... -rd input=6_final_unfilled.gds -rd output=6_final.gds
    signoff run signoff/yambol_rx.toml --only drc -j 4 --out <own folder>

Lines from the fill log and sign-off's DRC check (3,392 s)::

    Metal2: 1605396 um2 of fill for tiles of 60.1%, 46.3% of the die, lowest 800 um window 25.5% at 1200 400 um
    deck pass ran 863 KLayout rules, density
    pending/rule/M2Fil.a1 fail nothing fails under the pending row yambol_rx:drc:rule/M2Fil.a1: remove the row

==============  ==============================  ==============================
rule            second routed run (2e2c589)     tile-edge fill (762c8a2)
==============  ==============================  ==============================
M2Fil.a1        65                              0
M2Fil.a2        5                               0
M2Fil.b         129                             0
M2Fil.h         pass (lowest window 25.5%)      pass (lowest window 25.5%)
other rules     pass                            pass
==============  ==============================  ==============================

The check failed only on the three pending rows that no longer had anything under them, and those rows were removed from ``signoff/pending``. The run covered DRC alone. Sign-off notes 728 markers inside the kit's I/O cells, where a bond pad meets its cell, which it does not count.
