Sign-off 10: the top's sign-off, own checks and hand-off on the databases of top-views-03
=========================================================================================

runs/top-views-03 built the top on the tile's table views (branch ``top-views-01``, flow of 8efbace), and
its ECO stage ended with setup +5.4 ps, hold +1.7 ps and 0 router markers. This run takes that database,
unchanged, through flat timing, the top's recorded sign-off run, the project's own checks by their make
targets, the tile's release run and the hand-off. The tile's database is that of runs/top-views-01 (the
tile of tile-route-05 with its ECO stage's SPEF read into both corners, 43f87d9), whose sign-off run there
matched the record to the digit. Every run below is from 8efbace's flow files; the commits after it up to
this run change records and documents only. The branch was merged into main by fast-forward at 0ec1384.

Databases::

    build/mlse_tile/11_eco.odb   sha256 f87d6ac98692, 75,577 cells, 75,153 of 75,153 signal nets routed
    build/mlse_top/11_eco.odb    sha256 3d9947d5f89d, 25,022 cells, 25,354 of 25,354 signal nets routed

Recorded sign-off run
---------------------

``signoff run signoff/mlse_top.toml --record -j 6 --out build/signoff/top-views-03`` at 8efbace's flow
(commit 93263ba), 106 min (11:03 to 12:49 UTC), beside flat timing and the own checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 27 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  parasitics   3 of 3 items passed, 95 s
    PASS  electrical   13 of 13 items passed, 95 s
    PASS  slack        36 of 36 items passed, 96 s
    PASS  corners      11 of 11 items passed, 96 s
    PASS  crossings    4 of 4 items passed, 106 s
    PASS  placement    4 of 4 items passed, 111 s
    PASS  grid         7 of 7 items passed, 266 s
    PASS  clocks       10 of 10 items passed, 398 s
    PASS  constrained  19 of 19 items passed, 398 s
    PASS  exceptions   3 of 3 items passed, 398 s
    PASS  sdc          20 of 20 items passed, 399 s
    PASS  macros       7 of 7 items passed, 412 s
    PASS  bench        15 of 15 items passed, 447 s
    PASS  equiv        6 of 6 items passed, 496 s
    PASS  gatesim      24 of 24 items passed, 502 s
    PASS  power        3 of 3 items passed, 525 s
    PASS  coverage     3 of 3 items passed, 538 s
    PASS  rtl          6 of 6 items passed, 609 s
    PASS  routing      6 of 6 items passed, 804 s
    PASS  lvs          7 of 7 items passed, 909 s
    PASS  ir           2 of 2 items passed, 1240 s
    PASS  mutants      2 of 2 items passed, 1655 s
    PASS  drc          3 of 3 items passed, 6172 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=10615 die_area_um2=2.8102e+05 core_area_um2=2.7855e+05 cell_area_um2=3522.9 wire_length_um=4.518e+05 power_mw=436.96 period_ns=0.889 setup_slack_ns=0.005419 hold_slack_ns=0.001732 timed_endpoints=14370 exceptions=10 excepted_endpoints=32 max_delays_ns=10.835
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against the earlier release's recorded run (runs/signoff-09), runs/signoff.csv changed in four figures:
setup slack +18.8 to +5.4 ps, hold slack +10.1 to +1.7 ps, cell area 3,523.6 to 3,522.9 um^2 and power
436.89 to 436.96 mW. The clocks check: port registers within 29.2 ps of their mean at SS (worst
``g_tile[1].u_decision_port.pin_data[3]_reg``, mean 719.9 ps), 27.0 ps at TT (mean 536.5 ps) and 27.0 ps
at FF (mean 430.9 ps), against 44.45 ps; clock slew at TT 37.4 ps at worst against 60. The ir check:
VDD 1.26% (at g_tile[9]), VSS 1.54% (at g_tile[8]). The power check: 100% of 68,213 pins annotated. The
mutant survivors are the seven of signoff-07 and signoff-09 (11, 14, 90, 91, 99, 100, 103,
doc/verification.rst).

The tile's release run
----------------------

``signoff run signoff/mlse_tile.toml --release -j 4 --out build/signoff/tile-rel-03`` on the release's
tile (tile-rel-03) at 4189aab, 24 min (12:45 to 13:10 UTC), beside the top's recorded run and hand-off; its last
lines::

    PASS  routing      6 of 6 items passed, 1377 s
    PASS  drc          3 of 3 items passed, 1406 s
    PASS  gatesim      24 of 24 items passed, 1416 s
    PASS  mutants      2 of 2 items passed, 1446 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=64000 die_area_um2=17646 core_area_um2=17077 cell_area_um2=9010.3 wire_length_um=3.774e+05 power_mw=34.968 period_ns=0.889 setup_slack_ns=0.003293 hold_slack_ns=0.006332 timed_endpoints=21034 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's figures are those of its record (runs/signoff.csv, from signoff-05) to the digit.

The top's release run
---------------------

``signoff run signoff/mlse_top.toml --release -j 10 --out build/signoff/top-rel-03`` (top-rel-03) at
0ec1384, whose runs/signoff.csv holds the recorded run's figures, 62 min (12:50 to 13:52 UTC), beside the
tile's release run and the hand-off; some of its lines::

    PASS  electrical   13 of 13 items passed, 73 s
    PASS  slack        36 of 36 items passed, 74 s
    PASS  clocks       10 of 10 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 831 s
    PASS  ir           2 of 2 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 3454 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=10615 die_area_um2=2.8102e+05 core_area_um2=2.7855e+05 cell_area_um2=3522.9 wire_length_um=4.518e+05 power_mw=436.96 period_ns=0.889 setup_slack_ns=0.005419 hold_slack_ns=0.001732 timed_endpoints=14370 exceptions=10 excepted_endpoints=32 max_delays_ns=10.835
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

main was fast-forwarded to 0ec1384 and its ``build/`` linked to this build's folder. Then, in main's
clean tree, ``make handoff HANDOFF_RUN=top-views-03 HANDOFF_THREADS=2`` and ``make handoff-check
HANDOFF_THREADS=4`` (12:50 to 13:52 UTC)::

    handoff: commit 0ec1384a43e16debd6690ed3cd6e8f35dea2db62, tree clean, run top-views-03
    handoff: 23 files in build/handoff/manifest.txt
    handoff-check: gds mlse_top: 12 instances of mlse_tile
    handoff-check: timing mlse_tile func slow: setup_wns_ps 3.4
    handoff-check: timing mlse_tile func fast: hold_wns_ps 6.4
    handoff-check: timing mlse_top func slow: setup_wns_ps 5.4
    handoff-check: agreement: top_to_tile setup at SS: flat 17.1 ps, tile Liberty 13.9 ps (flat's path 13.9 ps), difference -3.2 ps
    handoff-check: agreement: tile_to_top setup at SS: flat 144.9 ps, tile Liberty 144.8 ps (flat's path 144.8 ps), difference -0.1 ps
    handoff-check: agreement: top_to_tile hold at FF: flat 46.0 ps, tile Liberty 35.8 ps (flat's path 50.1 ps), difference -10.2 ps
    handoff-check: agreement: tile_to_top hold at FF: flat 42.8 ps, tile Liberty 50.0 ps (flat's path 50.0 ps), difference +7.2 ps
    handoff-check: PASS (manifest lef top_flow gds liberty timing agreement)

Against the earlier release's hand-off (runs/signoff-09: +5.6, -0.4, -12.4, +6.6 ps) the top-to-tile setup
now reads worse on the tile's Liberty than flat (-3.2 ps), as the table arcs intend, where the scalar arcs
read it better.

Flat timing
-----------

``make flat-timing STA_THREADS=4`` on the release's databases (36 min, 11:03 to 11:39 UTC, beside the
recorded sign-off run)::

    flat-timing: func_SS: setup_wns_ps 5.4, 0 failing endpoints
                 top_to_tile 17.1 from u_bank_broadcast.row_data[154]_reg/QN to g_tile[11].u_tile/u_bank_copy.g_beat[3].beat_data[26]_reg/D
                 tile_to_top 144.9 from g_tile[0].u_tile/u_output.decision_valid_reg/QN to g_tile[0].u_decision_port.pin_valid_reg/D
                 worst_path 5.4 from top u_energy_unit.vector_b[2]_reg/QN to top u_energy_unit.partial_im_low[15]_reg/D
    flat-timing: func_FF: hold_wns_ps 1.7, 0 failing endpoints
                 top_to_tile 46.0, tile_to_top 42.8
                 worst_path 1.7 from top u_config_decoder.write_data[60]_reg/QN to top u_config_decoder.header_opcode[5]_reg/SI
    flat-timing: shift_SS: setup_wns_ps 4536.4, 0 failing endpoints
    flat-timing: shift_FF: hold_wns_ps 1.7, 0 failing endpoints (the same scan link)
    flat-timing: PASS, 4 sessions

Flat timing and the ECO stage on the table views agree: the same worst path at SS (+5.4 ps in both), the
bank bus into g_tile[11] at +17.1 ps flat against +13.9 ps on the views (the views 3.2 ps on the
pessimistic side, as runs/top-views-01 found on g_tile[0]), and the same scan link at +1.7 ps at FF. The row
reset and the spine's reset into the copies are off every list of worst paths.

Own checks
----------

By their make targets on the release's databases, one after another at 4 threads, beside the sign-off run (11:54 to
12:45 UTC; reset-x and workload-figures, which read no database, at 2 threads)::

    clock-report: PASS, 4 sessions
        top_SS: boundary_window_ps 44.5 mean 713.1 earliest -31.0 latest 27.9
        top_FF: boundary_window_ps 44.5 mean 457.6 earliest -31.8 latest 24.9
        top_SS: gating_setup_worst_ps 198.2, gating_hold_worst_ps 500.1; top_FF: gating_hold_worst_ps 280.1
        top_SS: spine_registers 2872, mean 719.5, 514.9 to 774.4; boundary_tile_registers mean 713.1, 682.1 to 741.1
        top_FF: spine_registers 2872, mean 430.7, 299.9 to 464.1; boundary_tile_registers mean 457.8, 427.7 to 482.5
    scan-flush: PASS mlse_tile 1 chain of 5236, mlse_top 14 chains of 1219/1231/5271, every bit known and right
    cell-mix: FAIL tile: utilization 53.13% of the core, above 52% (SLVT tile 11.30%, top 1.02%)
    reset-x: PASS good RTL, mlse_top 398 cycles, mlse_tile 277 cycles, 0 unknown control outputs
    workload-figures: PASS pairs_per_cycle 9.882, latency_cycles 75

CI
--

``.ci/run`` in a clean clone of a8eb8d9 (``/work`` beside the project, so that sign-off's lock check has
its lock), with ``HOME`` set to an empty folder and only ``PATH`` kept, 596 s (13:53 to 14:03 UTC)::

    pass model_tests (16 s)
    pass vectors_current (9 s)
    pass tile_flow (479 s)
    pass check_cases (21 s)
    pass top_synth (8 s)
    pass early_tile (41 s)
    pass early_top (22 s)
    pass signoff_function (386 s)
    pass tile_coverage (58 s)
    ci: 9 passed, 0 failed

A first start, in a clone under /var/cache, was stopped after a few seconds and its clone removed so that
the run would stand beside the project; its shell went on long enough to append eight FAIL lines (no
build folder) to the same log file, which the run above then followed. The lines above are the second
run's.
