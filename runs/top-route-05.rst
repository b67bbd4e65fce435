Top: honest tile views (derated check arcs) and the tile clock's last repeater under the tile's pin
===================================================================================================

Why the views read better than flat timing
------------------------------------------

The hand-off check of runs/signoff-06 found the top, timed on the tile's Liberty, better than flat timing on
every boundary class, by 26.3 ps on the top-to-tile setup at SS. The same path, the row reset of row 0 into
``g_tile[3]``'s ``u_bank_copy.cross_terms[10]_reg``, read so in both (the hand-off's netlists and SPEF)::

    flat:          slack 12.1 ps, tile pin to register D 314.5 ps, tile pin to register CLK about 242 ps
    tile Liberty:  slack 38.4 ps, g_tile[3].u_tile/rst_n setup_rising (fall) 65.37 ps

The flat figures make a setup margin of about 314.5 + 18.2 - 242 = 90.7 ps at the pin, 25 ps more than the
view's. OpenSTA's ``write_timing_model`` moves the constraints' timing derates aside while it measures
(``Sdc::moveDeratingFactors`` in its ``MakeTimingModel``), so the view's check arcs hold no 5% variation
on the tile's own data and clock paths, and the top's timer derates a macro's delay arcs but not its check
arcs. A session on the tile alone (``build/scratch/model``, tile-route-05's ``11_eco.odb`` and its SS SPEF,
``func`` without driving cells, input delay zero on every input) measured the margins from the slacks:

=========================== ================= ================= =================
``rst_n`` at SS (ps)        model             underated         derated
=========================== ================= ================= =================
setup, rise / fall          56.73 / 65.37     56.73 / 65.37     81.35 / 85.44
hold, rise / fall           152.46 / 161.48   152.46 / 161.48   167.76 / 177.04
=========================== ================= ================= =================

The underated margins equal the model's to 0.01 ps, and the derated ones are the flat path's to within the
input slew (none at a model's pin, 38 ps in flat timing). ``flow/views/timing_model.tcl`` now writes the
model and then puts the derated margins into its check arcs, after checking every arc against its underated
margin (424 arcs a corner, all within 0.05 ps). ``make tile-views`` (log lines)::

    timing model: build/mlse_tile/views/mlse_tile_slow.lib, 424 check arcs derated (largest change +25.1 ps), 424 compared underated, uncertainty setup 27.0 hold 8.0 ps
    timing model: build/mlse_tile/views/mlse_tile_typical.lib, 424 check arcs derated (largest change +18.9 ps), 424 compared underated, uncertainty setup 27.0 hold 8.0 ps
    timing model: build/mlse_tile/views/mlse_tile_fast.lib, 424 check arcs derated (largest change +16.6 ps), 424 compared underated, uncertainty setup 27.0 hold 8.0 ps

The tile's databases did not change; only its views did, so every stage of the top runs again on them.

The output arcs were not changed. The top derates them with its own cells (the view's clock-to-
``decision_data[3]`` fall read 416.9 ps at the top, 1.034 times the table at the net's full load, which its
effective load explains), as flat timing derates the tile's launch path. Their tables came out 8.5 ps apart
between two sessions on the same database and SPEF, 371.06 ps where timing had been updated before the model
was written (the tile flow's and the hand-off's order) and 362.57 ps in a fresh session; the nominal arrival
at ``decision_valid`` with its 5 fF load, 367.78 ps, lies between them. The cause was not found.

Why one path inside a tile read 7.6 ps worse in flat timing
-----------------------------------------------------------

Flat timing of signoff-06 missed setup by 1.6 ps inside ``g_tile[8]``, from
``u_window_control.g_select[3].u_copy.q[0]_reg`` to ``u_metric_array.transition_metric[156]_reg``, which the
tile alone passes by 6.0 ps on the same SPEF (``make loop-slack``). The flat path (``build/scratch/flatpath``,
CRPR on) splits at the tile's pin: the launch goes through ``delaybuf_16_clk`` (24 um inside the tile) and
the capture through ``clkbuf_0_clk`` (81 um inside, at the tile's centre). Both hang on the net that the top's
last repeater, ``tile_clock_8_24395``, drives over 72 um of channel to the tile's pin, with the lane stage's
branch on the same net::

    128.8   42.1  498.0 ^ g_tile[8].u_tile/delaybuf_16_clk/A (BUFx12_ASAP7_75t_L)
      1    2.7   18.2   47.7  545.7 ^ g_tile[8].u_tile/delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
    138.4   41.5 1322.2 ^ g_tile[8].u_tile/clkbuf_0_clk/A (BUFx12_ASAP7_75t_SL)
      2    6.5   23.7   36.2 1358.4 ^ g_tile[8].u_tile/clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)

With 128 and 138 ps slews the two buffers take 47.7 (late) and 36.2 ps (early), and the launch runs 50.7 ps
after the capture from the split, against 43.1 in the tile alone. The clock stage placed the tile clock's
repeaters every 80 um from the gate, so the last one stood anywhere up to 80 um short of the pin. It
now counts them back from the last one, which stands in the channel under the tile's pin
(``flow/mlse_top/clock.tcl``).

The run
-------

``make tile-views THREADS=4`` on the flow of f2b01be (the tile's databases of tile-route-05), then
``make eco LEVEL=mlse_top THREADS=8`` from the floorplan, every stage again on the new views. The stages took
17 s (floorplan), 12 s (pins), 227 s (grid), 78 s (global placement), 43 s (resize), 353 s (detailed
placement), 512 s (clock), 84 s (global route) and 2,483 s (final), with the tile's release run beside them.
The clock stage put in 68 tile clock repeaters, as many as in top-route-01, each path's last one under
the tile's pin.

The final stage on placement parasitics::

    figure placed_setup_slack_slow_ps -51.6      (3 endpoints, the row resets into the tiles' rst_n)
    figure placed_hold_slack_fast_ps -42.5       (207 endpoints; repair_timing inserted 1,160 hold buffers)
    figure route_markers 0
    figure setup_slack_slow_ps -121.7            (12 endpoints)
    figure hold_slack_fast_ps 1.3

The routed misses were those of top-route-04 (the strip's reset, -121.7 ps; the energy unit into the bank
copies, -59.2 to -2.9 ps) and one new one, the row reset of row 0 into ``g_tile[3]``, at -10.3 ps, which the
derated ``rst_n`` setup arc (85.4 ps, 65.4 before) brings out.

First ECO stage (eco.tcl of f2b01be)::

    figure swapped_setup_slack_slow_ps -78.5     (2 endpoints)
    figure slew_splits 6
    figure hold_buffers 34
    figure port_offset_after_ps 49.4
    figure port_offset_swapped_ps 37.2
    figure setup_slack_slow_ps -10.0             (1 endpoint)
    figure hold_slack_fast_ps 9.6
    figure slew_pins 0

Every miss but one closed; the row reset into ``g_tile[3]`` stayed at -10.0 ps::

     2   38.7   18.8   59.4  916.2 v wire711/Y (BUFx16f_ASAP7_75t_SL)
     2   27.5   31.2  132.3 1048.5 v wire709/Y (BUFx16f_ASAP7_75t_SL)
     2   19.1   19.9   69.0 1117.6 v wire707/Y (BUFx12f_ASAP7_75t_SL)
     1   14.4   20.7   57.7 1175.3 v wire706/Y (BUFx12f_ASAP7_75t_SL)
                34.0    9.0 1184.3 v g_tile[3].u_tile/rst_n (mlse_tile)
                      -85.4 1174.4   library setup time
                             -10.0   slack (VIOLATED)

The row's reset runs east along the channel under row 0 through repeaters at x = 80.8, 225.9, 372.5 and
452.4 um, each with its tile's pin beside it: two of its wires run 145 um. The swaps can take no more from
it (every cell on it is SLVT but the register).

Second ECO stage: the round gave every wire on a path under 5 ps at SS that runs more than 100 um from its
driver to the path's next pin a BUFx12f half way, driving that pin alone (``eco_setup_splits``,
flow/mlse_top/eco.tcl). It split both 145 um wires, with buffers at (153.8, 8.9) and (299.7, 8.9), and the
round routed to 0 markers, but the path stayed at -10.5 ps::

     2   17.9   19.2   59.4  916.2 v wire711/Y (BUFx16f_ASAP7_75t_SL)
     1   18.8   23.1   51.9  968.2 v eco_setup_114102/Y (BUFx12f_ASAP7_75t_SL)
     2   18.5   18.0   47.6 1015.8 v wire709/Y (BUFx16f_ASAP7_75t_SL)
     1   17.5   16.8   47.2 1063.0 v eco_setup_014101/Y (BUFx12f_ASAP7_75t_SL)
     2   19.1   17.7   55.3 1118.3 v wire707/Y (BUFx12f_ASAP7_75t_SL)
                             -10.5   slack (VIOLATED)

The first split took the slow wire from 132.3 ps (with its repeater) to 51.9 + 47.6; the second turned the
other 145 um wire, 69.0 ps, into 47.2 + 55.3. Only the slow wire is split now: the wire's own delay (the
later of the rise and fall arrival at the load less that at the driver) must exceed 60 ps as well. On the
final stage's database the two wires take 77.8 and 33.8 ps, and only the first is split.

Third ECO stage (eco.tcl of 54f45ea), 2,898 s, then ``make gds LEVEL=mlse_top`` (21 s)::

    figure swapped_setup_slack_slow_ps -78.5
    figure slew_splits 6
    figure setup_splits 1
    figure hold_buffers 34
    figure eco_new_cells 52
    figure eco_route_markers 0
    figure port_offset_swapped_ps 37.2
    figure setup_slack_slow_ps 3.9
    figure hold_slack_fast_ps 9.6
    figure slew_pins 0
    figure slvt_share_pct 1.06

The row reset into ``g_tile[3]`` now has +23.4 ps; the worst setup path is the configuration decoder's
``write_data[60]`` into the energy unit's pipeline gate (+3.9 ps), and the worst hold path the swap
tracker of lane 7 into ``g_tile[6]``'s lookahead registers (+9.6 ps).

=============================== ============= =============== =============== ===============
figure                          top-route-04  top-route-05    top-route-05    top-route-05
                                ECO           ECO, first      ECO, second     ECO, third
=============================== ============= =============== =============== ===============
setup WNS at SS (ps)            +3.1          -10.0           -10.5           +3.9
setup endpoints failing         0             1               1               0
hold at FF (ps)                 +9.4          +9.6            +9.6            +9.6
setup splits                    n/a           n/a             2               1
router markers after the round  0             0               0               0
port registers' worst offset    36.2          37.2            37.2            37.2
=============================== ============= =============== =============== ===============

The top-route-04 figures were timed on the views without derates in their check arcs, those of top-route-05
on the derated ones.
