Top sign-off after the chain order change, ECO swaps only
========================================================

``signoff run CONFIG -j 8 --out build/signoff/top_noround_01``, whole, where CONFIG is a copy of
``signoff/mlse_top.toml`` whose ``[files]`` name the folder of this run. The database is the top of run
top-route-03 (the sign-off run there, with the bank registers in the spine) through its final stage, then
the ECO stage's first step alone: ``flow/mlse_top/eco.tcl`` with its placement-and-route round and second
pass of swaps left out, run as a script of its own, since the round's detailed route had not ended by the
time this run had to start. The round was then committed switched off (``route_round``), and ``make eco
LEVEL=mlse_top`` with the committed stage on the same final database wrote the same ``11_eco.def`` byte for
byte, and a GDS that differs only in its header's date. The tile is the one of tile-route-03, with the views of
signoff-02 (below). Its GDS was streamed with ``scripts/stream_gds.sh`` as ``make gds`` does.

The run's own lines, each check's first line and its failures::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  design       14 of 14 items passed, 29 s
    PASS  parasitics   3 of 3 items passed, 41 s
    OPEN  electrical   7 of 13 items passed, 42 s
            fail slew/func/SS: 6 pins over; worst wire3830/A 0.3829 ns (at most 0.32), wire3608/A 0.3764 ns (at most 0.32)
            (and the same pins in func at TT and FF, and in shift at every corner)
    OPEN  slack        33 of 36 items passed, 42 s
            fail setup/func/SS: -0.051529 ns (at least 0), u_bank_broadcast.row_data[179]_reg/QN to g_tile[11].u_tile/bank_data[51]; 12 of 7048 endpoints miss
            fail hold/func/FF: -0.015755 ns (at least 0), g_tile[8].u_lane_lookahead.lookahead_data[4]_reg/QN to g_tile[8].u_lane_stage.lane_data[4]_reg/D; 43 of 7062 endpoints miss
            fail hold/shift/FF: -0.015755 ns (at least 0), the same path; 43 of 7062 endpoints miss
    PASS  corners      11 of 11 items passed, 44 s
    PASS  placement    4 of 4 items passed, 44 s
    FAIL  crossings    4 of 5 items passed, 49 s
            fail pending/other/scan_in: nothing fails under the pending row mlse_top:crossings:other/scan_in: remove the row
    PASS  grid         7 of 7 items passed, 125 s
    PASS  bench        15 of 15 items passed, 194 s
    FAIL  equiv        6 of 7 items passed, 206 s
            fail pending/macros: nothing fails under the pending row mlse_top:equiv:macros: remove the row
    OPEN  clocks       9 of 10 items passed, 312 s
            fail port_skew/func/SS/clk: 0.087985 ns (at most 0.04445), g_tile[6].u_decision_port.pin_data[3]_reg/CLK at 0.6159, mean 0.7038; 99 of 595 port registers over
    PASS  constrained  19 of 19 items passed, 312 s
    PASS  exceptions   3 of 3 items passed, 315 s
    OPEN  gatesim      0 of 24 items passed, 335 s
            fail synth/test=workload: fails from seed1, seed3, ones: %Error: mlse_metric_array.sv:171: Assertion failed in mlse_tb.dut.u_g_tile[10].u_tile.u_metric_array.g_state[0].g_pair[0]: 'assert' failed.
            (and every other test, synthesized and final netlists alike)
    PASS  sdc          20 of 20 items passed, 335 s
    PASS  macros       7 of 7 items passed, 338 s
    FAIL  rtl          6 of 7 items passed, 341 s
            fail pending/macros: nothing fails under the pending row mlse_top:rtl:macros: remove the row
    PASS  coverage     3 of 3 items passed, 356 s
    PASS  power        3 of 3 items passed, 361 s
    PASS  routing      6 of 6 items passed, 593 s
    PASS  lvs          7 of 7 items passed, 735 s
    PASS  ir           2 of 2 items passed, 862 s
    PASS  mutants      2 of 2 items passed, 972 s

What it shows
-------------

- The chain order of this change (each lane stage after its tile) leaves every tile input as synthesis
  connected it: equiv, rtl and crossings now fail only on their pending rows, which are removed. Sign-off's
  equivalence notes that it compares with ``scan_enable`` and ``test_mode`` at 0 and leaves the scan outputs
  out. The project's scan flush (``make scan-flush`` on this database) passed: the top's 14 chains of 1,219,
  1,231 and 5,271 flops, every bit known and right after the traced number of shifts, 50 s.
- The first of the top's gate-level runs to reach the tile's RTL fired ``mlse_metric_array.sv:171`` (the
  transition metric's sign) at the first clock edge (``[1000] %Error``), from random start states; the
  path-metric assertion at line 183 no longer fires. The transition-metric assertion now also starts at the
  first window start (below).
- Setup is -51.5 ps on 12 endpoints (was -79.8 on 23 in signoff-03), the same bank bus into the far tile;
  hold -15.8 ps on 43 (was -11.0 on 38); transition 6 pins up to 382.9 ps (was 446.1); the port registers'
  window 88.0 ps (was 85.5). None of the ECO round's fixes for these is in this database.
- Bench, coverage and mutants pass on the top; the mutants' survivors are 11 (a beat register bit stuck at
  0) and 14 (the enable reset register inverted), as in runs/mutants-02.

The run's last checks::

    PASS  drc          3 of 3 items passed, 3703 s
            note: the deck ran on 567 of the die's 2835 windows; --seed draws others
            note: 737948 markers lie in 18 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
            fail mlse_tile: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       6 of 16 items passed, 0 s
            fail bench_latency_cycles: 75, recorded as 73 (within 1.46)
            fail hold_slack_ns: -0.015755, recorded as -0.0621 (within 0.0178)
            fail power_mw: 16.23, recorded as 409.86 (within 8.2)
            (and seven more)
    SIGNOFF FAIL mlse_top (not signed off): 21 passed; failed: equiv, rtl, crossings, record; open: gatesim, slack, clocks, electrical, levels

DRC passes on the windows it drew. ``record`` fails because runs/signoff.csv still holds the top's figures
of signoff-01 (old RTL); this run was made without ``--record``, since it is not the release run. ``levels``
fails because the tile's GDS that the top merges is the one written again this session (below), which no
tile sign-off has judged.

Gate-level runs after the assertion change
------------------------------------------

``signoff run CONFIG --only gatesim -j 4`` on the same database, from a worktree with the tile RTL's
assertion changed as in 3f08e10 and the top's gatesim row taken out of ``signoff/pending``. A first version,
which still checked in the cycle of a start, fired at line 175 at the first edge (``[1000] %Error``), since
the window control's random state can read as a start before its reset takes. With the first two edges left
out::

    FAIL  gatesim      24 of 25 items passed, 96 s
            fail pending/*: nothing fails under the pending row mlse_top:gatesim:*: remove the row

(the worktree's pending file still had the row at that moment). ``--only lock,design,bench,coverage,mutants``
on the top and ``--only design,bench,coverage,mutants`` on the tile, from the same worktree, passed every
check, with the top's mutant survivors unchanged (11, 14, 90, 91, 99, 100, 103).

Tile views
----------

The top was placed and timed on the tile views of signoff-02 (insertion 247.95 ps at SS, 157.03 ps at FF),
and this run read the same views. The tile's database behind them had been overwritten by the ECO trials of
runs/tile-eco-01, so ``11_eco.odb`` and the GDS that this run read were written again by the committed ECO
stage from the same final database; their views differ from those of signoff-02 by up to 29.5 ps in the
``bank_data[16]``, ``bank_data[22]``, ``bank_index`` and ``rst_n`` arcs (runs/tile-eco-01). The tile's own
sign-off (signoff-02) is on the old database.

Flat timing
-----------

``make flat-timing STA_THREADS=4`` on the same top database and the tile's database in ``build/`` (the one
written again this session), each tile linked flat with its SPEF, 39 minutes::

    flat-timing: func_SS: setup_wns_ps -133.5        setup_failing_endpoints 1149
    flat-timing: func_SS: top_to_tile -133.5 failing 1077 from u_bank_broadcast.row_data[160]_reg/QN to g_tile[11].u_tile/u_bank_copy.g_beat[4].beat_data[32]_reg/D
    flat-timing: func_SS: tile_to_top 88.8 failing 0
    flat-timing: func_FF: hold_wns_ps -18.7          hold_failing_endpoints 109
    flat-timing: func_FF: top_to_tile 23.7 failing 0   tile_to_top 47.8 failing 0
    flat-timing: shift_SS: setup_wns_ps 4741.1       setup_failing_endpoints 0
    flat-timing: shift_FF: hold_wns_ps -15.6         hold_failing_endpoints 43
    flat-timing: shift_FF: worst_path -15.6 from top g_tile[8].u_lane_lookahead.lookahead_data[4]_reg/QN to top g_tile[8].u_lane_stage.lane_data[4]_reg/D
    flat-timing: FAIL, 3 of 4 sessions failed

Flat, the bank bus from the spine into the top row's far tile misses by 133.5 ps at the beat registers
inside the tile, against -51.5 ps at the tile's pin with the tile's views: the views' setup arcs for the
bank pins come from the database of signoff-02, while the flat run reads the tile database written again
this session, whose input buffers differ (runs/tile-eco-01). The lane stages' hold misses are the same
paths as in sign-off. The new chain link from each tile's ``scan_out`` into its lane stage has 47.8 ps of
hold at FF.
