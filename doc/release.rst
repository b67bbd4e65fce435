Release 1.0
===========

Release 1.0 of Huntly-MLSE is the block ``mlse_top`` with its 12 ``mlse_tile`` instances, as built by this
repository's flow from the commit named below, with the hand-off views that ``make handoff`` writes from
its final databases. This document gives the commit, the sign-off verdict of each level, the views and how
to rebuild them, and the items that are still open.

Commit and runs
---------------

The release's databases are the tile of run tile-route-05 (flow of 42e8c99), as rebuilt to the same bytes
by one ``make signoff THREADS=8 SIGNOFF_RECORD=1`` in a clean clone of 1f82489 (runs/signoff-08, database
sha256 bd88c970a1fa), and the top's ECO database of run top-clock-05 (sha256 44619341e1f3), whose stages up
to the final one are those of signoff-08 and whose ECO stage is that of 13feeb3: it balances the clock
window on the boundary registers on the routed parasitics. The flow files it builds with are those of
13feeb3. A clean ``make signoff`` has run for 1f82489 (signoff-08), not for 13feeb3, whose ECO stage ran on
signoff-08's routed top in the build. runs/signoff-09 gives the sign-off, release and hand-off runs on these
databases; the commits between 13feeb3 and the hand-off's a6e1ea1 change records, documents,
signoff/pending (its flat timing row removed once flat timing passed), ``scripts/signoff_all.sh`` and
``boundary.tcl``'s stop condition (its figures unchanged to the byte), none of them an input of a stage.

Sign-off verdict
----------------

``signoff`` is the project's sign-off; only its SIGNOFF PASS counts as signed off. ``signoff run --release``
applies the release bars and compares its figures with the record in runs/signoff.csv, which a run with
``--record`` writes; the two cannot be one run, so each level has a recorded run and a release run.

* ``mlse_tile``: ``signoff run signoff/mlse_tile.toml --release`` against the record of signoff-05:
  SIGNOFF PASS, 28 checks, setup +3.3 ps, hold +6.3 ps (tile-rel-01, runs/signoff-07); and again on the
  rebuilt database of signoff-08, SIGNOFF PASS, 28 checks (tile-rel-02, runs/top-clock-04).
* ``mlse_top``: ``signoff run signoff/mlse_top.toml --record -j 6`` on the release's database: SIGNOFF
  PASS, 29 checks, setup +18.8 ps, hold +10.1 ps, DRC in 6,899 s (runs/signoff-09). Then
  ``signoff run signoff/mlse_top.toml --release -j 6`` (top-rel-02), against that record: SIGNOFF PASS,
  30 checks, 17 of 17 recorded figures matched, DRC in 5,002 s (runs/signoff-09).

Both levels are signed off by the ``signoff`` command; the block is not signed off as a whole while the
tile's utilization stays open (below).

The project's own checks
------------------------

On the release's databases (runs/signoff-09, doc/checks.rst): flat timing passes in both modes (setup +8.3 ps
at SS and hold +8.5 ps at FF in mode func, +4,592.8 and +2.9 ps in mode shift), and the clock report's
window on the boundary registers (-31.0 to +30.3 ps of their mean at SS, -31.0 to +31.7 ps at FF, against
44.5 ps), the root gates' checks, scan flush, the four-state reset run, the workload figures, loop slack
and idle power (1.28%) pass. Cell mix fails on the tile's utilization alone (53.13% against 52%), which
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

The release's views were written by ``make handoff HANDOFF_RUN=top-clock-05`` from the release's databases
(manifest: commit a6e1ea1, tree clean, 23 files; the top's timing in it: func setup +18.8 ps at SS and hold
+10.1 ps at FF, shift +4,916.4 and +11.0 ps). ``make handoff-check`` passed every step on them: each view
read back, and the top timed on the tile's Liberty agrees with flat timing within 12.4 ps on every boundary class
(top-to-tile setup +5.6 ps at SS, tile-to-top -0.4, hold -12.4 and +6.6 at FF), against 17.8 ps allowed
(runs/signoff-09).

Open items
----------

The row of signoff/pending, with its figure and what limits it:

- the tile's utilization, 53.13% against 52%: the delay-mapped netlist and the placement's timing buffers,
  which three attempts could not remove without losing timing (runs/tile-util-01).

Known and not in this release:

- The tile's timing views hold scalar check arcs, measured with ideal inputs, and read the top's slow edges
  at the tile pins too well: the bank bus into g_tile[0] 19.5 ps better than flat timing (runs/top-views-01).
  The release's top was closed with a 25 ps margin on its late swaps and passes flat timing; the
  hand-off's Liberty of both levels has the same scalar arcs, so a user of the top's Liberty should allow
  for the slew at its inputs. Tables on the pin's transition are on branch ``top-views-01``.

CI passed in a clean clone of 5a83413 with an empty HOME (runs/signoff-09).
