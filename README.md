# Huntly-MLSE

Huntly-MLSE is the joint 4D maximum-likelihood sequence estimator of a coherent DP-QPSK receiver DSP.
Each lane carries one received sample per cycle (XI, XQ, YI, YQ, signed 8-bit), and a four-state trellis
with per-survivor processing decodes the symbol pairs over a 2x2 complex channel with one post-cursor tap.
The block is a top level, `mlse_top`, over `TILES` = 12 hardened `mlse_tile` instances, one per lane, on
ASAP7 at 1,125 MHz (889 ps) at SS, 0.63 V, 100 C. Coefficients arrive as configuration packets and are
swapped in at each lane's window boundary.

![Routed top level](doc/images/mlse_top.png)

The picture is the routed top level with its 12 routed tiles (run top-clock-05, the ECO database of
13feeb3's flow, which is in the build), metals M2 to M6 only, drawn from the final GDS by `scripts/gds_picture.py`: the spine
with the port registers, configuration logic and clock root on the west, the 4 x 3 array of tiles with the
bank bus copies in the row channels below them, and the decision port registers in the east strip.
[doc/images/mlse_tile.png](doc/images/mlse_tile.png) is the routed tile alone (run tile-route-05).

## Targets and results

Each figure names the run that made it; [runs/](runs/README.rst) has the records. The release's databases
are the tile of run tile-route-05 (flow of 42e8c99), as rebuilt to the same bytes by one `make signoff`
in a clean clone of 1f82489 (runs/signoff-08), and the top's ECO database of run top-clock-05 (flow of
13feeb3), whose ECO stage balances the clock window on the boundary registers on the routed parasitics.
On these databases (runs/signoff-09, run from commits daf86c7 to 5a83413, all with 13feeb3's flow) the
top's recorded sign-off run gave SIGNOFF PASS, its release run (`--release`) gave SIGNOFF PASS with 30
checks, every project check passes but cell mix, which misses on the tile's utilization alone, and the
hand-off was written from them and passes its check. The tile's release run passed on its database
(runs/top-clock-04). The block is not signed off as a whole: the tile's utilization stays open (Status).

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks with the release bars (`--release`), on the database of signoff-07 and again on that of signoff-08; 27 in the recorded run | signoff-07, top-clock-04, signoff-05 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks in the recorded run on the release's database (DRC in 6,899 s); 30 checks with the release bars (`--release`, 17 of 17 recorded figures matched, DRC in 5,002 s) | signoff-09 |
| setup at SS, tile, routed | no negative slack | +3.3 ps (was -165.8 in signoff-01) | signoff-05, signoff-07 |
| hold at FF, tile, routed | no negative slack | +6.3 ps | signoff-05, signoff-07 |
| transition, tile | 320 ps | every pin within the limit (was 19 pins up to 339.5 ps), after 53 nets were split ahead of the final route | signoff-05, tile-route-05 |
| clock slew at TT, tile | 60 ps | every clock pin within 60 ps | signoff-05 |
| setup at SS, top, routed | no negative slack | +18.8 ps, met at every corner and mode (sign-off slack check, 36 of 36), on the tile's derated views; the same in the ECO stage's own timing | signoff-09 |
| hold at FF, top, routed | no negative slack | +10.1 ps (sign-off slack check), the same in the ECO stage's own timing | signoff-09 |
| transition, top | 320 ps | every pin within the limit in every mode (sign-off electrical check, 13 of 13) | signoff-09 |
| root gates' gating checks | met | +195.2 ps setup and +502.3 ps hold at SS, +282.3 ps hold at FF, at the worst root gate | signoff-09 (make clock-report) |
| boundary registers' clock arrival | within 44.5 ps of their mean | -31.0 to +30.3 ps at SS, -31.0 to +31.7 ps at FF (was -61.7 to +58.3 and -66.6 to +26.3 in signoff-08) | signoff-09 (make clock-report) |
| port registers' clock arrival | within 44.5 ps of their mean | 30.2 ps at SS, 23.9 at TT, 29.1 at FF (sign-off clocks check, 10 of 10) | signoff-09 |
| scan flush | every chain shifts known, right bits | every chain: the tile's one of 5,236 flops, the top's 14 | signoff-09 (make scan-flush) |
| flat timing of the whole block | no negative slack | func: setup +8.3 ps at SS (inside g_tile[7]; top-to-tile +13.2, tile-to-top +146.9), hold +8.5 ps at FF; shift: setup +4,592.8 ps at SS, hold +2.9 ps at FF; 0 failing endpoints | signoff-09 (make flat-timing) |
| tile's views against flat timing | within 2% of the period (17.8 ps) | top-to-tile setup +5.6 ps at SS, tile-to-top setup -0.4, top-to-tile hold -12.4 at FF, tile-to-top hold +6.6; the hand-off check passes every step. The views' scalar check arcs read the bank bus into g_tile[0] 19.5 ps better than flat timing (top-views-01) | signoff-09 (make handoff-check), top-views-01 |
| DRC, top | sign-off's deck passes | passes, 6,899 s | signoff-09 |
| static IR drop | tile 1.0%, top 2.0% | tile 0.40%, top 1.54% (VSS at g_tile[8]; VDD 1.26%) (sign-off ir check) | signoff-05, signoff-09 |
| throughput | at least 9.88 pairs per cycle (12 tiles x 224/272) | 9.882 | signoff-09 (make workload-figures) |
| latency, pins to pins at full rate | at most 80 cycles | 75 | signoff-09 (make workload-figures) |
| die area | tile 17,640 to 17,650 um^2, top 281,000 to 281,050 um^2 | tile 17,646.5 um^2 (132.84 um square), top 281,021.8 um^2 (629.36 x 446.52 um) | signoff-05, top-route-05 |
| tile size | 48,000 cells (the size check allows 1.5 times when synthesized) | 64,000 synthesized, 75,577 placed and routed | tile-route-05 |
| tile utilization | 52% at the frozen outline | 53.1% (130.68 um core): **open** | tile-route-05 |
| SLVT share | at most 28% of cells at each level | tile 11.3%, top 0.92% | tile-route-05, signoff-09 (make cell-mix) |
| router markers after detailed route | none | tile 0, top 0 (final and ECO round) | tile-route-05, top-clock-05 |
| idle power | at most 15% of full load | block 1.28% at TT (6.060 against 475.116 mW), 12 tiles 0.66% (6.32% at SS) | signoff-09 (make idle-power) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | tile 30 of 30 and 20 of 20, top 28 of 30 and 15 of 20 (survivors 11, 14, 90, 91, 99, 100, 103, doc/verification.rst); the check passes at both levels | signoff-05, signoff-09 |
| coverage | 90% of lines and branches | passes at both levels (sign-off coverage check) | signoff-05, signoff-09 |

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
  within the slew limit). Transition closed once the final stage split, ahead of its detailed route, every
  net over 220 ps on the global route (53 nets) (runs/tile-route-05).
- The tile's views no longer read better than flat timing for want of variation. OpenSTA's
  `write_timing_model` moves the constraints' derates aside while it measures, so the tile's setup and hold
  arcs held no 5% on its own clock and data paths, and the top's timer derates a macro's delay arcs but not
  its check arcs: the top read its boundary paths 4 to 26 ps better than flat timing (runs/signoff-06).
  `flow/views/timing_model.tcl` writes the model, takes each input's margins again from its path ends, checks
  each underated one against the model's (all 424 tile arcs and 1,925 top arcs equal, in the hand-off of
  signoff-07), and writes the derated ones (up to +25.1 ps at SS in the tile). The hand-off's Liberty of
  both levels uses it (runs/top-route-05, runs/signoff-07).
- The top rebuilt from its floorplan on those views (runs/top-route-05): the tile clocks' last repeater now
  stands under each tile's pin, since the tile's first clock buffers saw 130 ps slews in flat timing and a
  path inside g_tile[8] read 7.6 ps worse there than alone; the ECO stage's round splits a slow wire on a
  path near failing, which took the row reset of row 0 into g_tile[3] from -10.0 to +23.4 ps on the derated
  views. The ECO stage's own timing: setup +3.9 ps, hold +9.6 ps, no pin over the slew limit, 0 router
  markers.
- The top's ECO database of top-clock-05 is signed off: its recorded sign-off run gave SIGNOFF PASS, 29
  checks, setup +18.8 ps, hold +10.1 ps, DRC in 6,899 s, and its release run SIGNOFF PASS, 30 checks, 17
  of 17 recorded figures matched (runs/signoff-09). The earlier top of top-route-05 passed with the
  release bars too (runs/signoff-07).
- The top's bank bus copies in the row channels on a branch of their own, its hold and port-register window,
  the ECO round's extraction in a session of its own (runs/top-route-04), and its architecture for the
  three structural misses of the first pass (doc/design_review.rst, rows A1 to A3).
- The tiles' scan inputs as synthesized, the top's gate-level runs with the tile RTL's transition-metric
  assertion held off until the first window start, the top grid's VSS drop, and the mutants that survived
  signoff-01.
- The project's own checks by their make targets on the release's databases (runs/signoff-09): flat
  timing in both modes (func +8.3 ps setup at SS and +8.5 ps hold at FF, shift +2.9 ps hold at FF, 0
  failing endpoints), the clock report, scan flush, the four-state reset run, the workload figures, loop
  slack and idle power pass; cell mix fails on the tile's utilization alone (Open). The hand-off, written
  from these databases, passes `make handoff-check`: every view read back, and the top on the tile's
  Liberty within 12.4 ps of flat timing on every boundary class.
- The clock report's window on the boundary registers (`make clock-report`) passes: -31.0 to +30.3 ps of
  the mean at SS and -31.0 to +31.7 ps at FF, against 44.5 ps (signoff-08: -61.7 to +58.3 and -66.6 to
  +26.3). The clock stage balances on placement parasitics, which read the long tile clock paths up to 78 ps
  slower than routed (runs/top-clock-04); the ECO stage reads the same window on the routed parasitics
  (`flow/mlse_top/clock_window.tcl`), with each tile's boundary registers as its pin's arrival plus the
  tile's boundary insertion (`make tile-boundary`), puts 8 BUFx4 stages ahead of the bank rows' roots, and
  swaps clock cells' threshold flavour (56 swaps) while the worse of this window and the port registers'
  gets smaller (runs/top-clock-05).
- Why the tile's views read the bank copies' paths into g_tile[0] about 20 ps better than flat timing
  (runs/top-views-01): the timing model's check arcs are scalars measured with ideal inputs, and the tile's
  first buffer behind a pin takes 42.9 ps on the top's 67 ps edge where the model's measure gives it 21.0.
  The ECO stage's late swaps at a 25 ps margin (13feeb3) cover the gap in the release's top, and flat
  timing, which has no such gap, passes on it.

Open:
- Tile utilization (`make cell-mix`) is 53.13% against 52%, since the delay-mapped netlist is 7% larger and
  timing-driven placement's buffering adds 8.7% of area that the timing needs. Three attempts at placement
  and the clock stage missed (runs/tile-util-01): without that buffering, 48.93% at -76.6 ps; power
  recovery, 0.14 points saved for 20 ns more TNS; the second iteration's buffering only, 52.81%. It stands
  in signoff/pending as a project row (`project:`) with its figure; no sign-off row is pending.
- The mend of the views' gap is on branch `top-views-01` and not in the release: check arcs as tables on
  the data pin's transition (0 to 320 ps), which read the same path 3.2 ps worse than flat timing, in
  place of 19.5 ps better (runs/top-views-01). The views are an input of every top stage, so it rebuilds
  the top from its floorplan. Rebuilt so on the branch, the top missed: its ECO stage read -21.6 ps and flat
  timing -18.2 ps at SS on the row reset into g_tile[3] (76 endpoints), the views now within 3.4 ps of
  flat timing on that path, and the ECO round ended with 843 router markers beside the spine's clock
  stages (runs/top-views-01, failed). A second build on the branch moved each row's tile reset register
  half way along its row, beside the bank copy and on its clock branch behind delay stages to the spine's
  mean; its final stage's hold repair could not move one endpoint in the spine's full south-west corner
  (hold -39.8 ps), and its ECO stage stopped in legalisation. With the fill cleared wider around the ECO's
  hold buffers, the ECO stage ended with the row reset into g_tile[3] at +14.9 ps (from -21.6) and hold
  at +4.3 ps, but with -89.7 ps on the spine's reset into the bank copies and 835 router markers
  (runs/top-views-02, failed; flat timing not run). In both top rounds that ended with markers
  (runs/top-views-01 and -02), and in the tile's of runs/tile-eco-01, the router had stopped once on
  DRT-1231 and run again; the top's rounds recorded in runs/ without that retry ended with none. Routing the nets that the markers name once more took the 835 to 0 in an experiment session
  (runs/top-views-02); the step is on the branch and has not run inside the flow.
- The tile's ECO stage reads its SPEF without `-corner`, so only the slow corner gets the routed wires and
  its hold swaps at FF were judged without them; sign-off reads the tile right (hold +6.3 ps). The mend is
  on branch `top-views-01` (43f87d9): 21 hold swaps in place of 32, and the tile's sign-off run on it
  gave SIGNOFF PASS with the release tile's figures to the digit (runs/top-views-01).
- Found and not mended: the top's ECO stage's set of the top's boundary registers (690) is larger than
  the clock report's (282), since the top alone cannot see which tile register each path ends at; it is
  the stricter. The timing model keeps the tile's clock pin ideal, which
  puts its registers about 3 ps early against the top's 20 to 30 ps edge. OpenROAD reads a stage's script
  as it runs, so an edit during a run breaks it (one ECO run was lost so). In the ECO stage's scripts,
  `window_bank_stages` repeats `stages_ahead` with another measure, `window_cells_to_round` reaches into
  the round's record in `reroute.tcl`, and `tile_boundary` and `window_arrival` repeat `clock.tcl`'s
  readers; each edit there reruns the stage, so they wait for the next top run.
- One `make signoff` from a clean checkout has run for the flow of 1f82489 (runs/signoff-08: every stage of
  both levels gave the figures of tile-route-05 and top-route-05 to the last digit, both recorded sign-off
  runs SIGNOFF PASS), not for 13feeb3's, whose top ECO stage ran on that run's routed top in the build.
  In that clone sign-off found no lock to compare (`N/A lock`); `signoff lock` in the working tree passed
  on the same limits files.
- CI (`.ci/run`) passed in a clean clone of 5a83413 with an empty HOME: 9 passed, 0 failed, 614 s
  (runs/signoff-09); the commits after it change documents and records only.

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
It ran end to end once, in a clean clone of 1f82489 (runs/signoff-08); the
release's top ECO stage of 13feeb3 has run on that build's routed top, not in a whole run. The flow, stage
by stage (see [doc/flow.rst](doc/flow.rst)):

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
- [doc/integration.rst](doc/integration.rst): notes for the team that places the block, and the hand-off views.
- [runs/](runs/README.rst): the run table and records.

The path metrics are 14-bit modulo where the requirements say 12-bit, because 12 bits cannot hold the
spread of saturated 12-bit transition metrics (the specification, Trellis, gives the case).
