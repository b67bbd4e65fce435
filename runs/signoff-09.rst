Sign-off 09: the top's sign-off, release run, own checks and hand-off on 13feeb3's ECO database
===============================================================================================

runs/top-clock-05 ended with the top's ECO database of 13feeb3 (late threshold swaps at a 25 ps margin) in
the build, its four flat timing sessions run by hand, and no sign-off run on it. This run takes that
database, unchanged, through the top's recorded sign-off run, the project's own checks by their make
targets, the top's release run and the hand-off. The tile's database is that of signoff-08 (tile-route-05's
figures), whose recorded and release runs stand (signoff-08, top-clock-04). ``make gds`` of both levels
found every stage up to date before the runs began: no stage ran again.

The recorded run and the own checks started at daf86c7, the release run at 0871b7c, the hand-off at
a6e1ea1 and CI at 5a83413. The flow files are those of 13feeb3; the commits after it up to this run change
records, documents, signoff/pending, ``boundary.tcl``'s stop condition (its figures unchanged to the byte)
and ``scripts/signoff_all.sh``'s step lines, none of them an input of a stage.

Recorded sign-off run
---------------------

``signoff run signoff/mlse_top.toml --record -j 6``, 115 min (22:08 to 00:03 UTC)::

    PASS  electrical   13 of 13 items passed, 569 s
    PASS  slack        36 of 36 items passed, 569 s
            note: timed by the project's Liberty views as given, not flat: mlse_tile
    PASS  clocks       10 of 10 items passed, 711 s
    PASS  ir           2 of 2 items passed, 1401 s
    PASS  mutants      2 of 2 items passed, 2148 s
    PASS  drc          3 of 3 items passed, 6899 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=10615 die_area_um2=2.8102e+05 core_area_um2=2.7855e+05 cell_area_um2=3523.6 wire_length_um=4.4815e+05 power_mw=436.89 period_ns=0.889 setup_slack_ns=0.018774 hold_slack_ns=0.010098 timed_endpoints=14370 exceptions=10 excepted_endpoints=32 max_delays_ns=10.835
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Of the recorded figures only the setup slack changed (+7.8 to +18.8 ps, the late swaps); runs/signoff.csv
holds it. The mutant survivors are the seven of signoff-07 (11, 14, 90, 91, 99, 100, 103,
doc/verification.rst).

Own checks
----------

One make target after another, 4 threads each, beside the sign-off run (22:10 to 23:45 UTC)::

    PASS flat-timing 3567 s
    PASS clock-report 1650 s
    PASS scan-flush 80 s
    PASS idle-power 244 s
    FAIL cell-mix 6 s
    PASS loop-slack 69 s
    PASS reset-x 59 s
    PASS workload-figures 1 s

``make flat-timing`` judged the four sessions that top-clock-05 had run by hand, with the same figures::

    flat-timing: func_SS: setup_wns_ps 8.3
    flat-timing: func_SS: setup_failing_endpoints 0
    flat-timing: func_SS: top_to_tile 13.2 failing 0 from u_reset_control.g_row[0].row_rst_n_reg/QN to g_tile[3].u_tile/u_bank_copy.cross_terms[10]_reg/D
    flat-timing: func_SS: tile_to_top 146.9 failing 0 from g_tile[0].u_tile/u_output.decision_data[3]_reg/QN to g_tile[0].u_decision_port.pin_data[3]_reg/D
    flat-timing: func_SS: worst_path 8.3 from g_tile[7].u_tile g_tile[7].u_tile/u_window_control.g_select[3].u_copy.q[0]_reg/QN to g_tile[7].u_tile g_tile[7].u_tile/u_metric_array.transition_metric[156]_reg/D
    flat-timing: func_FF: hold_wns_ps 8.5
    flat-timing: func_FF: hold_failing_endpoints 0
    flat-timing: func_FF: top_to_tile 36.2 failing 0 from u_reset_control.g_row[2].row_rst_n_reg/QN to g_tile[8].u_tile/u_window_control.projection_swap_reg/D
    flat-timing: func_FF: tile_to_top 35.7 failing 0 from g_tile[7].u_tile/u_output.decision_valid_reg/QN to g_tile[7].u_decision_port.pin_valid_reg/D
    flat-timing: func_FF: worst_path 8.5 from g_tile[4].u_tile g_tile[4].u_tile/u_metric_array.transition_metric[714]_reg/QN to g_tile[4].u_tile g_tile[4].u_tile/u_metric_array.transition_metric[726]_reg/SI
    flat-timing: shift_SS: setup_wns_ps 4592.8
    flat-timing: shift_SS: setup_failing_endpoints 0
    flat-timing: shift_SS: top_to_tile 5007.1 failing 0 from scan_in[11] to g_tile[11].u_tile/u_bank_copy.g_beat[0].beat_data[23]_reg/SI
    flat-timing: shift_SS: tile_to_top 9257.9 failing 0 from g_tile[0].u_tile/u_output.decision_data[3]_reg/QN to g_tile[0].u_decision_port.pin_data[3]_reg/D
    flat-timing: shift_SS: worst_path 4592.8 from top test_mode to g_tile[11].u_tile g_tile[11].u_tile/u_bank_copy.u_cross_gate.u_icg/SE
    flat-timing: shift_FF: hold_wns_ps 2.9
    flat-timing: shift_FF: hold_failing_endpoints 0
    flat-timing: shift_FF: top_to_tile 25.8 failing 0 from scan_in[0] to g_tile[0].u_tile/u_bank_copy.g_beat[0].beat_data[23]_reg/SI
    flat-timing: shift_FF: tile_to_top 35.7 failing 0 from g_tile[7].u_tile/u_output.decision_valid_reg/QN to g_tile[7].u_decision_port.pin_valid_reg/D
    flat-timing: shift_FF: worst_path 2.9 from top test_mode to top u_coefficient_bank.g_word[0].u_gate.u_icg/SE
    flat-timing: PASS, 4 sessions

The clock report::

    clock-report: top_SS: boundary_window_ps 44.5 mean 714.3 earliest -31.0 latest 30.3
    clock-report: top_FF: boundary_window_ps 44.5 mean 457.8 earliest -31.0 latest 31.7
    clock-report: top_SS: spine_registers registers 2872 min 515.9 mean 724.2 max 776.4 skew 260.5
    clock-report: top_FF: spine_registers registers 2872 min 301.1 mean 434.5 max 466.7 skew 165.5
    clock-report: top_SS: gating_setup_worst_ps 195.2 at u_clock_enable.g_lane[3].u_gate.u_icg
    clock-report: top_SS: gating_hold_worst_ps 502.3 at u_clock_enable.g_lane[11].u_gate.u_icg
    clock-report: top_FF: gating_hold_worst_ps 282.3 at u_clock_enable.g_lane[11].u_gate.u_icg

Idle power, loop slack, scan flush, the four-state reset run and the workload::

    idle-power: PASS limit 15% at TT, tiles 3.034 / 457.385 mW = 0.66%, block 6.060 / 475.116 mW = 1.28%
    loop-slack: tile: loop1 slack_ps 6.0 registers 824 failing 0
    loop-slack: tile: loop2 slack_ps 10.5 registers 160 failing 0
    scan-flush: PASS mlse_tile 1 chain of 5236 in 50 s, mlse_top 14 chains of 1219/1231/5271 in 26 s, 81 s
    reset-x: PASS good RTL, mlse_top 398 cycles, 0 unknown control outputs, mlse_tile 277 cycles, 0 unknown control outputs, 59 s
      PASS pairs_per_cycle 9.882 (goal bench_pairs_per_cycle, at least 9.88)
      PASS latency_cycles 75 (goal bench_max_latency_cycles, at most 80)

Cell mix fails on the tile's utilization alone, as before (signoff/pending)::

    cell-mix: tile: FAIL tile: utilization 53.13% of the core, above 52%
    cell-mix: top: top_vt SLVT 233 LVT 12724 RVT 12244 slvt_share_pct 0.92 limit_pct 28

Release run
-----------

``signoff run signoff/mlse_top.toml --release -j 6 --out build/signoff/top-rel-02`` (top-rel-02), 83 min
(00:14 to 01:38 UTC), against the record just written::

    PASS  electrical   13 of 13 items passed, 143 s
    PASS  slack        36 of 36 items passed, 144 s
    PASS  clocks       10 of 10 items passed, 402 s
    PASS  power        3 of 3 items passed, 475 s
    PASS  mutants      2 of 2 items passed, 1509 s
    PASS  drc          3 of 3 items passed, 5002 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=10615 die_area_um2=2.8102e+05 core_area_um2=2.7855e+05 cell_area_um2=3523.6 wire_length_um=4.4815e+05 power_mw=436.89 period_ns=0.889 setup_slack_ns=0.018774 hold_slack_ns=0.010098 timed_endpoints=14370 exceptions=10 excepted_endpoints=32 max_delays_ns=10.835
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run was not repeated: its database is the one that tile-rel-02 passed (runs/top-clock-04).

Hand-off
--------

``make handoff HANDOFF_RUN=top-clock-05`` (17 min on 2 threads) from a clean tree at a6e1ea1. A first
run, from 0871b7c while two documents were being edited, recorded ``tree dirty`` and was written again::

    handoff: mlse_top mode func, 982 input and 280 output delays, 1262 of them against a reference register, setup 18.8 ps at slow, hold 10.1 ps at fast
    handoff: mlse_top mode shift, 982 input and 280 output delays, 1262 of them against a reference register, setup 4916.4 ps at slow, hold 11.0 ps at fast
    handoff: commit a6e1ea1cc11b675f01d403220f5bd3dcc1c4b5c3, tree clean, run top-clock-05
    handoff: 23 files in build/handoff/manifest.txt

The manifest's sources: tile database sha256 bd88c970a1fa..., GDS da3b4e4c1561...; top database
44619341e1f3..., GDS c9ba320dc71c...

``make handoff-check`` ran in two parts, since the agreement step's flat sessions could not share memory
with the release run and an experiment then running. The first, ``HANDOFF_STEPS="manifest lef top_flow gds
liberty timing"``, 28 min::

    handoff-check: PASS (manifest lef top_flow gds liberty timing)

Its timing step, the top's lines at SS (the views' timing of the same netlist and SPEF as the database's)::

    handoff-check: timing mlse_top func slow: setup_wns_ps 18.8
    handoff-check: timing mlse_top func slow: top_to_tile 18.8 from u_reset_control.g_row[0].row_rst_n_reg/QN to g_tile[3].u_tile/rst_n
    handoff-check: timing mlse_top func slow: tile_to_top 146.5 from g_tile[0].u_tile/decision_data[3] to g_tile[0].u_decision_port.pin_data[3]_reg/D
    handoff-check: timing mlse_top func fast: hold_wns_ps 10.1
    handoff-check: timing mlse_top shift slow: setup_wns_ps 4916.4
    handoff-check: timing mlse_top shift fast: hold_wns_ps 11.0

CI
--

``.ci/run`` in a clean clone of 5a83413, with ``HOME`` set to an empty folder::

    pass model_tests (15 s)
    pass vectors_current (8 s)
    pass tile_flow (503 s)
    pass check_cases (19 s)
    pass top_synth (9 s)
    pass early_tile (39 s)
    pass early_top (21 s)
    pass signoff_function (403 s)
    pass tile_coverage (62 s)
    ci: 9 passed, 0 failed

614 s in all.

The agreement step needs the flat sessions of the same check run, so a run of it alone failed at once, as
it should (``FAIL agreement: no file build/handoff_work/check/flat/func_SS.result``). The whole check then
ran again, every step, 22 min on 4 threads::

    handoff-check: agreement: top_to_tile setup at SS: flat 13.2 ps, tile Liberty 18.8 ps (flat's path 18.8 ps), difference +5.6 ps
    handoff-check: agreement: tile_to_top setup at SS: flat 146.9 ps, tile Liberty 146.5 ps (flat's path 146.5 ps), difference -0.4 ps
    handoff-check: agreement: top_to_tile hold at FF: flat 36.2 ps, tile Liberty 23.8 ps (flat's path 35.0 ps), difference -12.4 ps
    handoff-check: agreement: tile_to_top hold at FF: flat 35.7 ps, tile Liberty 42.3 ps (flat's path 42.3 ps), difference +6.6 ps
    handoff-check: PASS (manifest lef top_flow gds liberty timing agreement)
