Top views 02: the row reset registers half way along their rows, and the top again on the table views
=====================================================================================================

runs/top-views-01 rebuilt the top on the tile's table views and failed flat timing at SS by -18.2 ps on
76 endpoints, all on the row reset of row 0 into g_tile[3]: from its clock pin to the tile's ``rst_n`` the
run took 420 ps for the 490 um from the mouth of row 0's channel, where the register stood, to the last
tile's pin. This run moves each row's tile reset register half way along its row and builds the top again
from the floorplan, on branch ``top-views-01``, in its worktree with a build folder of its own, at 12 threads
(``make gds LEVEL=mlse_top THREADS=12``).

Before it, ``make tile-views THREADS=4`` wrote the tile's views again from the branch's tile database (the
ECO stage with its SPEF in both corners, 43f87d9): 424 check arcs a corner, as tables, each compared equal
to the model's own value underated; the boundary figures at FF are 2,005 registers, 139.53 to 164.91 ps,
mean 153.19 ps.

Placement of the register
-------------------------

The register now goes with the row's bank copy, at the centre of the bank pins of the row's first and last
tile, (326.8, 5.9) for row 0, where no tile's ``rst_n`` is more than about 240 um away. Four runs to the
resize or route stage found what else had to follow it; each stopped there:

======================================================== =============================================================
change                                                   what the stage showed
======================================================== =============================================================
a689980: the register among the bank copy, fixed, and    detailed placement stopped with DPL-0033: resize grew the
its clock pin on the copy's branch, ahead of the gate    register to x2 to x4 in place, over the copy's fixed registers
c418194: the register fixed at its flop's                resize -40.6 ps into g_tile[3]: the inverter ahead of the
largest drive, x4                                        tile pins stayed in the spine's fence, two 300 um runs
be93e9e: the buffers and inverters behind the            resize +0.8 ps into g_tile[3]: left to the placer, the
register leave the spine's fence                         inverter went west to tile 0's lane stage, which shares
                                                         its buffer, 230 um west and 430 um back east
ff5e9c4: those cells in a 20 um fence beside the         resize: the row reset paths off the list of the worst ten
register, removed after global placement                 (worst +2.7 ps, ``spine_rst_n``); route stage -51.8 ps into
                                                         g_tile[0], behind five hold buffers (165 ps) that the clock
                                                         stage's repair put ahead of the whole reset tree
======================================================== =============================================================

The tile's ``rst_n`` has a hold check of about 110 ps at FF in the table views (104 to 124 ps over the five
transitions), and on the bank copy's branch, which leads the spine's mean, the register launched 85 to 89 ps
before the spine's mean: the hold repair then delayed its whole tree for the tiles beside it. So the clock
stage now puts BUFx4 stages ahead of the register's clock pin until it meets the spine's mean (at the
worse corner, on placement parasitics), as it stood at the mouth of the channel on the spine's tree
(16a5d5e, 2ec27d4, 6dee67e)::

    reset_0_offset_before_ps -84.9   reset_0_offset_after_ps -12.3
    reset_1_offset_before_ps -87.9   reset_1_offset_after_ps  14.1
    reset_2_offset_before_ps -88.6   reset_2_offset_after_ps  12.8
    reset_delay_stages 11

(The first run of that loop named its stage variable ``stage``, the flow's stage name, and saved the
database under an instance's name; make then took the old clock database on. It was stopped in the final
stage and run again after the fix.)

At the route stage the row reset into g_tile[0] still read -31.1 ps, with two hold buffers on the trunk and
the register's clock at 897.5 ps on the global route's parasitics; the release top's route stage had no row
reset path among its worst. The other figures of the clock stage are the release top's within 0.5 ps (spine,
ports, strip, bank rows).

The final and ECO stages (failed)
---------------------------------

The final stage (1,888 s) routed with 0 markers, and its figures are worse than the release top's on two
counts that the reset registers do not reach::

    figure                           release top          this run
    hold repair's last line          1,160 buffers        5 buffers (RSZ-0064, unable to repair within margin)
    hold at FF after the route       +1.3 ps              -39.8 ps, 25 endpoints
    setup at SS after the route      -121.7 ps, 12        -239.6 ps, 13 endpoints

- Hold: the repair's worst endpoint is ``u_config_decoder.header_opcode[5]_reg/SI``, behind
  ``write_data[60]_reg/QN`` with no cell between (scan order), 62.6 ps of clock skew at FF, -59.7 ps on
  placement parasitics. The repair never moved it and ended with RSZ-0064; the release top's repair
  started from another worst endpoint and ended clean. The summary line's 5 buffers are those of its last
  pass only: the verbose rerun below shows passes of up to 806, and TNS from -8,477 to -104 ps. The register sits at (18.9, 1.9), in the
  spine's south-west corner: of the cells whose origin lies within 10 um across and 5 um up or down of
  it, logic takes 114.3 um^2 and fill and decaps 4.3 um^2.
- Setup: the worst paths are the long runs from the spine into the channels and the strip:
  ``rst_sync_n`` to the strip's reset register (-239.6 ps, four wires of 119 to 220 ps), the energy
  unit's beat valid into row 2's bank gate (-219.2 ps) and the spine's reset into row 2's valid register
  (-147.8 ps). The synchronizer's net now
  also reaches the three row registers half way along the rows, which adds three 500 um branches to it.

The ECO stage's swaps brought setup to -91.8 ps and hold to -40.1 ps; its slew splits took 10 nets; then
its round stopped in legalisation::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  eco_hold_2513310
    [ERROR DPL-0036] Detailed placement failed.

a hold buffer of the ECO's own hold round, most likely the one for ``header_opcode[5]_reg/SI`` in the full
corner above (the database was not written, so its place was not read back). The row reset paths were
not among the final stage's worst twenty, and after the ECO's swaps they read +7.3 ps into g_tile[3] and
+21.5 ps into g_tile[11]; the route stage had read -31.1 ps into g_tile[0] before the final stage's
repair.

Why the hold repair left one endpoint
-------------------------------------

The final stage's hold repair was run again on the branch's route database in an experiment folder, with
the stage's own script up to the repair and ``-verbose`` (``openroad -threads 4``, 9 min). Its worst
endpoint stayed at -59.654 ps through every iteration while the others were repaired (TNS -8,477 to -104 ps),
and the same two endpoints were left afterwards::

    u_config_decoder.write_data[60]_reg  -> header_opcode[5]_reg/SI     -47.2 ps at FF, before and after
    u_config_decoder.write_data[63]_reg  -> packet_response[5]_reg/SI   -37.6 ps after

Both are scan-order links from a configuration port register's ``QN`` straight to a neighbour's ``SI``
(the first pair at x 17.2 and 18.9 um, y 1.9), with 71 ps of clock skew at FF on placement parasitics
(63 ps routed) between the port registers' tree and the spine's. The path itself has +654 ps of setup,
and neither the registers nor their nets are ``dont_touch``. The port register's ``QN`` also drives the
configuration decoder's logic, and the clock
stage read the port registers' paths into the clock gates at -9.4 and -6.7 ps of setup
(``write_data[56]`` to ``u_energy_unit.u_pipeline_gate.u_icg`` and ``u_coefficient_bank.u_snapshot_gate``),
where the release top's clock stage read 0.0. So the likely reason is that the repair does not buffer at a
driver without setup slack; this was not confirmed in the tool's source.

The ECO stage again, with fill cleared around the hold buffers
--------------------------------------------------------------

9321f2c clears the fill over 30 um by 10 um around each of the ECO's hold buffers before the round
legalises them, and only the ECO stage ran again, on the same final database (3,364 s at 12 threads). The
build is that of 36e4fc8: a comment in ``flow/mlse_top/global_place.tcl`` corrected at 440c039 was put back
for it, and after two starts stopped within a minute, the global placement stage's stamp was written again
with the make rule's own command, so that make kept the database of 03:58, made from the same inputs.

Legalisation passed (``hold_fill_removed 5029``, 52 new cells). The detailed route then stopped in its
optimization iteration 2 (the router counts from 0) on another untouched pin, and the retry stuck as in
runs/top-views-01::

    [INFO DRT-0199]   Number of violations = 1693.
    [INFO DRT-0199]   Number of violations = 839.
    [ERROR DRT-1231] Pin g_tile\[6\].u_lane_lookahead.lookahead_data\[7\]_reg/D does not have access point
    eco: no access point on g_tile\[6\].u_lane_lookahead.lookahead_data\[7\]_reg/D, wires of net6886 removed, route again
    [INFO DRT-0199]   Number of violations = 2525.
    ...                                   1670, 1669, 850, then 835 from iteration 4 to the last, 64

    Metal Spacing      473 (M1)    340 (M2)    7 (M3)    4 (M4)

The ECO stage's figures (on the tile's views)::

    setup_slack_slow_ps -89.7   tns_slow_ps -201.9   setup_endpoints_failing 5
    hold_slack_fast_ps 4.3      hold_endpoints_failing 0   slew_pins 1   eco_route_markers 835

The row reset paths now pass: into g_tile[3] +14.9 ps and into g_tile[11] +31.8 ps, where the same stage
of runs/top-views-01 read -21.6 ps into g_tile[3]. The five failing endpoints are the spine's reset into the
bank copies' valid registers (-89.7, -34.1, -27.3 ps), the bank broadcast's valid into row 2's gate
(-31.6 ps) and the synchronizer into the strip's register (-19.3 ps). The worst takes one wire of 196.9 ps
(``wire644``, 22.1 fF, into three loads) on its way down the spine and along row 2's channel. Flat timing
was not run on this database.

What follows
------------

- Moving the row reset registers half way along the rows is in the flow of branch ``top-views-01``
  (a689980 to 6dee67e), with the specification's reset and placement tables. On the ECO stage's views it
  takes the row reset into g_tile[3] from -21.6 to +14.9 ps; flat timing was not run.
- The run is not mergeable: 835 router markers after a DRT-1231 retry, and -89.7 ps of setup on the
  spine's reset into the bank copies. The endpoint that the final stage's hold repair could not move was met by
  the ECO stage (hold +4.3 ps), once the fill around its buffers came out.
- Not run: flat timing, sign-off.
- Next: the scan order should not link a port register's ``QN`` to a spine register's ``SI`` across the
  two trees' skew, or the link needs a delay of its own in the scan stitch; then the top again.

The round's markers in runs/top-views-01
----------------------------------------

The 843 markers that ended the ECO round of runs/top-views-01 were read from its report and log in this
session. 492 of them are metal spacing on M1 and 332 on M2, between the supply rails and untouched clock
nets of the spine, mostly the delay stages' link nets near the clock root (``clock_early_tap_delay_*``,
``clock_bank_*_link``, ``clock_port_link*``) at x 10 to 25 um, y 150 to 250 um. The release top's round
had 486 M1 spacing markers of the same kind in its iterations 0 to 2, and iteration 3 cleared most of them
(15, then 4, then 0). In the branch's round the router stopped in iteration 2::

    [ERROR DRT-1231] Pin u_bank_broadcast.row_data\[105\]_reg/SE does not have access point
    eco: no access point on u_bank_broadcast.row_data\[105\]_reg/SE, wires of net4248 removed, route again

The register sits at (324.1, 151.5) beside the three BUFx4 that the clock window put ahead of bank row 1's
root (``clock_bank_window_1_*``, at 324.2, 152.3 and nearby). The second run of the router began at 2,136
markers, where the first had begun at 1,278, and held 843 from iteration 4 to iteration 64. The
tile's round in runs/tile-eco-01 took the same course after DRT-1231. Why the second run starts from a
worse state was not found; the rounds without a retry (the release top, runs/top-route-04) ended with 0.

The markers routed away
-----------------------

On the ECO database of the run above (835 markers), an experiment session read the router's report, took
out the wires of every signal net that a marker names (282 nets, 216 of them with wires), finished an
incremental global route and ran the detailed route again (``openroad -threads 12``, about 25 minutes; the
database was not saved)::

    markers: 835, nets named: 282
    wires removed: 216
    [INFO DRT-0199]   Number of violations = 685.
    [INFO DRT-0199]   Number of violations = 190.
    [INFO DRT-0199]   Number of violations = 131.
    [INFO DRT-0199]   Number of violations = 0.
    markers after: 0

So the stuck markers could be routed away without moving a cell: the retried route kept wires that it
did not rip up again, which is the likely reading; why it did not was not found. Commit 35a84de on the
branch puts the same step at the end of the round, once, when markers are left (``marker_nets`` fails on
a missing report, as ``route_markers`` does; it read the 282 nets from this report). It has not run
inside the flow yet, and the timing after such a route was not read.

