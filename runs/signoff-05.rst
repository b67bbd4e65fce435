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

Top, first run (stopped)
------------------------

``signoff run signoff/mlse_top.toml -j 8 --record --out build/signoff/top-05`` on the database of
runs/top-route-04 (ECO stage with its round). It was stopped during DRC, after 26 checks, once routing
had failed, since the cause was found and a new ECO stage needed::

    PASS  electrical   13 of 13 items passed, 67 s
    PASS  slack        36 of 36 items passed, 68 s
    OPEN  clocks       8 of 10 items passed, 274 s
            fail port_skew/func/SS/clk: 0.047377 ns (at most 0.04445), u_config_decoder.response_last_reg/CLK at 0.7449, mean 0.6975; 3 of 595 port registers over [open: ...]
            fail port_skew/func/FF/clk: 0.04843 ns (at most 0.04445), g_tile[5].u_decision_port.pin_data[1]_reg/CLK at 0.4681, mean 0.4197; 5 of 595 port registers over [open: ...]
    FAIL  routing      5 of 14 items passed, 908 s
            fail rules/Corner_Spacing/M3: 1213 in .../routing/violations.txt: _00028_ and _00036_ at 24.975 7.191 um, ...
            fail rules/Min_Area/M2: 14256 in .../routing/violations.txt: _00000_ at 10.989 225.495 um, ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Lock, size, structure, design, parasitics, corners, placement, crossings, grid, bench, equiv, constrained,
power, exceptions, sdc, macros, rtl, gatesim, coverage, lvs, ir and mutants passed. Setup, hold and
transition pass at the top for the first time. Routing failed because the ECO stage extracted after its
round's route and then saved the database: extraction drops the router's patches (minimum-area and
corner fixes) from the database it runs on, the final stage's as well as the round's. The stage now
extracts in a session of its own from a copy of the database (``extract_apart`` in
``flow/mlse_top/eco.tcl``). No record was written, since the run did not end.

Flat timing on the same databases (``make flat-timing STA_THREADS=4``), func at SS::

    setup_wns_ps -1.6
    setup_failing_endpoints 3
    top_to_tile 12.1 failing 0 from u_reset_control.g_row[0].row_rst_n_reg/QN to g_tile[3].u_tile/u_bank_copy.cross_terms[10]_reg/D
    tile_to_top 121.3 failing 0 from g_tile[0].u_tile/u_output.decision_data[3]_reg/QN to g_tile[0].u_decision_port.pin_data[3]_reg/D
    worst_path -1.6 from g_tile[8].u_tile/u_window_control.g_select[3].u_copy.q[0]_reg/QN to g_tile[8].u_tile/u_metric_array.transition_metric[156]_reg/D

The bank bus into the tiles now has 12.1 ps or more (it missed by 133.5 ps in signoff-04). The three
misses are inside one tile (``g_tile[8]``), on loop 1, where the tile's own sign-off reads +3.3 ps at
worst; the 4.9 ps between the two is of the size that flat timing read worse inside a block for hold
before. The path was not traced further.
