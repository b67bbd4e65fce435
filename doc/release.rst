Release 1.0
===========

Release 1.0 of Huntly-MLSE is the block ``mlse_top`` with its 12 ``mlse_tile`` instances, as built by this
repository's flow from the commit named below, with the hand-off views that ``make handoff`` writes from
its final databases. This document gives the commit, the sign-off verdict of each level, the views and how
to rebuild them, and the items that are still open.

Commit and runs
---------------

The release's databases are the tile of run tile-route-05 with its ECO stage's SPEF read into both
corners (runs/top-views-01, flow of 43f87d9; database sha256 f87d6ac98692), and the top's ECO database of
run top-views-03 (flow of 8efbace; sha256 3d9947d5f89d), built on that tile's views, whose check arcs are
tables on the data pin's transition. The flow files they build with are those of 8efbace. The
release's tile was built before 35a84de added the ECO round's marker step to ``flow/eco/reroute.tcl``; a
build with that step gives the same database, since the step acts only on markers and the route left
none (below). runs/signoff-10 gives the sign-off,
release and hand-off runs on these databases; the commits between 8efbace and the hand-off's 0ec1384
change records and documents, none of them an input of a stage.

The release's commit is aeea72b. One ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` from a clean
checkout of it (runs/signoff-11) built both levels again from the committed files, every stage's database byte
for byte the release's (tile f87d6ac98692, top 3d9947d5f89d); the GDS differ only in the dates of their
records. Its sign-off runs with ``--record`` gave SIGNOFF PASS on ``mlse_tile`` (27 checks) and on
``mlse_top`` (29 checks, DRC in 4,482 s), with the figures already in runs/signoff.csv; flat timing, the clock
report, scan flush, the four-state reset run, the workload figures, loop slack and idle power passed, and cell
mix failed, each with the figures of runs/signoff-10. The release runs and the hand-off of runs/signoff-10
were made on these same databases and were not run again.

The RTL after the release changes only simulation code of the tile: loop 1's checks in the metric array hold
off while ``test_mode`` is 1 and until the functional reset after a shift has reached the tile (4c6410a), and
the testbench's reset run shifts with the assertions on before its resets in functional mode (a4ba738). Both
levels' synthesized netlists are byte for byte the release's (tile 442901678c28, top 8582faa8ca21), and the
flow repeats its databases byte for byte from one netlist (runs/signoff-11). The tile's rebuild from that
netlist gave the release's databases stage by stage up to the route. At a4ba738 sign-off's lock, design,
bench, coverage and mutant checks pass on both levels and CI passes (runs/signoff-12). At dddc463, which has
the same RTL, the tile's rebuild went on to its final and ECO stages and its views, every one byte for byte
the release's, and the tile's whole sign-off run with ``--record`` gave SIGNOFF PASS, 27 checks, with the
figures already in runs/signoff.csv; its gate-level simulation ran the new reset run on the synthesized and
the final netlist (runs/signoff-13). In the same build the top's ECO stage gave the release's database byte
for byte (3d9947d5f89d), and both levels' release runs (below), the project's checks and the hand-off ran
again on these databases (runs/signoff-14).

The earlier release of this document (the tile of tile-route-05 and the top of top-clock-05, runs/signoff-09)
had both release runs; its views' scalar check arcs read the top's slow pin edges 19.5 ps too well, which
this release mends.

Sign-off verdict
----------------

``signoff`` is the project's sign-off; only its SIGNOFF PASS counts as signed off. ``signoff run --release``
applies the release bars and compares its figures with the record in runs/signoff.csv, which a run with
``--record`` writes; the two cannot be one run, so each level has a recorded run and a release run.

* ``mlse_tile``: ``signoff run signoff/mlse_tile.toml --release`` against the record of signoff-05:
  SIGNOFF PASS, 28 checks, setup +3.3 ps, hold +6.3 ps (tile-rel-01, runs/signoff-07), and again on the
  rebuilt database of signoff-08 (tile-rel-02, runs/top-clock-04). On the release's tile: SIGNOFF PASS,
  28 checks, 16 of 16 recorded figures matched (tile-rel-03, runs/signoff-10), and the same at the current
  RTL (tile-rel-04, runs/signoff-14).
* ``mlse_top``: ``signoff run signoff/mlse_top.toml --record -j 6`` on the release's database: SIGNOFF
  PASS, 29 checks, setup +5.4 ps, hold +1.7 ps, DRC in 6,172 s (runs/signoff-10). Then
  ``signoff run signoff/mlse_top.toml --release -j 10`` (top-rel-03), against that record: SIGNOFF PASS,
  30 checks, 17 of 17 recorded figures matched, DRC in 3,454 s (runs/signoff-10), and the same at the
  current RTL, DRC in 7,329 s on a slower machine (top-rel-04, runs/signoff-14).

Both levels are signed off by the ``signoff`` command, with the release bars, on the release's databases;
the block is not signed off as a whole while the tile's utilization stays open (below).

The project's own checks
------------------------

On the release's databases (runs/signoff-10, doc/checks.rst): flat timing passes in both modes (setup +5.4 ps
at SS and hold +1.7 ps at FF in mode func, +4,536.4 and +1.7 ps in mode shift), and the clock report's
window on the boundary registers (-31.0 to +27.9 ps of their mean at SS, -31.8 to +24.9 ps at FF, against
44.5 ps), the root gates' checks, scan flush, the four-state reset run, the workload figures, loop slack
and idle power (1.29%) pass. Cell mix fails on the tile's utilization alone (53.13% against 52%), which
stands in signoff/pending as a project row.

Hand-off views
--------------

``make handoff HANDOFF_RUN=RUN`` writes, for each level, from ``build/mlse_tile/11_eco.odb`` and
``build/mlse_top/11_eco.odb`` and their GDS, into ``build/handoff/``:

=============================== =====================================================================
file                            what
=============================== =====================================================================
``LEVEL.gds``                   the layout, streamed by the flow (the top's holds the tile's)
``LEVEL.lef``                   abstract: outline, pins with their layers, obstructions
``LEVEL_slow.lib``,             timing model at SS, TT and FF, one OpenROAD session a corner, written
``LEVEL_typical.lib``,          from the ``func`` constraints without their driving cells; its setup and
``LEVEL_fast.lib``              hold arcs carry the constraints' 5% derates (doc/flow.rst, The top)
``LEVEL.v``                     netlist without physical cells
``LEVEL_physical.v``            netlist with fill, taps and decaps
``LEVEL.spef``                  extracted parasitics of the routed level
``LEVEL_func.sdc``,             constraints of each mode, as the timer read them
``LEVEL_shift.sdc``
``mlse_tile_CORNER.insertion``  the tile's mean register insertion at each corner, in ps
``manifest.txt``                commit, tree state, run, source databases with their checksums, the
                                timing of each level and mode, and the sha256 of every file
=============================== =====================================================================

``make handoff-check`` reads each view back once with the tool that consumes it: the manifest's checksums;
OpenROAD reads each LEF, and the top's own flow runs synthesis and its floorplan stage on the hand-off tile
in place of its views and streams that floorplan with the tile's LEF and GDS; KLayout reads the GDS against
the LEF outlines and that copy of the tile; OpenSTA reads each Liberty, and each level's netlist, SPEF and
SDC, and times each level and mode at SS and FF, which must give the database's slack within 1 ps; flat
timing of the whole block on the hand-off's netlists and SPEF is compared with the top timed on the tile's
Liberty, which must agree within 2% of the period on setup at SS and hold at FF. None of these files is
committed. To rebuild them, build both levels (``make signoff`` or the stage targets in the README) and run
the two targets.

The release's views were written by ``make handoff HANDOFF_RUN=top-views-03`` from the release's databases
(manifest: commit 0ec1384, tree clean, 23 files; the top's timing in it: func setup +5.4 ps at SS).
``make handoff-check`` passed every step on them: each view read back, and the top timed on the tile's
Liberty agrees with flat timing within 10.2 ps on every boundary class (top-to-tile setup -3.2 ps at SS,
tile-to-top -0.1, hold -10.2 and +7.2 at FF), against 17.8 ps allowed (runs/signoff-10). At the current
RTL ``make handoff HANDOFF_RUN=signoff-14`` wrote them again at dddc463 from the same databases, and every
step of ``make handoff-check`` passed with the same figures, the manifest step in a run of its own, since the
first run failed it on the missing record of the run (runs/signoff-14).

Open items
----------

The row of signoff/pending, with its figure and what limits it:

- the tile's utilization, 53.13% against 52%: the delay-mapped netlist and the placement's timing buffers,
  which three attempts could not remove without losing timing (runs/tile-util-01).

Known and not in this release:

- The top's hold margin is +1.7 ps at FF, on a scan link from a configuration port register to a spine
  register beside it in the spine's full south-west corner, across 63 to 71 ps of skew between the port
  registers' tree and the spine's; the final stage's hold repair cannot reach it, and the ECO stage's hold
  buffers do. A scan order that keeps port registers off spine registers' scan inputs has not been built
  (runs/top-views-03).
- The timing model keeps the tile's clock pin ideal, which puts the tile's registers about 3 ps early
  against the top's 20 to 30 ps clock edge (runs/top-views-01).

CI passed in a clean clone of aeea72b with an empty HOME: 9 passed, 0 failed, 613 s (runs/signoff-11), and
in one of a4ba738: 9 passed, 0 failed (runs/signoff-12), and in one of ca8584c: 9 passed, 0 failed, 1,380 s
(runs/signoff-14).
