Sign-off 06: the top on the ECO stage with its round, and the project's checks
==============================================================================

The databases: the tile of runs/tile-route-05 (signed off in runs/signoff-05) and the top of
runs/top-route-04 with the ECO stage of bffd4ec (extraction apart, port clocks by swaps), ``make gds
LEVEL=mlse_top``. The top's flow is that of 42e8c99 with that ECO stage; RTL of 3b6cdce with the
assertion change of 3f08e10.

Top sign-off
------------

A first run (``--out build/signoff/top-06``) was stopped after its clocks check: port skew passed on all
items, but the pending row written for it was still in signoff/pending when the run started, and a row
with nothing under it fails its check::

    FAIL  clocks       10 of 11 items passed, 211 s
            fail pending/port_skew/*: nothing fails under the pending row mlse_top:clocks:port_skew/*: remove the row

With signoff/pending empty, ``signoff run signoff/mlse_top.toml -j 8 --record --out build/signoff/top-07``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  parasitics   3 of 3 items passed, 68 s
    PASS  electrical   13 of 13 items passed, 68 s
    PASS  slack        36 of 36 items passed, 70 s
    PASS  corners      11 of 11 items passed, 71 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  clocks       10 of 10 items passed, 280 s
    PASS  constrained  19 of 19 items passed, 282 s
    PASS  bench        15 of 15 items passed, 312 s
    PASS  exceptions   3 of 3 items passed, 336 s
    PASS  sdc          20 of 20 items passed, 415 s
    PASS  crossings    4 of 4 items passed, 416 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  macros       7 of 7 items passed, 452 s
    PASS  rtl          6 of 6 items passed, 464 s
    PASS  gatesim      24 of 24 items passed, 464 s
    PASS  power        3 of 3 items passed, 488 s
    PASS  coverage     3 of 3 items passed, 493 s
    PASS  routing      6 of 6 items passed, 944 s
    PASS  lvs          7 of 7 items passed, 1084 s
    PASS  ir           2 of 2 items passed, 1223 s
    PASS  mutants      2 of 2 items passed, 1271 s
    PASS  drc          3 of 3 items passed, 4742 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=10615 die_area_um2=2.8102e+05 core_area_um2=2.7855e+05 cell_area_um2=3512.1 wire_length_um=4.4653e+05 power_mw=436.85 period_ns=0.889 setup_slack_ns=0.00306 hold_slack_ns=0.005763 timed_endpoints=14370 exceptions=10 excepted_endpoints=32 max_delays_ns=10.835
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off: SIGNOFF PASS, 29 checks, with DRC passing in 4,742 s and levels reading the
tile's passing run. Setup, hold, transition and the port registers' window pass at the top for the first
time; sign-off reads setup +3.1 ps and hold +5.8 ps. The mutant survivors are those of signoff-04 (11, 14, 90, 91, 99, 100 and 103); the check
passes with them, and they stay listed in doc/verification.rst (the top's survivors and why each is left).

Project checks
--------------

On the same databases, each run once:

=============================== ======== ===============================================================
check                           result   figures
=============================== ======== ===============================================================
make scan-flush                 PASS     every chain, 102 s
make reset-x                    PASS     77 s
make workload-figures           PASS     45 s
make loop-slack                 PASS     80 s
make cell-mix                   FAIL     tile utilization 53.13% of the core, above 52%; SLVT tile
                                         11.29%, top 0.95% (limit 28%)
make flat-timing                FAIL     func SS setup -1.6 ps (3 endpoints, inside g_tile[8] on loop
                                         1); func FF hold -1.5 ps (3, row reset register of row 0 into
                                         g_tile[0]); shift SS met (+4,601.6 ps); shift FF hold -1.5 ps
                                         (the same 3)
make idle-power                 PASS     TT: block 6.041 of 475.078 mW (1.27%), 12 tiles 3.034 of
                                         457.385 mW (0.66%)
make clock-report               FAIL     boundary registers from -70.9 to +60.4 ps of their mean
                                         687.8 ps at SS (-80.0 to +35.9 at FF), limit 44.5 ps: the
                                         tiles' own boundary registers span 616.9 to 748.2 ps at SS
                                         (their tree's skew, 131.4 ps); root gates' gating setup
                                         +218.0 ps, hold +479.9 ps
make handoff                    done     23 files in build/handoff, manifest names bffd4ec (tree
                                         dirty: README and records being written) and run signoff-06
make handoff-check              FAIL     LEF, GDS, Liberty and the tile's timing read back
                                         (tile setup +3.4 ps, hold +6.4 ps); failed on the manifest,
                                         whose run had no committed record yet, and on its flat
                                         sessions, which stop on the flat timing misses, so the
                                         views' agreement with flat timing was not judged; on the
                                         views the row reset into g_tile[0] has +16.7 ps of hold at
                                         FF, flat -1.5 ps
=============================== ======== ===============================================================

Flat timing, lines of the sessions::

    flat-timing: func_SS: setup_wns_ps -1.6
    flat-timing: func_SS: worst_path -1.6 from g_tile[8].u_tile/u_window_control.g_select[3].u_copy.q[0]_reg/QN to g_tile[8].u_tile/u_metric_array.transition_metric[156]_reg/D
    flat-timing: func_SS: top_to_tile 12.1 failing 0 from u_reset_control.g_row[0].row_rst_n_reg/QN to g_tile[3].u_tile/u_bank_copy.cross_terms[10]_reg/D
    flat-timing: func_FF: hold_wns_ps -1.5
    flat-timing: func_FF: top_to_tile -1.5 failing 3 from u_reset_control.g_row[0].row_rst_n_reg/QN to g_tile[0].u_tile/u_window_control.projection_swap_reg/D
    flat-timing: shift_FF: hold_wns_ps -1.5

The setup miss lies inside a tile, where the tile alone has +3.3 ps at worst; the hold miss is the row
reset into the nearest tile, which the top's own sign-off, on the tile's views, passes. Both are of the
size that flat timing read worse inside a block before (4 to 6 ps). Closing them needs a larger setup
margin in the tile's ECO stage and a larger hold margin on the row resets in the top's, each a new run of
the tile's or the top's ECO stage and everything after it, which was not started in this session.

Idle power (``make idle-power``), TT::

    TT, mW                       clock tree sequential combinational    leakage      total  ratio %
    idle, 12 tiles                    0.000      0.000         0.000      3.034      3.034     0.66
    workload, 12 tiles               55.743     80.309       319.280      2.052    457.385
    idle, top's own                   2.260      0.705         0.000      0.041      3.007     17.0
    workload, top's own               5.580      3.793         8.285      0.035     17.692
    idle, block                       2.260      0.705         0.000      3.075      6.041     1.27
    workload, block                  61.323     84.102       327.565      2.087    475.078
    idle-power: PASS limit 15% at TT, tiles 3.034 / 457.385 mW = 0.66%, block 6.041 / 475.078 mW = 1.27%

CI
--

``.ci/run`` in a clean clone of bffd4ec with an empty HOME: 9 steps passed, about 15 minutes
(tile_flow 865 s, signoff_function 531 s), with the top's sign-off and flat timing running beside it.

Hand-off from the committed tree
--------------------------------

``make handoff`` again from 5a5fcad (its manifest says the tree was dirty: two documents were being
edited), then ``make handoff-check``. The manifest, LEF, the top's own flow on the views, GDS, Liberty and
the tile's timing passed; three items failed::

    FAIL flat SS: build/handoff_work/check/flat/func_SS.result stops before its end
    FAIL flat FF: build/handoff_work/check/flat/func_FF.result stops before its end
    FAIL agreement: top_to_tile setup at SS differs from flat timing by +26.3 ps, more than 17.78 ps (2% of 889 ps)
    handoff-check: FAIL, 3 sessions failed (manifest lef top_flow gds liberty timing agreement)

The agreement lines::

    handoff-check: agreement: top_to_tile setup at SS: flat 12.1 ps, tile Liberty 38.4 ps (flat's path 38.4 ps), difference +26.3 ps
    handoff-check: agreement: tile_to_top setup at SS: flat 111.3 ps, tile Liberty 125.3 ps (flat's path 125.3 ps), difference +14.0 ps
    handoff-check: agreement: top_to_tile hold at FF: flat -1.5 ps, tile Liberty 12.8 ps (flat's path 16.7 ps), difference +14.3 ps
    handoff-check: agreement: tile_to_top hold at FF: flat 8.9 ps, tile Liberty 13.3 ps (flat's path 13.3 ps), difference +4.4 ps

The flat sessions stop because flat timing fails (above). On every boundary class the top timed on the
tile's Liberty reads better than flat timing, by 4.4 to 26.3 ps, and on the top-to-tile setup at SS by more
than the 2% that the check allows. The cause was not traced in this session.
