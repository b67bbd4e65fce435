# Huntly-MLSE

Huntly-MLSE is the joint 4D maximum-likelihood sequence estimator of a coherent DP-QPSK receiver DSP.
Each lane carries one received sample per cycle (XI, XQ, YI, YQ, signed 8-bit), and a four-state trellis
with per-survivor processing decodes the symbol pairs over a 2x2 complex channel with one post-cursor tap.
The block is a top level, `mlse_top`, over `TILES` = 12 hardened `mlse_tile` instances, one per lane, on
ASAP7 at 1,125 MHz (889 ps) at SS, 0.63 V, 100 C. Coefficients arrive as configuration packets and are
swapped in at each lane's window boundary.

![Routed top level](doc/images/mlse_top.png)

The picture is the routed top level with its 12 routed tiles (run top-views-03, the ECO database of
8efbace's flow, which is in the build), metals M2 to M6 only, drawn from the final GDS by
`scripts/gds_picture.py`: the spine with the port registers, configuration logic and clock root on the west,
the 4 x 3 array of tiles with the bank bus copies in the row channels below them, and the decision port
registers in the east strip.
[doc/images/mlse_tile.png](doc/images/mlse_tile.png) is the routed tile alone (run tile-route-05).

## Targets and results

Each figure names the run that made it; [runs/](runs/README.rst) has the records. The release's databases are
the tile of run tile-route-05 with its ECO stage's swaps judged on the routed wires at both corners
(runs/top-views-01, flow of 43f87d9), and the top's ECO database of run top-views-03 (flow of 8efbace), built
on that tile's views with their check arcs as tables on the data pin's transition, so that the top's timing on
the views stays within a few picoseconds of flat timing. On these databases (runs/signoff-10, commits 93263ba
to 0ec1384) the top's recorded sign-off run gave SIGNOFF PASS, every project check passes but cell mix, which
misses on the tile's utilization alone, the top's release run (`--release`) gave SIGNOFF PASS with 30 checks
and 17 of 17 recorded figures matched, and the hand-off was written from them and passes its check. On the
tile's database its release run gave SIGNOFF PASS, 28 checks, 16 of 16 recorded figures matched
(runs/signoff-10). One `make signoff` from a clean checkout of the release's commit aeea72b (runs/signoff-11,
with `--record`) built both levels again, every stage's database byte for byte the release's, and gave SIGNOFF
PASS on both levels, each sign-off report's figures those of signoff-10's runs but for the RTL simulation's
run time; every project check passed with signoff-10's figures but cell mix, which failed as there. The RTL
after the release changes only simulation code of the tile: loop 1's checks hold off during a scan shift and
until the functional reset after it (4c6410a), and the testbench's reset run now shifts with the assertions on
(a4ba738). Both levels' synthesized netlists are byte for byte the release's, so the databases and views above
are built from the current RTL's netlists (runs/signoff-12). At dddc463, which has that RTL, the tile was
built again from its netlist, every database and view byte for byte the release's, and its whole sign-off run
gave SIGNOFF PASS, 27 checks, with gate-level simulation of the new reset run (runs/signoff-13). There the
top's ECO database too came out as the release's byte for byte, and both levels' release runs gave SIGNOFF
PASS (runs/signoff-14, under Status). The block is not signed off as a whole: the tile's utilization stays
open (Status).

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks with the release bars (`--release`) on the database of signoff-07 and that of signoff-08; on the release's tile (ECO swaps judged at both corners) 28 checks in a run that matched the record, and 28 checks with the release bars (16 of 16 recorded figures matched); 27 checks with `--record` in one `make signoff` from a clean checkout of aeea72b, on the same database rebuilt byte for byte; 27 checks with `--record` at dddc463 (the current RTL), the database again rebuilt byte for byte from the same netlist, and 28 checks with the release bars on it (16 of 16 recorded figures matched) | signoff-07, top-clock-04, top-views-01, signoff-10, signoff-11, signoff-13, signoff-14 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks in the recorded run on the release's database (DRC in 6,172 s); 30 checks with the release bars (`--release`, 17 of 17 recorded figures matched, DRC in 3,454 s); 29 checks with `--record` in one `make signoff` from a clean checkout of aeea72b, on the same database rebuilt byte for byte (DRC in 4,482 s); 30 checks with the release bars at dddc463 (the current RTL), the database again rebuilt byte for byte from the same netlist (17 of 17 recorded figures matched, DRC in 7,329 s) | signoff-10, signoff-11, signoff-14 |
| setup at SS, tile, routed | no negative slack | +3.3 ps (was -165.8 in signoff-01) | signoff-05, signoff-07, signoff-11, signoff-13 |
| hold at FF, tile, routed | no negative slack | +6.3 ps | signoff-05, signoff-07, signoff-11, signoff-13 |
| transition, tile | 320 ps | every pin within the limit (was 19 pins up to 339.5 ps), after 53 nets were split ahead of the final route | signoff-05, tile-route-05, signoff-11, signoff-13 |
| clock slew at TT, tile | 60 ps | every clock pin within 60 ps | signoff-05, signoff-11, signoff-13 |
| setup at SS, top, routed | no negative slack | +5.4 ps, met at every corner and mode (sign-off slack check, 36 of 36), on the tile's table views; +5.4 ps in the ECO stage's own timing | signoff-10, top-views-03, signoff-11, signoff-14 |
| hold at FF, top, routed | no negative slack | +1.7 ps (sign-off slack check); +1.7 ps in the ECO stage's own timing, on a scan link in the spine's south-west corner | signoff-10, top-views-03, signoff-11, signoff-14 |
| transition, top | 320 ps | every pin within the limit in every mode (sign-off electrical check, 13 of 13) | signoff-10, signoff-11, signoff-14 |
| root gates' gating checks | met | +198.2 ps setup and +500.1 ps hold at SS, +280.1 ps hold at FF, at the worst root gate | signoff-10 (make clock-report), signoff-11, signoff-14 |
| boundary registers' clock arrival | within 44.5 ps of their mean | -31.0 to +27.9 ps at SS, -31.8 to +24.9 ps at FF (was -61.7 to +58.3 and -66.6 to +26.3 in signoff-08) | signoff-10 (make clock-report), signoff-11, signoff-14 |
| port registers' clock arrival | within 44.5 ps of their mean | 29.2 ps at SS, 27.0 at TT, 27.0 at FF (sign-off clocks check, 10 of 10) | signoff-10, signoff-11, signoff-14 |
| scan flush | every chain shifts known, right bits | every chain: the tile's one of 5,236 flops, the top's 14; at the current RTL, on both levels' ECO databases, the tile's not inverting and the top's 14 all inverting | signoff-10 (make scan-flush), signoff-11, signoff-13, signoff-14 |
| flat timing of the whole block | no negative slack | func: setup +5.4 ps at SS (inside the energy unit; top-to-tile +17.1, tile-to-top +144.9), hold +1.7 ps at FF (a scan link in the spine); shift: setup +4,536.4 ps at SS, hold +1.7 ps at FF; 0 failing endpoints | signoff-10 (make flat-timing), signoff-11, signoff-14 |
| tile's views against flat timing | within 2% of the period (17.8 ps) | top-to-tile setup -3.2 ps at SS, tile-to-top setup -0.1, top-to-tile hold -10.2 at FF, tile-to-top hold +7.2; the hand-off check passes every step; the bank bus into g_tile[11], the worst top-to-tile path, reads +13.9 ps on the table views and +17.1 ps flat (top-views-03). The scalar views of the earlier release read the bank bus into g_tile[0] 19.5 ps better than flat timing (top-views-01) | signoff-10 (make handoff-check), top-views-03, top-views-01, signoff-14 |
| DRC, top | sign-off's deck passes | passes, 6,172 s; 4,482 s in the clean run; 7,329 s at the current RTL, on a slower machine | signoff-10, signoff-11, signoff-14 |
| static IR drop | tile 1.0%, top 2.0% | tile 0.40%, top 1.54% (VSS at g_tile[8]; VDD 1.26%) (sign-off ir check) | signoff-05, signoff-10, signoff-11, signoff-13 (tile), signoff-14 |
| throughput | at least 9.88 pairs per cycle (12 tiles x 224/272) | 9.882 | signoff-10 (make workload-figures), signoff-11, signoff-12, signoff-13 |
| latency, pins to pins at full rate | at most 80 cycles | 75 | signoff-10 (make workload-figures), signoff-11, signoff-12, signoff-13 |
| die area | tile 17,640 to 17,650 um^2, top 281,000 to 281,050 um^2 | tile 17,646.5 um^2 (132.84 um square), top 281,021.8 um^2 (629.36 x 446.52 um) | signoff-05, top-route-05, signoff-11 |
| tile size | 48,000 cells (the size check allows 1.5 times when synthesized) | 64,000 synthesized, 75,577 placed and routed | tile-route-05, signoff-13 |
| tile utilization | 52% at the frozen outline | 53.1% (130.68 um core): **open** | tile-route-05, signoff-11, signoff-14 (make cell-mix) |
| SLVT share | at most 28% of cells at each level | tile 11.3%, top 1.02% | tile-route-05, signoff-10 (make cell-mix), signoff-11, signoff-14 |
| router markers after detailed route | none | tile 0, top 0 (final and ECO round) | tile-route-05, top-views-03, signoff-11, signoff-13 (tile), signoff-14 (top) |
| idle power | at most 15% of full load | block 1.29% at TT (6.112 against 475.178 mW), 12 tiles 0.66% (6.33% at SS) | signoff-10 (make idle-power), signoff-11, signoff-14 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | tile 30 of 30 and 20 of 20, top 28 of 30 and 15 of 20 (survivors 11, 14, 90, 91, 99, 100, 103, doc/verification.rst); the check passes at both levels | signoff-05, signoff-10, signoff-11, signoff-12, signoff-13 (tile), signoff-14 (top) |
| coverage | 90% of lines and branches | passes at both levels (sign-off coverage check) | signoff-05, signoff-10, signoff-11, signoff-12, signoff-13 (tile), signoff-14 (top) |

## Size

The block is about 932,000 placed cells (12 tiles of 75,577 and a top of about 25,000), more than twice the
396,000 of the first estimate. That estimate sized a tile at 24,000 cells from LEF areas before any
synthesis; the first synthesis of the tile gave 52,275 cells, because the projections, the 64 sums of
loop 1 and the 16 candidate path metrics of each ACS are built for speed at 889 ps, with carry-save trees
and replicated selects (the specification's Floorplan and sizes). The tile count was then set to 12, and the
throughput goal follows it: 12 x 224/272 = 9.88 pairs per cycle. The tile's synthesis now maps for delay
with ABC's classic mapper, which took the synthesized tile from 53,241 to 64,000 cells (runs/tile-route-02
and tile-route-03).

## Status

Closed:
- The tile is signed off: SIGNOFF PASS with the release bars (`signoff run --release`, runs/signoff-07, 28
  checks), its figures within 2% of the record of runs/signoff-05 (setup +3.3 ps, hold +6.3 ps, every pin
  within the slew limit). Transition closed once the final stage split, ahead of its detailed route, every net
  over 220 ps on the global route (53 nets) (runs/tile-route-05). The release's tile is that database with its
  ECO stage's SPEF read into both corners, where the slow corner alone had the routed wires: 21 hold swaps in
  place of 32, the same sign-off figures to the digit (runs/top-views-01), and SIGNOFF PASS, 28 checks, 16 of
  16 recorded figures matched with the release bars (runs/signoff-10).
- The tile's views match flat timing. Their setup and hold arcs hold the constraints' derates, which
  `write_timing_model` moves aside while it measures (runs/signoff-06), and they are tables on the data pin's
  transition (0 to 320 ps), since the scalar arcs, measured with ideal inputs, read the bank bus into
  g_tile[0] 19.5 ps better than flat timing: the tile's first buffer takes 42.9 ps on the top's 67 ps edge
  where the ideal input gives it 21.0 (runs/top-views-01). On the release's top the views read the worst
  top-to-tile path 3.2 ps worse than flat timing (runs/top-views-03), so the ECO stage's late swaps keep a
  3 ps margin where the earlier release needed 25.
- The top, rebuilt from its floorplan on those views (runs/top-views-03), after two builds that missed
  (runs/top-views-01 and -02): each row's tile reset register stands beside the row's bank copy, half way
  along its row, on the copy's clock ahead of its root buffer and behind delay stages to 30 ps before the
  spine's mean; repeaters that legalization left in a column channel at a tile row's mid-height, with a pin
  across a tile, move to a row channel, since no top wire can cross a tile east-west. Its ECO stage's own
  timing: setup +5.4 ps, hold +1.7 ps, the window on the boundary registers within 30.7 ps and the port
  registers within 29.2 ps, no pin over the slew limit, 0 router markers.
- The top's ECO database of top-views-03 is signed off: its recorded sign-off run gave SIGNOFF PASS, 29
  checks, setup +5.4 ps, hold +1.7 ps, DRC in 6,172 s, and its release run SIGNOFF PASS, 30 checks, 17 of 17
  recorded figures matched (runs/signoff-10). The earlier release's top (top-clock-05) passed both its
  recorded and its release run (runs/signoff-09).
- The project's own checks by their make targets on the release's databases (runs/signoff-10): flat timing in
  both modes (func +5.4 ps setup at SS and +1.7 ps hold at FF, shift +1.7 ps hold at FF, 0 failing endpoints),
  the clock report (the window -31.0 to +27.9 ps of the mean at SS and -31.8 to +24.9 ps at FF, against 44.5
  ps), scan flush, the four-state reset run, the workload figures, loop slack and idle power pass; cell mix
  fails on the tile's utilization alone (Open). The hand-off, written from these databases at 0ec1384, passes
  `make handoff-check`: every view read back, and the top on the tile's Liberty within 10.2 ps of flat timing
  on every boundary class.
- One `make signoff` from a clean checkout of the release's commit aeea72b (runs/signoff-11) built the
  tile and the top again, every stage's database byte for byte the release's (tile f87d6ac98692, top
  3d9947d5f89d; the GDS differ only in their dates), with the marker step of `flow/eco/reroute.tcl` in the
  tile's final stage (0 markers, so nothing to do). The tile's recorded sign-off run gave SIGNOFF PASS, 27
  checks, the lock compared, and the top's SIGNOFF PASS, 29 checks, DRC in 4,482 s, their figures those of
  runs/signoff.csv to the digit; reset-x, the workload figures, loop slack, scan flush, flat timing, the
  clock report and idle power passed with the figures of signoff-10, and cell mix failed as there. The whole
  run took 5 h 45 min.
- The top's bank bus copies in the row channels on a branch of their own, its hold and port-register window,
  the ECO round's extraction in a session of its own (runs/top-route-04), the clock window balanced on the
  routed parasitics in the ECO stage (runs/top-clock-05), and the architecture for the three structural misses
  of the first pass (doc/design_review.rst, rows A1 to A3).
- Loop 1's checks through a scan shift (4c6410a, a4ba738): the distance and path-metric checks of the
  metric array hold off while `test_mode` is 1 and until the functional reset after a shift has reached the
  tile, then start again from the first window start, as at power-up. The testbench's reset run shifts twice
  behind traffic on every lane (400 cycles with the functional inputs at 0, then 150 with them at random),
  each followed by a reset in functional mode and checked traffic. On the RTL before the change that run
  fails on the distance assertion in all 12 tiles; after it sign-off's design, bench, coverage and mutant
  checks pass at both levels with the earlier figures, as do the four-state reset run, the workload figures
  and CI. The synthesized netlists are byte for byte the release's (tile 442901678c28, top 8582faa8ca21)
  (runs/signoff-12).
- The tile at the current RTL (runs/signoff-13, clone of dddc463): `make signoff` rebuilt it from its netlist,
  every stage's database byte for byte the release's (final 508cbf11fb58, ECO f87d6ac98692) and its views
  too, and its recorded sign-off run gave SIGNOFF PASS, 27 checks, with the figures of runs/signoff.csv.
  Gate-level simulation ran the new reset run, with its two shifts, on the synthesized and the final netlist
  from three random starts and from all ones; the four-state reset run, the workload figures and loop slack
  passed. The scan flush of the tile's ECO database traces its chain as 5,236 flops, not inverting.
- The top at the current RTL and both release runs (runs/signoff-14, the same clone of dddc463): the top's ECO
  stage gave the release's database byte for byte (3d9947d5f89d), so every database of both levels built from
  the current RTL's netlists is the release's. `signoff run --release` gave SIGNOFF PASS on the tile, 28
  checks, 16 of 16 recorded figures matched, and on the top, 30 checks, 17 of 17 matched (DRC in 7,329 s), its
  gate-level simulation running the new reset run on the top's synthesized and final netlists. On both levels'
  ECO databases the scan flush traced and shifted all 14 chains with the lengths and polarities of the
  integration notes, flat timing, the clock report and idle power (1.29%) passed with signoff-10's figures,
  and cell mix failed as there on the tile's utilization. The hand-off was written again from these databases;
  its check passed every step but the manifest, which failed at first because the clone did not yet hold the
  run's record, and passed alone once the record was there.
- The tiles' scan inputs as synthesized, the top's gate-level runs with the tile RTL's transition-metric
  assertion held off until the first window start, the top grid's VSS drop, and the mutants that survived
  signoff-01.
- CI (`.ci/run`) passed in a clean clone of a4ba738 with an empty HOME: 9 passed, 0 failed, about 30 min
  (runs/signoff-12), and in one of ca8584c: 9 passed, 0 failed, 1,380 s (runs/signoff-14).

Open:
- Tile utilization (`make cell-mix`) is 53.13% against 52%, since the delay-mapped netlist is 7% larger and
  timing-driven placement's buffering adds 8.7% of area that the timing needs. Three attempts at placement and
  the clock stage missed (runs/tile-util-01): without that buffering, 48.93% at -76.6 ps; power recovery, 0.14
  points saved for 20 ns more TNS; the second iteration's buffering only, 52.81%. A fourth idea, mapping for
  area where the timing allows, was judged at synthesis and dropped: only the survivor unit has the slack, and
  it gives 65 of the 194 um^2 needed (runs/signoff-11). It stands in signoff/pending as a project row
  (`project:`) with its figure; no sign-off row is pending.
- The top's hold margin is thin: +1.7 ps at FF, in the ECO stage, flat timing and sign-off alike, on
  `write_data[60]_reg/QN` to `header_opcode[5]_reg/SI`, a scan link from a configuration port register to a
  spine register beside it in the spine's full south-west corner, across 63 to 71 ps of skew between the port
  registers' tree and the spine's. The final stage's hold repair never moves it (RSZ-0064); the ECO stage's
  hold buffers, with the fill cleared around them, do. A scan order that puts the spine's port registers at
  the end of their chain behind a lockup latch would take the link away; it has not been built.
- The ECO round's marker step (routing once more the nets that the router's markers name) has not acted inside
  the flow: the release's round ended with 0 markers and no DRT-1231 retry. In an experiment on the failed
  database of runs/top-views-02 it took 835 markers to 0.
- Found and not mended: the top's ECO stage's set of the top's boundary registers (690) is larger than the
  clock report's (282), since the top alone cannot see which tile register each path ends at; it is the
  stricter. The timing model keeps the tile's clock pin ideal, which puts its registers about 3 ps early
  against the top's 20 to 30 ps edge. OpenROAD reads a stage's script as it runs, so an edit during a run
  breaks it (one ECO run was lost so). In the ECO stage's scripts, `window_bank_stages` repeats `stages_ahead`
  with another measure, `window_cells_to_round` reaches into the round's record in `reroute.tcl`, and
  `tile_boundary` and `window_arrival` repeat `clock.tcl`'s readers; the clock stage's loop for the reset
  registers' stages repeats the shape of `add_head_stages`, which works ahead of a buffer's input and not a
  register's clock pin; `marker_nets` reads the router's report as `route_markers` does. In
  `move_cells_to_row_channels` a tile pin's box is read though only its average position is used, and one
  comment line in `flow/mlse_top/top.tcl` runs to 118 columns; when a row reset register leaves a clock leaf
  buffer with no load, only that buffer is removed, not a chain above it (the log does not say whether it
  happened). Each edit there reruns the stage, so they wait for the next top run. A comment in
  `flow/mlse_top/scan_chains.tcl` calls the spine's second chain "chain 17"; it is chain 13.
  `scripts/signoff_all.sh` runs the tile's sign-off run again on every call of `make signoff`, even when the
  tile's databases have not changed.
- At the current RTL `make signoff` has not run as one command: its steps ran by hand across runs/signoff-13
  and signoff-14, and the top's sign-off run with `--record` was not run again, since its release run compared
  all 17 recorded figures.

## Building and testing

The project needs the installed tools of the `chip` machine: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11 with numpy, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs as `.ci/run`:

    bash scripts/ci.sh

It runs the model's unit tests, checks that the committed vectors are those the model generates, runs
`signoff run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants` and the tile's coverage,
takes the tile through global placement with the flow's own constraint and supply checks, runs
`signoff run --early` on both levels and holds the placed tile to the floorplan and scan targets.

The whole sign-off, from a clean checkout (several hours on 8 threads):

    make signoff THREADS=8

It builds both levels to GDS, writes the tile's views, runs `signoff run` on `mlse_tile` and then
`mlse_top` in every mode and corner, and the project's own checks, each as soon as its inputs exist
(the tile's run beside the top's layout, the checks beside the top's run, at most about 30 GB together),
and lists every result in `build/signoff_all/summary.txt` (`SIGNOFF_RECORD=1` records the sign-off
figures in runs/signoff.csv).
It ran end to end in clean clones of 1f82489 (runs/signoff-08) and of the release's commit aeea72b
(runs/signoff-11, 5 h 45 min). The flow, stage by stage (see [doc/flow.rst](doc/flow.rst)):

    make eco LEVEL=mlse_tile THREADS=8       # synthesis to the routed, filled tile and its ECO stage
    make gds                                 # the tile's GDS
    make tile-views THREADS=8                # the tile's LEF and Liberty for the top
    make eco LEVEL=mlse_top THREADS=8        # the top on the tile's views
    make gds LEVEL=mlse_top

`build/` is scratch; link it to a folder of your own, for example under `/var/cache`, before a long run.

## Documents

- [doc/specification.rst](doc/specification.rst): the arithmetic, pipeline, sizes, floorplan, clocking and
  budgets.
- [doc/interface.rst](doc/interface.rst): every port, packet, response and reset rule, cycle by cycle.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and what covers each.
- [doc/verification.rst](doc/verification.rst): the model, the vector runs and the mutants.
- [doc/flow.rst](doc/flow.rst): the implementation flow.
- [doc/checks.rst](doc/checks.rst): the project's own checks outside sign-off.
- [doc/power.rst](doc/power.rst): idle and full-load power, and how they are measured.
- [doc/integration.rst](doc/integration.rst): notes for the team that places the block, and the hand-off
  views.
- [runs/](runs/README.rst): the run table and records.

The path metrics are 14-bit modulo where the requirements say 12-bit, because 12 bits cannot hold the
spread of saturated 12-bit transition metrics (the specification, Trellis, gives the case).
