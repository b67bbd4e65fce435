Sign-off 08: one make signoff from a clean checkout
===================================================

``make signoff THREADS=8 SIGNOFF_RECORD=1`` in a fresh clone of 1f82489 with its ``build/`` linked to an
empty folder under /var/cache, started at 02:20 UTC. The machine had been replaced since signoff-07, so
nothing of the earlier build was left: every stage of both levels ran from the committed files. 1f82489 is
the release's flow (that of signoff-07) with ``scripts/signoff_all.sh`` running its steps side by side where
their inputs allow.

The clone stood outside the project's usual place, so sign-off's lock check found no lock to compare with
(``N/A lock``, the lock folder beside the project's root missing) in both runs. ``signoff lock`` in the working tree, whose
``signoff/*.limits.toml`` are the same files, passed (``LOCK PASS``, 0 of 2 locked files missing or
changed).

Tile
----

Every stage came out as in runs/tile-route-03 (stages 1 to 9) and runs/tile-route-05 (final and ECO), to the
last digit of each figure in the stages' reports::

    stage            seconds   cells    utilization   setup at SS (ps)   hold at FF (ps)
    synthesis             65   64,000         -              -                 -
    global place         461   71,728      50.01%         -145.7             -2.1
    resize               435   72,064      50.48%            0.0            +11.7
    detail place         106   72,064      50.48%           -4.7            +11.5
    clock                978   74,211      52.36%          -24.5             +8.4
    route              2,803        -         -              -                 -
    final, routed          -   75,577      53.13%          -40.0 (220)       -1.0 (1)
    ECO                    -   75,577      53.13%           +6.0             +3.4

The tile's GDS step took 9,531 s in all. ``make tile-views`` (303 s) wrote the three views with the same
derated check arcs as signoff-07's hand-off::

    timing model: build/mlse_tile/views/mlse_tile_fast.lib, 424 check arcs derated (largest change +16.6 ps), 424 compared underated (largest difference 0.000 ps)
    timing model: build/mlse_tile/views/mlse_tile_slow.lib, 424 check arcs derated (largest change +25.1 ps), 424 compared underated (largest difference 0.000 ps)
    timing model: build/mlse_tile/views/mlse_tile_typical.lib, 424 check arcs derated (largest change +18.9 ps), 424 compared underated (largest difference 0.000 ps)

``signoff run signoff/mlse_tile.toml -j 3 --record``, 2,006 s, beside the top's layout::

    PASS  electrical   13 of 13 items passed, 1148 s
    PASS  slack        30 of 30 items passed, 1150 s
    PASS  clocks       10 of 10 items passed, 1644 s
    PASS  gatesim      24 of 24 items passed, 1932 s
    PASS  drc          3 of 3 items passed, 1958 s
    PASS  mutants      2 of 2 items passed, 1998 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=64000 die_area_um2=17646 core_area_um2=17077 cell_area_um2=9010.3 wire_length_um=3.774e+05 power_mw=34.968 period_ns=0.889 setup_slack_ns=0.003293 hold_slack_ns=0.006332 timed_endpoints=21034 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS mlse_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The figures it wrote into runs/signoff.csv are those already there from signoff-05, so the file did not
change.

Own checks that read no database or only the tile's, beside the layouts::

    PASS reset-x (58 s)            mlse_top 398 cycles, mlse_tile 277 cycles, 0 unknown control outputs
    PASS workload-figures (46 s)   latency 75 cycles (at most 80)
    PASS loop-slack (67 s)         loop 1 +6.0 ps (824 registers), loop 2 +10.5 ps (160 registers)

Top
---

Built on those views, every stage again from synthesis; its figures are those of runs/top-route-05 wherever
that record gives them (final stage: setup -121.7 ps in 12 endpoints, hold +1.3 ps, 0 router markers; ECO
stage's own timing: setup +3.9 ps, hold +9.6 ps, one route round on 96 nets, 0 markers, port offset 37.2 ps
after its flavour swaps)::

    stage            seconds   core cells   setup at SS (ps)   hold at FF (ps)
    synthesis             10         -             -                 -
    floorplan, pins       38         -             -                 -
    power grid           266         -             -                 -
    global place          81     10,614        -1,331.5             -9.7
    resize                54     14,923            +4.1             +4.0
    detail place         375     14,922            +1.1             +4.0
    clock                466     22,372             0.0            -42.5
    route                 76         -             -                 -
    final              2,595     25,147          -121.7 (12)        +1.3 (1)
    ECO                2,415         -              +3.9             +9.6
    GDS                   18

The top's GDS step took 6,394 s in all, beside the tile's sign-off run.

Top sign-off
------------

``signoff run signoff/mlse_top.toml -j 3 --record``, 9,399 s (DRC most of it, beside the checks below)::

    N/A   lock         (no lock folder beside the clone, so nothing was compared)
    PASS  slack        36 of 36 items passed, 316 s
    PASS  clocks       10 of 10 items passed, 514 s
    PASS  ir           2 of 2 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 9393 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=10615 die_area_um2=2.8102e+05 core_area_um2=2.7855e+05 cell_area_um2=3523.3 wire_length_um=4.4813e+05 power_mw=436.92 period_ns=0.889 setup_slack_ns=0.003861 hold_slack_ns=0.007683 timed_endpoints=14370 exceptions=10 excepted_endpoints=32 max_delays_ns=10.835
    SIGNOFF PASS mlse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures equal those of signoff-07's release run, and runs/signoff.csv did not change. The run's
summary::

    signoff_all: 2 failed        (clock-report and cell-mix; every other step passed)

So both levels passed sign-off in one ``make signoff`` from a clean checkout, with --record, and the
project's own checks passed but for the clock report's window and the tile's utilization.
``signoff run --release`` was not run again on these databases.

Own checks on both levels
-------------------------

Beside the top's sign-off run, one at a time, on the rebuilt databases::

    PASS scan-flush (59 s)        mlse_tile 1 chain of 5236, mlse_top 14 chains of 1219/1231/5271
    PASS flat-timing (2,038 s)    func SS setup +3.9 ps, func FF hold +7.7 ps, shift SS setup +4,564.4 ps,
                                  shift FF hold +4.1 ps, 0 failing endpoints in each session
    FAIL clock-report (874 s)     window: boundary registers from -61.7 to +58.3 ps of their mean 705.1 ps
                                  at SS, -66.6 to +26.3 ps of 454.3 ps at FF, limit 44.5 ps; root gates'
                                  enable setup +195.2 ps, hold +502.3 ps at SS and +282.3 ps at FF
    FAIL cell-mix (6 s)           tile utilization 53.13% of the core, above 52%; SLVT tile 11.29%,
                                  top 1.06% (limit 28%)
    PASS idle-power (888 s)       block 6.069 of 475.145 mW at TT (1.28%), 12 tiles 0.66%; SS 6.32%;
                                  every pin annotated (2,989,963), no tile clock edge in the idle window

Flat timing's worst paths::

    flat-timing: func_SS: top_to_tile 17.4 failing 0 from u_reset_control.g_row[0].row_rst_n_reg/QN to g_tile[3].u_tile/u_bank_copy.cross_terms[10]_reg/D
    flat-timing: func_SS: tile_to_top 113.8 failing 0 from g_tile[0].u_tile/u_output.decision_data[3]_reg/QN to g_tile[0].u_decision_port.pin_data[3]_reg/D
    flat-timing: shift_FF: worst_path 4.1 from top test_mode to top u_coefficient_bank.g_word[0].u_gate.u_icg/SE

The clock report's figures (SS, then FF)::

    top_SS: spine_registers registers 2872 min 515.9 mean 718.1 max 779.6 skew 263.7
    top_SS: boundary_spine_registers registers 282 min 643.5 mean 667.6 max 763.5 skew 120.0
    top_SS: boundary_tile_registers registers 24060 min 652.4 mean 705.6 max 747.7 skew 95.3
    top_SS: boundary_window_ps 44.5 mean 705.1 earliest -61.7 latest 58.3
    top_FF: boundary_spine_registers registers 282 min 387.7 mean 414.7 max 470.3 skew 82.7
    top_FF: boundary_tile_registers registers 24060 min 429.5 mean 454.7 max 480.5 skew 51.1
    top_FF: boundary_window_ps 44.5 mean 454.3 earliest -66.6 latest 26.3
    tile_SS: tile_registers registers 5236 min 241.1 mean 269.7 max 288.4 skew 47.3

At SS both ends of the window are on the top's side (643.5 and 763.5 ps); the tiles' boundary set lies
within 652.4 to 747.7 ps. On signoff-06's databases the window was -70.9 to +60.4 ps at SS.

A probe (the clock report's own session at SS, on the same views, writing each boundary clock pin with its
cell and arrival) sorted the set by what clocks it; every pin in it is a scan flop's::

    set                                        registers   earliest (ps)   latest (ps)
    u_bank_broadcast (row copies)                    192        643.5          663.5
    g_tile[].u_lane_stage                             27        668.4          727.1
    g_tile[].u_decision_port                          60        684.6          714.9
    u_reset_control.g_row[] (row resets)               3        725.4          763.5
    tile registers (12 tiles)                     24,060        652.4          747.7

The early end is the bank copies in the row channels, which the clock stage leads by design; the late end
is one register, the row reset of row 2 (``u_reset_control.g_row[2].row_rst_n_reg``, 763.5 ps). Without
those two sets the window would still be missed: the tiles' boundary registers alone span 95.3 ps, against
the 89 ps that the window allows from end to end. The tile alone has 47.3 ps of skew over all its
registers at SS; how the rest divides between the 12 tile clocks and the flat session's derates was not
measured.

Hand-off
--------

``make handoff HANDOFF_RUN=signoff-08 HANDOFF_THREADS=2`` in the clone (manifest: commit 1f82489, tree
clean, 23 files), beside the top's sign-off run; then ``make handoff-check`` in the working tree::

    handoff-check: agreement: top_to_tile setup at SS: flat 17.4 ps, tile Liberty 23.4 ps (flat's path 23.4 ps), difference +6.0 ps
    handoff-check: agreement: tile_to_top setup at SS: flat 113.8 ps, tile Liberty 113.3 ps (flat's path 113.3 ps), difference -0.5 ps
    handoff-check: agreement: top_to_tile hold at FF: flat 18.4 ps, tile Liberty 16.1 ps (flat's path 16.6 ps), difference -2.3 ps
    handoff-check: agreement: tile_to_top hold at FF: flat 19.4 ps, tile Liberty 26.0 ps (flat's path 26.0 ps), difference +6.6 ps
    handoff-check: PASS (manifest lef top_flow gds liberty timing agreement)

The mended compare of the flat sessions' last line passed both sessions; every step passed, and the
views' timing of each level equals the databases' (tile setup +3.4 ps, hold +6.4 ps; top setup +3.9 ps,
hold +7.7 ps).

Layouts
-------

Checksums of the layouts this run built, for comparing a later rebuild::

    9e6e917dab9ffa390543cba59fdded54e487b0db8bbffbb93c2065410db0288e  mlse_tile/11_eco.def
    da3b4e4c15617228c883cf80ddde1ae954cbdd19c8028570a785225cc0619dd4  mlse_tile/11_eco.gds
    23db2e07e95c1ee0665c95fb71c7d211483f56a1c11bd6fca510693c4f01a8b1  mlse_top/11_eco.def
    27694ff1faaf0acf300ed2401a8db7cbde86879f11932bbe4ab3d7f4ae2f8562  mlse_top/11_eco.gds

CI
--

``.ci/run`` in another clean clone of 1f82489 with an empty HOME and ``THREADS=4``, beside the tile's
layout::

    ci: 9 passed, 0 failed
