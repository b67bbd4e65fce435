Top views 01: why the tile's views read the bank bus into g_tile[0] 20 ps better than flat timing
=================================================================================================

runs/top-clock-05 left one question open: on 9063801's ECO database, flat timing read the bank copies'
paths into g_tile[0] at -9.6 ps of setup at SS, where the ECO stage, timing the top on the tile's views,
read the same path at +10.9 ps. The ECO stage's late threshold swaps were given a 25 ps margin (13feeb3),
which closed flat timing without explaining the gap. This run finds the cause and tries a mend in the
tile's timing model. Nothing in the build changed: every session below ran in an experiment folder on
the databases of 13feeb3's build (the tile of signoff-08, the top's ECO database of top-clock-05).

Sessions
--------

Each session is sta at SS in mode ``func``, with the netlists and SPEF that ``make flat-timing`` writes
(``build/stachecks/views``) and ``constraints/mlse_top/func.sdc``, reporting the path from
``u_bank_broadcast.row_data[22]_reg`` into ``g_tile[0].u_tile/u_bank_copy.g_beat[1].beat_data[22]_reg``
(the worst of the -9.6 ps paths on 9063801's database):

- flat, reduced: g_tile[0] as its netlist with its SPEF read by ``read_spef -reduce -path``, as flat timing
  reads each copy, and the other eleven tiles as the view; the top's netlist was edited in the experiment
  folder to name the view's cell for those eleven.
- flat, full: the same with the SPEF read without ``-reduce``.
- views: every tile as the slow view of ``build/mlse_tile/views``, as the ECO stage times the top.
- tile alone: the tile's netlist and SPEF with its SDC less the driving cells, input delay 0 on
  ``bank_data[22]``, as the timing model measures its margins.

======================== ============= ============================================================
session                  slack (ps)    what the path holds
======================== ============= ============================================================
flat, reduced            +74.6         tile pin 1,153.9 ps, D 1,398.6 ps, clock at the register
                                       1,538.5 ps, setup 38.3 ps
flat, full               +74.6         the same to 0.1 ps: ``-reduce`` is not the cause
views                    +94.1         tile pin 1,153.8 ps, model setup arc 55.3 ps against the clock
                                       at the tile's pin, 1,330.2 ps
tile alone               +806.7        pin to D 222.0 ps, clock pin to the register 205.1 ps
======================== ============= ============================================================

The margin that the model writes, data delay less clock delay plus the setup check, is 222.0 - 205.1 +
38.3 = 55.2 ps in the tile alone, the model's 55.29 ps. In the flat session the same margin, counted from
the tile's pin, is 244.8 - 208.3 + 38.3 = 74.8 ps. The 19.6 ps come from two cells::

    flat:        g_tile[0].u_tile/hold23620/A   slew 67.1 ps   hold23620/Y  delay 42.9 ps   (BUFx2_ASAP7_75t_R)
    tile alone:               hold23620/A       slew  0.4 ps   hold23620/Y  delay 21.0 ps
    flat:        g_tile[0].u_tile/clkbuf_0_clk/A   slew 48.3 ps   delay 27.7 ps
    tile alone:               clkbuf_0_clk/A       slew 27.2 ps   delay 24.1 ps

Cause
-----

The timing model's setup and hold arcs are scalars, and ``write_timing_model`` measures them with ideal
inputs (input delay 0, no driving cell, 0 ps transition at the port); ``flow/views/timing_model.tcl``
measures the derated margins the same way. The top drives the tile's pins through the row channels'
long wires, and a slow edge makes the first cell behind a pin slower: the hold buffer behind
``bank_data[22]`` takes 22 ps more on the top's 67 ps edge. The model keeps no trace of the pin's
transition, so every top-to-tile path through it reads better than flat timing by what its first cells
lose to the edge. The clock pin is the other way round: the top's 20 to 30 ps edge at a tile's ``clk``
puts the tile's registers about 3 ps later than the ideal edge does, which makes the scalar setup arcs
pessimistic by that much and the hold arcs optimistic by as much.

The top's edges at the 1,332 input pins of its 12 tiles, in the views session (slew at SS)::

    pins 1332
    slew 193.899353 {g_tile[8].u_tile/scan_enable}
    slew 172.365311 {g_tile[7].u_tile/rst_n}
    slew 109.731102 {g_tile[11].u_tile/bank_data[15]}
    over 20 ps: 1268
    over 40 ps: 572
    over 60 ps: 286
    over 80 ps: 79
    over 100 ps: 15
    over 150 ps: 7

On signoff-08's top the worst top-to-tile path had a 6.0 ps gap; on 9063801's the bank stages had made
the bank copies' paths into g_tile[0] the worst, and those arrive with the slowest bank bus edges of row 0.

Mend, not yet in the build
--------------------------

Commit 62ee2f4 (branch ``top-views-01``) writes each check arc as a table on
``constrained_pin_transition`` at 0, 40, 80, 160 and 320 ps: the derated margins are measured again with
``set_input_transition`` on every input at each point, and the first point is the scalar margin as before.
The underated comparison with ``write_timing_model``'s own values still runs at 0 ps. The slow view of the
same tile database, written in an experiment folder by ``flow/mlse_tile/views.tcl`` of that commit (13 min
on 2 threads)::

    timing model: /var/cache/exp/views_slew/mlse_tile_slow.lib, 424 check arcs derated (largest change +25.1 ps) as tables on 0/40/80/160/320 ps of input transition (largest change to the next point 15.5 ps), 424 compared underated (largest difference 0.000 ps)

(The message's last words were changed to "from the first point to the second" before the commit.) The
setup arc of ``bank_data[22]`` is now 55.29, 70.43, 81.77, 97.74 and 119.52 ps (rise). With that view
in the views session:

=========================================== ================ ================ ==============
figure                                      scalar view      table view       flat timing
=========================================== ================ ================ ==============
``row_data[22]`` to g_tile[0]               +94.1            +71.4            +74.6
worst setup slack of the top, SS            +18.8            +10.1            +8.3
=========================================== ================ ================ ==============

The table view reads the path 3.2 ps worse than flat timing, the clock pin's share above, in place of
19.5 ps better. Flat timing's +8.3 ps is ``make flat-timing`` on this database.

What is left
------------

- The top has not been rebuilt on the table views. The views are inputs of every top stage from the
  floorplan on, so the mend reruns the whole top (about 4 hours with the ECO stage), then its sign-off run.
  Until then main keeps the scalar views and the ECO stage's late swaps keep their 25 ps margin; with the
  tables that margin can go back to a few picoseconds.
- The typical and fast views of the branch have not been written; hold at FF through the tables was not
  compared with flat timing.
- The clock pin stays ideal in the model (about 3 ps at SS on this path).

The top rebuilt on the table views (failed)
-------------------------------------------

On branch ``top-views-01`` (62ee2f4 with the late swaps' margin back at 3 ps, 6386254), in a worktree with a
build folder of its own that started from a copy of the tile's build: ``make tile-views THREADS=4`` (930 s;
every view's arcs as tables, 424 a corner, each compared equal to the model's own value underated), then
``make gds LEVEL=mlse_top THREADS=8``, every top stage from the floorplan on (10,726 s with the views).

======================================= ============================ ===========================
figure                                  release top (scalar views)   branch top (table views)
======================================= ============================ ===========================
final stage, setup at SS                -121.7 ps, 12 endpoints      -125.8 ps, 8 endpoints
ECO stage, setup at SS                  +18.8 ps                     -21.6 ps, 1 endpoint
ECO stage, hold at FF                   +10.1 ps                     +9.7 ps
ECO round's router markers              0                            843
ECO stage, pins over the slew limit     0                            1
flat timing, func, setup at SS          +8.3 ps                      -18.2 ps, 76 endpoints
======================================= ============================ ===========================

``make flat-timing STA_THREADS=4`` on the branch top (36 min)::

    flat-timing: func_SS: setup_wns_ps -18.2
    flat-timing: func_SS: setup_failing_endpoints 76
    flat-timing: func_FF: hold_wns_ps 8.5
    flat-timing: func_FF: hold_failing_endpoints 0
    flat-timing: shift_SS: setup_wns_ps 4567.6
    flat-timing: shift_SS: setup_failing_endpoints 0
    flat-timing: shift_FF: hold_wns_ps 4.1
    flat-timing: shift_FF: hold_failing_endpoints 0
    flat-timing: FAIL, 1 of 4 sessions failed

The ECO stage's worst path and flat timing's are the same, the row reset of row 0 into g_tile[3], at the far
end of the row from the reset register::

    ECO stage:    u_reset_control.g_row[0].row_rst_n_reg to g_tile[3].u_tile/rst_n, library setup time -100.6, slack -21.6 (VIOLATED)
    flat timing:  worst_path -18.2 from top u_reset_control.g_row[0].row_rst_n_reg/QN to g_tile[3].u_tile g_tile[3].u_tile/u_bank_copy.cross_terms[10]_reg/D
                  FAIL timing: setup slack -18.2 ps at SS in mode func, 76 endpoints failing

So the table views read this path 3.4 ps worse than flat timing, where the scalar views read the release
top's same path 5.6 ps better (+18.8 against +13.2, hand-off check of signoff-09). The same four repeaters
(``wire711`` to ``wire706``) carry it in both tops; the 31.4 ps between them in flat timing, read from the
two flat path reports::

    release:  wire706/Y 1175.3   g_tile[3].u_tile/input22709/A  slew 34.3  delay  9.2  1184.5   D 1498.1   g_tile[3] clkbuf_0_clk/A 1322.5   slack  13.2
    branch:   wire706/Y 1177.9   g_tile[3].u_tile/input22709/A  slew 67.9  delay 21.3  1199.2   D 1519.3   g_tile[3] clkbuf_0_clk/A 1312.1   slack -18.2

The last net into the tile's pin, routed anew in the branch's build (15.6 fF on ``wire706`` against 14.4),
is 12 ps slower with twice the slew, which costs the tile's input buffer and its fanout another 9 ps (21.2 ps
of data in all), and g_tile[3]'s clock comes 10.4 ps earlier after the branch's clock window swaps (34
against the release's 47). The branch's round split the net after ``wire711`` (``eco_setup_014074``),
whose wire the release top kept at 77 ps and a 234 ps slew: 18.4 ps gained to ``wire709``'s output, and
20.7 ps lost on its next net (42.4 fF against 27.5), so the two tops reach ``wire706``'s output within
2.6 ps. No swap was left on the path (``late_setup_swaps 0``). Its round's detailed route stopped at 843 markers, metal spacing on M1 and M2
between the supply rails and new cells beside the port registers' delay stages and the bank stages near
``clk`` (x about 10 to 18 um), the class that runs/tile-eco-01 met in the tile's round; the release top's
round ended with 0. Neither miss comes from the views as such, but the branch is not mergeable as built.
Next: the row reset's path into the column-3 tiles (a register copy nearer the far tiles, or the ECO
stage's splits on its last net), and the round's legalisation beside the spine's clock stages, then the
top again on the table views.

The tile's ECO stage with its SPEF in both corners (branch)
-----------------------------------------------------------

On the same branch (43f87d9) the tile's ECO stage reads the final stage's SPEF with ``-corner`` for slow
and fast, as the top's does since runs/top-clock-05; read without it, only the slow corner had the routed
wires. ``make eco LEVEL=mlse_tile THREADS=8`` on the branch's copy of the tile's final stage (77 s):

======================================= ==================== ====================
figure                                  release tile         branch tile
======================================= ==================== ====================
hold at FF before the swaps             -1.0 ps              -0.7 ps
setup swaps, hold swaps                 986, 32              991, 21
setup at SS after                       +6.0 ps              +6.0 ps
hold at FF after                        +3.4 ps              +3.7 ps
======================================= ==================== ====================

``signoff run signoff/mlse_tile.toml -j 6 --out build/signoff/tile-branch`` on it (17 min)::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=64000 die_area_um2=17646 core_area_um2=17077 cell_area_um2=9010.3 wire_length_um=3.774e+05 power_mw=34.968 period_ns=0.889 setup_slack_ns=0.003293 hold_slack_ns=0.006332 timed_endpoints=21034 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Sign-off's figures are the release tile's to the digit. The branch's tile database has changed, so its
views and top are stale until they are written and built again.
