Release 1.0
===========

Release 1.0 of Huntly-MLSE is the block ``mlse_top`` with its 12 ``mlse_tile`` instances, as built by this
repository's flow from the commit named below, with the hand-off views that ``make handoff`` writes from
its final databases. This document gives the commit, the sign-off verdict of each level, the views and how
to rebuild them, and the items that are still open.

Commit and runs
---------------

The release's figures come from the databases of runs tile-route-05 (the tile, flow of 42e8c99) and
top-route-05 (the top, flow of 54f45ea, on the tile's views with derated check arcs), and from the sign-off
and hand-off runs recorded in runs/signoff-07 and runs/signoff-08. The flow files it builds with are those
of 1f82489. One ``make signoff THREADS=8 SIGNOFF_RECORD=1`` in a clean clone of 1f82489, from an empty
build folder (runs/signoff-08), built both levels again with every stage's figures equal to those runs',
wrote the hand-off from them, and ran the project's own checks; runs/signoff-08 gives the checksums of the
layouts it built.

Sign-off verdict
----------------

``signoff`` is the project's sign-off; only its SIGNOFF PASS counts as signed off. ``signoff run --release``
applies the release bars and compares its figures with the record in runs/signoff.csv, which a run with
``--record`` writes; the two cannot be one run, so each level has a recorded run and a release run.

* ``mlse_tile``: ``signoff run signoff/mlse_tile.toml --release`` (tile-rel-01), against the record of
  signoff-05: SIGNOFF PASS, 28 checks; setup +3.3 ps, hold +6.3 ps; 16 recorded figures matched.
* ``mlse_top``: ``signoff run signoff/mlse_top.toml --release`` (top-rel-01), against the record of top-08,
  a run of every check but DRC: SIGNOFF PASS, 30 checks; setup +3.9 ps, hold +7.7 ps, DRC in 4,390 s;
  17 recorded figures matched.

* Both levels again in one ``make signoff`` from a clean checkout of 1f82489 with ``--record``
  (runs/signoff-08): SIGNOFF PASS on the tile (26 checks) and the top (28 checks, DRC in 9,393 s), with
  the recorded figures unchanged. On these databases the tile's release run passed again (tile-rel-02,
  SIGNOFF PASS, 28 checks, runs/top-clock-04); the top's was not repeated.

Both levels are signed off.

The project's own checks
------------------------

On the databases of signoff-08 (doc/checks.rst): flat timing passes in both modes (setup +3.9 ps at SS and
hold +7.7 ps at FF in mode func, +4,564.4 and +4.1 ps in mode shift), and scan flush, the four-state reset
run, the workload figures, loop slack and the hand-off check pass. The clock report's window on the
boundary registers (-61.7 to +58.3 ps at SS against 44.5 ps) and the tile's utilization (53.13% against
52%) are missed; each stands in signoff/pending as a project row.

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

The release's views were written by ``make handoff HANDOFF_RUN=signoff-08`` from the databases of the clean
run (manifest: commit 1f82489, tree clean, 23 files). Every Liberty's check arcs were derated, and each arc
compared equal to the model's own value underated (424 a corner for the tile, 1,925 for the top).
``make handoff-check`` passed every step on them: each view read back, and the top timed on the tile's
Liberty agrees with flat timing within 6.6 ps on every boundary class (top-to-tile setup +6.0 ps at SS,
tile-to-top -0.5, hold -2.3 and +6.6 at FF), against 17.8 ps allowed, where signoff-06's views, without
derates in their check arcs, read +26.3 ps (runs/signoff-08).

Open items
----------

The rows of signoff/pending, each with its figure and what limits it:

- the clock report's window on the boundary registers: -61.7 to +58.3 ps of their mean at SS and -66.6 to
  +26.3 ps at FF, against 44.5 ps. At SS the early end is the bank copies, which the clock stage leads by
  60 ps by design, the late end the row reset register of row 2, and the tiles' boundary registers alone
  span 95.3 ps against the 89 ps that the window allows;
- the tile's utilization, 53.13% against 52%: the delay-mapped netlist and the placement's timing buffers,
  which three attempts could not remove without losing timing (runs/tile-util-01).

CI passed in a clean clone of 1f82489 (runs/signoff-08).
