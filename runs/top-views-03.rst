Top views 03: repeaters out of the column channels, the row reset registers ahead of the copies' roots
======================================================================================================

runs/top-views-02 built the top on the tile's table views with each row's tile reset register half way
along its row, and its ECO stage failed three ways: setup -89.7 ps on the spine's reset into the bank
copies' valid registers, the clock window stuck at 47 to 54 ps with nothing left to swap, and 835 router
markers after a DRT-1231 retry. This run finds the cause of the first two, mends each in the flow, and
builds the top again from the floorplan on branch ``top-views-01`` (8efbace), in its worktree with a build
folder of its own, at 8 threads (``make gds LEVEL=mlse_top THREADS=8``), the thread count of the release's
build. The tile and its views are those of top-views-02, unchanged.

Causes
------

The spine's reset into the valid registers. Read from the final database of top-views-02, the path runs
from ``spine_rst_n_reg`` at (7.1, 225.2) through a NOR in the spine at (29.5, 75.1) and the repeaters
``wire648`` and ``wire647`` at (40.2, 75.3) to ``wire646`` at (175.9, 75.1) and ``wire644`` at (321.1, 74.8),
then north and south along the column channel at x 327 to the three valid registers in the row channels.
``wire646`` and ``wire644`` stand in the column channels between tiles 0 and 1 and tiles 1 and 2, at the
tile row's mid-height. The tile's abstract blocks M1 to M6 over the whole tile and M7 runs north-south, so
no wire crosses a tile east-west: each of those two nets had to go down to the row channel at y 6 and back
up, some 140 um more than the placement estimate counts::

    net driven by   placed (final stage's estimate)        routed (final stage)
    wire647         25.8 fF   wire646/Y  83.3 ps           38.4 fF   wire646/Y  181.8 ps
    wire646         27.3 fF   wire644/Y  99.9 ps           45.0 fF   wire644/Y  198.6 ps

The path read +3.4 ps at the clock stage and -147.8 ps after the final stage's route. Legalization put the
repeaters there: repair places them on the Steiner tree over the tiles, and the legalizer takes the nearest
free site, which at a tile row's mid-height is the column channel beside the tile, not the row channel 66 um
away. The release top's placement has 13 cells in the same position (listed by the new step below); its
paths through them happened to have slack.

The window. The ECO stage's window loop stopped with ``no cell left to swap at either end``: the row reset
registers 47.2 to 54.2 ps after the window's mean at SS, the copies' valid registers 47.9 to 54.4 ps before
it at FF. Both hung behind the copy's root buffer, and the ECO stage's bank stages, which go in ahead of that
buffer to bring the early copies later, delayed the reset registers with them: two bank stages went in,
against eight on the release top. The clock stage had put the reset registers 12.3 to 14.1 ps from the
spine's mean on placement parasitics; routed, they came 33 to 37 ps later against the window's mean.

Changes
-------

8efbace, with the flow notes and the specification's reset table in 93263ba:

- ``move_cells_to_row_channels`` (``flow/mlse_top/top.tcl``): after each legalization in the detailed
  placement, clock and final stages, a cell that is placed and not fixed, on no clock net, in the channels
  more than 10 um from a row channel, and on a net with a pin across a tile at that tile's mid-height, moves
  to the middle of the nearest row channel, and legalization runs again.
- ``flow/mlse_top/clock.tcl``: each row's tile reset register leaves the copy's tree for the input of the
  copy's root buffer, before its delay stages go in, and the stages now aim at the spine's mean less
  ``reset_lead_ps`` (30 ps, ``flow/mlse_top/setup.tcl``), at most 12 of them.

The ECO round's marker step (35a84de) is part of the flow for the first time here.

Stages
------

The setup and hold figures are each stage's own, at SS and FF, on the tile's slow and fast views. The final
stage was started twice: the first start was stopped by hand in its repair, after 15 minutes, because a
clean rebuild of the release's tile in another folder was in its detailed route beside it and the two left
6 GB of the machine's 47 (runs/README.rst has a row for that rebuild). The second start ran from the same route
database.

================= ======= ============ ======================= =======================================
stage             seconds  core cells  setup at SS (ps)        hold at FF (ps)
================= ======= ============ ======================= =======================================
global place           73      10,614  -1,844.5                -10.0
resize                 49      14,935  +2.7                    +3.7
detail place          237      14,933  -27.2                   +4.0
clock                 474      22,251  -31.7                   -47.3
route                  31      22,251  -96.4                   -95.6
final               2,679      24,957  -26.2, 12 endpoints     -39.8, 12 endpoints
ECO                 3,197      -       +5.4                    +1.7
================= ======= ============ ======================= =======================================

- Detailed placement moved 13 cells to the row channels after the first legalization and 1 after its
  repair; the clock stage moved 1, the final stage none. Its worst path is now the synchronizer's run to the
  strip's reset register (-27.2 ps): both ends stand at mid-height (spine and strip), so the run goes
  through a row channel whichever way, and with its repeaters moved there the estimate now counts that.
- The clock stage put the reset registers -18.9, +20.3 and +19.0 ps from their aim (23 stages in all; the
  loop stops within half a stage of its aim, so a stage moves one by about 40 ps). Its worst setup is the configuration port registers into the spine's
  clock gates (-31.7 ps), its worst hold the scan link of top-views-02 (below).
- Final stage: 0 markers. Setup -26.2 ps against top-views-02's -239.6: its worst paths are
  ``write_data[61]_reg`` into the energy unit's and the coefficient bank's clock gates (-26.2 and
  -25.7 ps) and into the packet response registers (-6.5 ps and less); the reset paths are not among its
  worst twenty. Hold -39.8 ps: the same scan link as in top-views-02, ``write_data[60]_reg/QN`` to
  ``header_opcode[5]_reg/SI``, and ``write_data[63]_reg`` to ``packet_response[5]_reg/SI`` (-17.1 ps),
  which the final stage's hold repair again did not move (RSZ-0064).

The ECO stage::

    window_window_slow_early_ps 31.0   window_window_slow_late_ps 26.8    (top-views-02: 51.5, 54.2)
    window_window_fast_early_ps 30.4   window_window_fast_late_ps 24.1    (54.4, 19.0)
    window_port_offset_ps 30.5                                             (54.2)
    swapped_setup_slack_slow_ps 5.4    swapped_hold_slack_fast_ps -40.3
    hold_buffers 35    hold_fill_removed 8415    eco_new_cells 47    eco_route_nets 80
    eco_route_markers_first 0          eco_route_markers 0                (835)
    late_window_slow_early_ps 30.7     late_window_slow_late_ps 28.5
    late_window_fast_early_ps 30.3     late_window_fast_late_ps 24.0
    late_port_offset_ps 29.2                                               (47.0)
    setup_slack_slow_ps 5.4            hold_slack_fast_ps 1.7             (-89.7, +4.3)
    setup_endpoints_failing 0          hold_endpoints_failing 0           slew_pins 0

The window loop ended inside its aim at both corners. The round's detailed route ended with 0 markers and no
DRT-1231, so the marker step had nothing to do and has still not been seen to act inside the flow. The
worst setup path is inside the energy unit (+5.4 ps); the bank bus into g_tile[11] is next (+13.9 ps).
The worst hold path is the scan link above at +1.7 ps, which the ECO stage's hold buffers reached.

Flat timing, the project's own checks, the sign-off runs and the hand-off on this build are in
runs/signoff-10: flat timing passes in both modes (+5.4 ps setup at SS, +1.7 ps hold at FF), and the top's
recorded sign-off run gave SIGNOFF PASS.
