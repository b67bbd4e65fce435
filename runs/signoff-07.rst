Sign-off 07: release runs of both levels, the top of top-route-05
==================================================================

The databases: the tile of runs/tile-route-05 (unchanged since runs/signoff-05) and the top of
runs/top-route-05 (the flow of 54f45ea, every stage again on the tile's views with derated check arcs), with
``make gds LEVEL=mlse_top``. ``signoff run --release`` applies the release bars and compares its figures with
runs/signoff.csv; it refuses ``--record`` in the same run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Tile
----

``signoff run signoff/mlse_tile.toml --release -j 4 --out build/signoff/tile-rel-01``, from f2b01be's tree
(the tile's RTL, flow and databases as in signoff-05), with the top's flow running beside it::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  equiv        5 of 5 items passed, 120 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  crossings    2 of 2 items passed, 176 s
    PASS  lvs          7 of 7 items passed, 187 s
    PASS  parasitics   3 of 3 items passed, 503 s
    PASS  electrical   13 of 13 items passed, 503 s
    PASS  slack        30 of 30 items passed, 504 s
    PASS  corners      11 of 11 items passed, 504 s
    PASS  coverage     3 of 3 items passed, 761 s
    PASS  bench        15 of 15 items passed, 777 s
    PASS  power        3 of 3 items passed, 912 s
    PASS  exceptions   3 of 3 items passed, 1026 s
    PASS  clocks       10 of 10 items passed, 1026 s
    PASS  constrained  19 of 19 items passed, 1026 s
    PASS  sdc          20 of 20 items passed, 1026 s
    PASS  ir           2 of 2 items passed, 1077 s
    PASS  rtl          5 of 5 items passed, 1187 s
    PASS  routing      6 of 6 items passed, 1279 s
    PASS  gatesim      24 of 24 items passed, 1382 s
    PASS  drc          3 of 3 items passed, 1412 s
    PASS  mutants      2 of 2 items passed, 1437 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=64000 die_area_um2=17646 core_area_um2=17077 cell_area_um2=9010.3 wire_length_um=3.774e+05 power_mw=34.968 period_ns=0.889 setup_slack_ns=0.003293 hold_slack_ns=0.006332 timed_endpoints=21034 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check compared 16 figures with those that signoff-05 recorded, all within 2%. The tile's views
were written again before it (derated check arcs), which no tile check reads.

Top
---

The recorded run without DRC (the release bars need a record, and no DRC figure goes into it):
``signoff run signoff/mlse_top.toml --record -j 6 --only`` every check but ``drc``, ``--out
build/signoff/top-08``. Two earlier starts of it, beside the release run, flat timing and the hand-off,
were killed by the kernel for memory (``Out of memory: Killed process 20924 (python3)``, 11.5 GB); the third
ran with only the release run beside it::

    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=10615 die_area_um2=2.8102e+05 core_area_um2=2.7855e+05 cell_area_um2=3523.3 wire_length_um=4.4813e+05 power_mw=436.92 period_ns=0.889 setup_slack_ns=0.003861 hold_slack_ns=0.007683 timed_endpoints=14370 exceptions=10 excepted_endpoints=32 max_delays_ns=10.835
    SIGNOFF PARTIAL mlse_top (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

The release run, ``signoff run signoff/mlse_top.toml --release -j 8 --out build/signoff/top-rel-01``, every
check, started beside it::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  electrical   13 of 13 items passed, 64 s
    PASS  parasitics   3 of 3 items passed, 64 s
    PASS  slack        36 of 36 items passed, 66 s
    PASS  corners      11 of 11 items passed, 69 s
    PASS  placement    4 of 4 items passed, 134 s
    PASS  grid         7 of 7 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  crossings    4 of 4 items passed, 188 s
    PASS  bench        15 of 15 items passed, 253 s
    PASS  clocks       10 of 10 items passed, 372 s
    PASS  constrained  19 of 19 items passed, 400 s
    PASS  macros       7 of 7 items passed, 424 s
    PASS  exceptions   3 of 3 items passed, 424 s
    PASS  gatesim      24 of 24 items passed, 475 s
    PASS  sdc          20 of 20 items passed, 476 s
    PASS  rtl          6 of 6 items passed, 484 s
    PASS  coverage     3 of 3 items passed, 500 s
    PASS  power        3 of 3 items passed, 521 s
    PASS  routing      6 of 6 items passed, 865 s
    PASS  lvs          7 of 7 items passed, 979 s
    PASS  mutants      2 of 2 items passed, 1197 s
    PASS  ir           2 of 2 items passed, 1210 s
    PASS  drc          3 of 3 items passed, 4390 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=10615 die_area_um2=2.8102e+05 core_area_um2=2.7855e+05 cell_area_um2=3523.3 wire_length_um=4.4813e+05 power_mw=436.92 period_ns=0.889 setup_slack_ns=0.003861 hold_slack_ns=0.007683 timed_endpoints=14370 exceptions=10 excepted_endpoints=32 max_delays_ns=10.835
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +3.9 ps and hold +7.7 ps, every port register within the window (clocks, 10 of 10), DRC in 4,390 s on
567 of 2,835 windows as the deck draws them; the record check compared 17 figures with the record that
top-08 had just written. The top is signed off on these databases: SIGNOFF PASS with the release bars.

Hand-off
--------

``make handoff HANDOFF_RUN=signoff-07 THREADS=2`` from 4201fcc (its manifest: the tree dirty, one changed
file, a run record being written). Every Liberty's check arcs were derated and compared underated::

    timing model: build/handoff_work/write/mlse_tile/views/mlse_tile_fast.lib, 424 check arcs derated (largest change +16.6 ps), 424 compared underated (largest difference 0.000 ps)
    timing model: build/handoff_work/write/mlse_tile/views/mlse_tile_slow.lib, 424 check arcs derated (largest change +25.1 ps), 424 compared underated (largest difference 0.000 ps)
    timing model: build/handoff_work/write/mlse_tile/views/mlse_tile_typical.lib, 424 check arcs derated (largest change +18.9 ps), 424 compared underated (largest difference 0.000 ps)
    timing model: build/handoff/mlse_top/mlse_top_fast.lib, 1925 check arcs derated (largest change +36.9 ps), 1925 compared underated (largest difference 0.000 ps)
    timing model: build/handoff/mlse_top/mlse_top_slow.lib, 1925 check arcs derated (largest change +54.8 ps), 1925 compared underated (largest difference 0.000 ps)
    timing model: build/handoff/mlse_top/mlse_top_typical.lib, 1925 check arcs derated (largest change +43.6 ps), 1925 compared underated (largest difference 0.000 ps)

The tile's three Liberty files equal those of ``make tile-views`` (written with the margins taken from the
slacks, before 4201fcc) within 0.00015 ps in every value.

Hand-off check
--------------

``make handoff-check THREADS=8`` on those views. Its flat sessions (``scripts/flat_timing.tcl`` on the
hand-off's netlists and SPEF, mode func) read, from their result files::

    SS: setup_wns_ps 3.9, setup_failing_endpoints 0
        top_to_tile 17.4 from u_reset_control.g_row[0].row_rst_n_reg/QN to g_tile[3].u_tile/u_bank_copy.cross_terms[10]_reg/D
        tile_to_top 113.8 from g_tile[0].u_tile/u_output.decision_data[3]_reg/QN to g_tile[0].u_decision_port.pin_data[3]_reg/D
        worst_path 3.9 from top u_config_decoder.write_data[60]_reg/QN to top u_energy_unit.u_pipeline_gate.u_icg/ENA
    FF: hold_wns_ps 7.7, hold_failing_endpoints 0
        top_to_tile 18.4 from u_bank_broadcast.row_data[135]_reg/QN to g_tile[9].u_tile/u_bank_copy.g_beat[5].beat_data[7]_reg/D

Both misses of signoff-06's flat timing are gone: the path inside ``g_tile[8]`` no longer leads, and the
row reset into ``g_tile[0]`` is not among the worst hold paths. The check itself printed, for a session
that had ended::

    handoff-check: flat SS: exit code 0
    FAIL flat SS: build/handoff_work/check/flat/func_SS.result stops before its end

The result file's last line is ``end`` with a trailing space, which ``check.sh`` compares exactly. The same
line failed both flat sessions of signoff-06's hand-off check, where they had been put down to the flat
timing misses; the agreement step, which trims the line, read them.

CI
--

``.ci/run`` in a clean clone of 4201fcc with an empty HOME and ``THREADS=4``, beside the hand-off check::

    ci: 9 passed, 0 failed

The hand-off check's agreement step, on the same views::

    handoff-check: agreement: top_to_tile setup at SS: flat 17.4 ps, tile Liberty 23.4 ps (flat's path 23.4 ps), difference +6.0 ps
    handoff-check: agreement: tile_to_top setup at SS: flat 113.8 ps, tile Liberty 113.3 ps (flat's path 113.3 ps), difference -0.5 ps
    handoff-check: agreement: top_to_tile hold at FF: flat 18.4 ps, tile Liberty 16.1 ps (flat's path 16.6 ps), difference -2.3 ps
    handoff-check: agreement: tile_to_top hold at FF: flat 19.4 ps, tile Liberty 26.0 ps (flat's path 26.0 ps), difference +6.6 ps
    handoff-check: FAIL, 2 sessions failed (manifest lef top_flow gds liberty timing agreement)

The two failed sessions are the flat ones above, failed by the compare of their last line. It now strips
white space before it compares (``scripts/handoff/check.sh``); a file whose last line is ``setup 1`` still
fails it and one ending ``end `` passes, as tried by hand. The rerun of the timing and agreement steps
(``HANDOFF_STEPS="timing agreement"``) had not ended when this record was committed.
