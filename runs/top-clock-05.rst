Top clock 05: the boundary registers' window balanced on the routed parasitics in the ECO stage
================================================================================================

runs/top-clock-04 found why the clock report's window missed on the routed top of signoff-08 (-61.7 to
+58.3 ps of the mean at SS, -66.6 to +26.3 at FF, against 44.5): the clock stage balances on placement
parasitics, which read the long tile clock paths up to 78 ps slower than routed, and the bank row copies
came 55 to 75 ps before the spine's mean. Its one attempt in the clock stage failed at global route. This
run moves the balance to where the parasitics are the routed ones: the ECO stage, on the final stage's
extraction of signoff-08's routed top (``10_final``, unchanged), with the tile as before.

What changed
------------

- ``flow/mlse_tile/boundary.tcl`` (``make tile-boundary``, also run by ``make tile-views``) writes the clock
  insertion of the tile's boundary registers at SS and FF beside the tile's views: the end of every path
  from an input and the start of the worst path to each output, timed on the views' extracted parasitics.
  The tile's session opening moved from ``views.tcl`` into ``view_session.tcl``, which both source. On the
  tile of signoff-08::

      boundary: slow, 2005 registers, 217.48 to 257.31 ps, mean 240.23 ps
      boundary: fast, 2005 registers, 139.53 to 164.91 ps, mean 153.19 ps

  The flat clock report counts 2,005 boundary registers in each tile too. In the flat session of signoff-08
  they lie 220.5 to 262.9 ps after the tile's pin at SS and 140.9 to 167.4 ps at FF, 1.4 to 5.6 ps later
  than in the tile alone, since the flat session gives the tile's clock pin the top's slew.
- ``flow/mlse_top/clock_window.tcl``, used by the top's ECO stage, reads the window as the clock report
  does, with the tiles as macros: each tile's boundary registers are its pin's arrival plus those figures,
  and the top's are the registers at the far end of every path into and out of the tiles (690 registers;
  the flat report counts 282, since it takes the worst path into each tile register, which the top alone
  cannot see, so this set is the larger and the stricter).
- The ECO stage (``flow/mlse_top/eco.tcl``) first puts BUFx4 stages ahead of each bank row's root buffer
  while they bring the row's boundary registers nearer the mean, then swaps clock cells' threshold flavour
  while the worse of this window and the port registers' window gets smaller (aim 30 ps), then repairs the
  data paths by swaps as before. The bank stages go into the ECO round, which places and routes them with
  its own cells; the swaps run again on the round's extraction, in place of the port registers' own swaps.
- The ECO stage reads its SPEF into both corners. Read without ``-corner``, ``read_spef`` annotated only the
  slow corner: on the final database of signoff-08 the hold slack at FF reads +9.6 ps that way (the ECO
  stage's own figure in signoff-08) and +7.7 ps with the parasitics in both corners (sign-off's figure).
  The ECO stage had repaired hold at FF without the routed wires.

The probe
---------

On the ECO database of signoff-08 and its SPEF (both corners), before the stage changed (experiment folder,
4 threads)::

    clock window: probe_before_ slow, 69.8 ps before the mean 701.7 ps (u_bank_broadcast.g_row[2].valid_reg/CLK), 61.7 after (u_reset_control.g_row[2].row_rst_n_reg/CLK)
    clock window: probe_before_ fast, 69.5 ps before the mean 452.6 ps (u_bank_broadcast.g_row[2].valid_reg/CLK), 25.7 after (lane 2)

The late end at SS is the register that the flat report names (+58.3 ps there, +61.7 here); the early end is
a bank row's valid register, which the flat report does not count, 8 ps before the row's copies. Threshold
swaps alone, first without the bank stages, stopped at 52.1 ps: the bank rows' clock cells had no slower
flavour left, and each swap there moved the rows by 1 to 6 ps. With three BUFx4 stages ahead of each row's
root, then the swaps, the probe reached 44.1 ps, and stopped when two tiles stood at the same end: a swap on
one left the other as the worst, and was taken back. The swaps now also keep a change that leaves the worst
figure where it is and the sum of every distance beyond the aim smaller.

The stage
---------

``make eco LEVEL=mlse_top THREADS=8``. The first run reached the end of the stage and stopped before saving:
its script had been edited while it ran (two comments), and OpenROAD reads its script as it goes, so it
resumed in the middle of a word (``invalid command name "tDoNotTouch"``). Its figures, which the second run
repeats (below), were::

    figure before_window_slow_early_ps 68.3
    figure before_window_slow_late_ps 62.5
    figure before_window_fast_early_ps 67.6
    figure before_window_fast_late_ps 25.4
    figure before_port_offset_ps 82.7
    figure window_bank_stages 8
    figure window_swaps 47
    figure window_window_slow_early_ps 34.8
    figure window_window_slow_late_ps 31.5
    figure window_window_fast_early_ps 33.4
    figure window_window_fast_late_ps 32.4
    figure window_port_offset_ps 34.7
    figure swapped_setup_slack_slow_ps -14.8
    figure swapped_hold_slack_fast_ps -0.3
    figure hold_buffers 33
    figure eco_route_markers 0
    figure split_setup_slack_slow_ps 7.8
    figure split_hold_slack_fast_ps 10.1
    figure late_window_swaps 9
    figure late_window_slow_early_ps 31.1
    figure late_window_slow_late_ps 28.4
    figure late_window_fast_early_ps 28.6
    figure late_window_fast_late_ps 31.2
    figure late_port_offset_ps 30.2
    figure setup_slack_slow_ps 7.8
    figure hold_slack_fast_ps 10.1

The -14.8 ps before the round is the reset synchronizer's path to the strip's reset register (617 ps of
wire across the block), which the round's strip stage took back.

The second run, from the same inputs but the two comments (``make eco LEVEL=mlse_top THREADS=8``, 3,756 s,
commit 9063801's flow), gave every figure above to the last digit. The 8 bank stages went 2, 3 and 3 into
rows 0 to 2; 47 swaps before the round and 9 after it, all on clock cells; 0 router markers.

The checks on it
----------------

``make gds LEVEL=mlse_top``, then ``make clock-report``, ``make flat-timing``, ``make scan-flush`` and
``make cell-mix``, one after the other, beside ``signoff run signoff/mlse_top.toml --record -j 6``.

The clock report passes at both corners (1,411 s)::

    SS: boundary_spine_registers registers 282 min 701.1 mean 719.7 max 739.1 skew 38.0
    SS: boundary_tile_registers registers 24060 min 683.3 mean 714.2 max 744.6 skew 61.3
    SS: boundary_window_ps 44.5 mean 714.3 earliest -31.0 latest 30.3
    FF: boundary_spine_registers registers 282 min 426.8 mean 440.7 max 463.9 skew 37.1
    FF: boundary_tile_registers registers 24060 min 429.5 mean 458.0 max 489.5 skew 60.0
    FF: boundary_window_ps 44.5 mean 457.8 earliest -31.0 latest 31.7
    clock-report: PASS, 4 sessions

against the ECO stage's own 31.1 / 28.4 ps at SS and 28.6 / 31.2 ps at FF. The root gates keep their
figures (setup +195.2 ps at SS, hold +502.3 at SS and +282.3 at FF).

Flat timing fails in mode func at SS, by 9.6 ps on 5 endpoints (2,994 s)::

    setup_wns_ps -9.6
    setup_failing_endpoints 5
    top_to_tile -9.6 failing 5 from u_bank_broadcast.row_data[22]_reg/QN to g_tile[0].u_tile/u_bank_copy.g_beat[1].beat_data[22]_reg/D
    tile_to_top 146.9 failing 0 from g_tile[0].u_tile/u_output.decision_data[3]_reg/QN to g_tile[0].u_decision_port.pin_data[3]_reg/D
    func FF: hold_wns_ps 8.5, 0 failing
    shift SS: setup_wns_ps 4592.8; shift FF: hold_wns_ps 2.9, 0 failing

The bank stages took most of row 0's lead (two stages, 55.5 ps at SS on this path), and the path from the
copy to g_tile[0], the far end of the row from the copies, still carries three BUFx2 RVT hold buffers of the
final stage (150 ps) from when the copies led. The ECO stage, on the tile's views, reads the same path at
+10.9 ps, 20.5 ps better than flat timing; signoff-08's hand-off check had found the views within 6.0 ps of
flat timing on the top-to-tile paths, so the gap is larger on this path than the hand-off check's worst.
Scan flush passes (every chain); cell mix fails on the tile's utilization as before (53.13%).

The top's recorded sign-off run on this database, ``signoff run signoff/mlse_top.toml --record -j 6``
(6,392 s, DRC 6,380 s of it, beside the checks above), from 9063801's tree::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 115 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  corners      11 of 11 items passed, 122 s
    PASS  clocks       10 of 10 items passed, 489 s
    PASS  routing      6 of 6 items passed, 1017 s
    PASS  lvs          7 of 7 items passed, 1059 s
    PASS  ir           2 of 2 items passed, 1278 s
    PASS  mutants      2 of 2 items passed, 1706 s
    PASS  drc          3 of 3 items passed, 6380 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, ...
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=10615 die_area_um2=2.8102e+05 core_area_um2=2.7855e+05 cell_area_um2=3523.6 wire_length_um=4.4815e+05 power_mw=436.89 period_ns=0.889 setup_slack_ns=0.007759 hold_slack_ns=0.010098 timed_endpoints=14370 exceptions=10 excepted_endpoints=32 max_delays_ns=10.835
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed as well (size, design, structure, parasitics, crossings, placement, grid, equiv,
constrained, exceptions, sdc, coverage, rtl, macros, power, bench, gatesim). Sign-off's setup +7.8 ps and
hold +10.1 ps are the ECO stage's own figures, now that the stage reads its parasitics into both corners.
The tile's run of signoff-08 (SIGNOFF PASS) stood under build/signoff for the levels check; the tile did
not change. Idle power on this database: block 1.28% at TT (6.060 against 475.115 mW), tiles 0.66%.

============================= ================= =================
figure                        signoff-08        this run
============================= ================= =================
clock window at SS (ps)       -61.7 .. +58.3    -31.0 .. +30.3
clock window at FF (ps)       -66.6 .. +26.3    -31.0 .. +31.7
flat setup at SS, func (ps)   +3.9              -9.6 (5 endpoints)
flat hold at FF, func (ps)    +7.7              +8.5
flat hold at FF, shift (ps)   +4.1              +2.9
sign-off setup / hold (ps)    +3.9 / +7.7       +7.8 / +10.1
ECO stage's port offset (ps)  37.2              30.2
============================= ================= =================

Flat timing's miss: a wider margin for the late swaps
-----------------------------------------------------

The ECO stage's late threshold swaps, after the round's extraction, took only paths under 3 ps of setup on
the tile's views. With a margin of 25 ps (13feeb3), which covers the 20.5 ps that flat timing read worse on
the worst bank path, the stage ran again from the same final database in a folder of its own (8 threads,
about 65 minutes, every figure before the late swaps as above)::

    eco: round 0, 4 paths under 25.0 ps, 26 cells swapped faster, 0 taken back for hold
    figure late_setup_swaps 26
    figure setup_slack_slow_ps 18.8
    figure hold_slack_fast_ps 10.1
    figure late_window_slow_early_ps 31.1
    figure late_window_fast_late_ps 31.2
    figure slvt_share_pct 0.92

Its database then went into build/ under the stamp of 13feeb3's inputs (the stage was not run a third time
there), with ``make gds LEVEL=mlse_top``. Flat timing in mode func, the sessions of ``make flat-timing``
run by hand, two side by side::

    func SS: setup_wns_ps 8.3, setup_failing_endpoints 0
    func SS: top_to_tile 13.2 failing 0 from u_reset_control.g_row[0].row_rst_n_reg/QN to g_tile[3].u_tile/u_bank_copy.cross_terms[10]_reg/D
    func SS: tile_to_top 146.9 failing 0
    func FF: hold_wns_ps 8.5, hold_failing_endpoints 0

The bank copies' path into g_tile[0] is no longer the worst. Mode shift's two sessions, then, side by side
with the clock report::

    shift SS: setup_wns_ps 4592.8, setup_failing_endpoints 0
    shift FF: hold_wns_ps 2.9, hold_failing_endpoints 0

Each of the four sessions ran to its ``end`` line with no FAIL line. They ran by hand with the make
target's settings but without its exit-code files, so ``scripts/sta_results.tcl`` could not judge them (it
failed all four, "stopped before its end (exit code )"), and ``make flat-timing`` itself has not run on
this database. ``make clock-report`` on it passes, 4 sessions::

    SS: boundary_window_ps 44.5 mean 714.3 earliest -31.0 latest 30.3
    FF: boundary_window_ps 44.5 mean 457.8 earliest -31.0 latest 31.7
    clock-report: PASS, 4 sessions

The late swaps touch no clock cell, so the window is that of 9063801's database. Not run on this
database: the top's sign-off run.

CI (``.ci/run``) passed in a clean clone of 9bf4c1b with an empty HOME: ``ci: 9 passed, 0 failed``
(model tests, vectors, tile flow 706 s, check cases, top synthesis, both early sign-off runs, sign-off's
function groups 470 s, tile coverage).
