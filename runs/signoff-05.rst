Sign-off 05: the tile passes; the top on the tile of tile-route-05
==================================================================

Tile
----

``signoff run signoff/mlse_tile.toml -j 4 --record --out build/signoff/tile-06`` on the database of
runs/tile-route-05 (flow of 42e8c99, RTL of 3b6cdce with the assertion change of 3f08e10), 1,116 s::

    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  lvs          7 of 7 items passed, 137 s
    PASS  parasitics   3 of 3 items passed, 419 s
    PASS  electrical   13 of 13 items passed, 420 s
    PASS  slack        30 of 30 items passed, 420 s
    PASS  crossings    2 of 2 items passed, 424 s
    PASS  corners      11 of 11 items passed, 424 s
    PASS  equiv        5 of 5 items passed, 608 s
    PASS  power        3 of 3 items passed, 726 s
    PASS  bench        15 of 15 items passed, 780 s
    PASS  constrained  19 of 19 items passed, 806 s
    PASS  exceptions   3 of 3 items passed, 806 s
    PASS  clocks       10 of 10 items passed, 806 s
    PASS  sdc          20 of 20 items passed, 806 s
    PASS  routing      6 of 6 items passed, 868 s
    PASS  coverage     3 of 3 items passed, 877 s
    PASS  gatesim      24 of 24 items passed, 1068 s
    PASS  drc          3 of 3 items passed, 1091 s
    PASS  mutants      2 of 2 items passed, 1116 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The lines above leave out the notes and the N/A checks other than record; ir and rtl passed as well. The
tile is signed off. The run before it (tile-05, the same database) failed only electrical's stale pending
row, runs/tile-route-05.
