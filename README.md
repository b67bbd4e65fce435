# Huntly-MLSE

Huntly-MLSE is the joint 4D maximum-likelihood sequence estimator of a coherent DP-QPSK receiver DSP.
Each lane carries one received sample per cycle (XI, XQ, YI, YQ, signed 8-bit), and a four-state trellis
with per-survivor processing decodes the symbol pairs over a 2x2 complex channel with one post-cursor tap.
The block is a top level, `mlse_top`, over `TILES` = 12 hardened `mlse_tile` instances, one per lane, on
ASAP7 at 1,125 MHz (889 ps) at SS, 0.63 V, 100 C. Coefficients arrive as configuration packets and are
swapped in at each lane's window boundary.

![Routed top level](doc/images/mlse_top.png)

The picture is the routed top level with its 12 routed tiles (run top-route-04, the database that
signoff-06 read), metals M2 to M6 only, drawn from the final GDS by `scripts/gds_picture.py`: the spine
with the port registers, configuration logic and clock root on the west, the 4 x 3 array of tiles with the
bank bus copies in the row channels below them, and the decision port registers in the east strip.
[doc/images/mlse_tile.png](doc/images/mlse_tile.png) is the routed tile alone (run tile-route-05).

## Targets and results

Each figure names the run that made it; [runs/](runs/README.rst) has the records. The tile's figures come
from run tile-route-05 and its recorded sign-off run in runs/signoff-05, on the flow of 42e8c99 (RTL of
3b6cdce with the assertion change of 3f08e10). The top's figures come from run top-route-04, its ECO stage
as committed in bffd4ec, and its recorded whole sign-off run signoff-06, and from flat timing on the
same databases (runs/signoff-06). Both levels pass sign-off (SIGNOFF PASS, each in its own recorded run). The block is not yet accepted as closed: three of the project's own checks fail (flat timing by 1.6 ps, the boundary registers' clock window, and the tile's utilization), and the release has not been made.

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | signoff-05 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks (was FAIL in signoff-04) | signoff-06 |
| setup at SS, tile, routed | no negative slack | +3.3 ps (was -165.8 in signoff-01) | signoff-05 |
| hold at FF, tile, routed | no negative slack | +6.3 ps | signoff-05 |
| transition, tile | 320 ps | every pin within the limit (was 19 pins up to 339.5 ps), after 53 nets were split ahead of the final route | signoff-05, tile-route-05 |
| clock slew at TT, tile | 60 ps | every clock pin within 60 ps | signoff-05 |
| setup at SS, top, routed | no negative slack | +3.1 ps, met at every corner and mode (sign-off slack check, 36 of 36); +3.1 ps in the ECO stage's own timing (was -51.5 ps in signoff-04) | signoff-06 |
| hold at FF, top, routed | no negative slack | +5.8 ps (sign-off slack check); +7.5 ps in the ECO stage's own timing (was -15.8 ps) | signoff-06 |
| transition, top | 320 ps | every pin within the limit in every mode (was 6 pins up to 382.9 ps) | signoff-06 |
| root gates' gating checks at SS | met | +218.0 ps setup, +479.9 ps hold at the worst root gate (flat, clock report) | signoff-06 (make clock-report) |
| port registers' clock arrival | within 44.5 ps of their mean | within the window at SS and FF (sign-off clocks check, 10 of 10); 36.2 ps in the ECO stage's own timing (was 88.0 ps) | signoff-06 |
| gate-level runs, top | every run passes | 24 of 24 | signoff-06 |
| scan flush | every chain shifts known, right bits | every chain of the top and the tile | signoff-06 (make scan-flush) |
| flat timing of the whole block | no negative slack | func: setup -1.6 ps at SS (3 endpoints inside g_tile[8], loop 1; every top-to-tile path has 12.1 ps or more), hold -1.5 ps at FF (3, the row reset of row 0 into g_tile[0]); shift: setup met, hold -1.5 ps (the same 3): **open** | signoff-06 (make flat-timing) |
| DRC, top | sign-off's deck passes | passes, 4,742 s | signoff-06 |
| static IR drop | tile 1.0%, top 2.0% | tile and top pass (sign-off ir check) | signoff-05, signoff-06 |
| throughput | at least 9.88 pairs per cycle (12 tiles x 224/272) | 9.882 | signoff-05 (bench workload) |
| latency, pins to pins at full rate | at most 80 cycles | 75 | signoff-06 (bench workload) |
| die area | tile 17,640 to 17,650 um^2, top 281,000 to 281,050 um^2 | tile 17,646.5 um^2 (132.84 um square), top 281,021.8 um^2 (629.36 x 446.52 um) | signoff-05, top-route-04 |
| tile size | 48,000 cells (the size check allows 1.5 times when synthesized) | 64,000 synthesized, 75,577 placed and routed | tile-route-05 |
| tile utilization | 52% at the frozen outline | 53.1% (130.68 um core): **open** | tile-route-05 |
| SLVT share | at most 28% of cells at each level | tile 11.3%, top 0.9% | tile-route-05, top-route-04 |
| router markers after detailed route | none | tile 0, top 0 (final and ECO round) | tile-route-05, top-route-04 |
| idle power | at most 15% of full load | block 1.27% at TT (6.041 against 475.078 mW), the 12 tiles 0.66%, from gate-level activity of the bench's idle and workload runs on the final netlists and parasitics | signoff-06 (make idle-power) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | tile 30 of 30 and 20 of 20, top 28 of 30 and 15 of 20 (survivors 11, 14, 90, 91, 99, 100, 103, doc/verification.rst); the check passes at both levels | signoff-05, signoff-06 |
| coverage | 90% of lines and branches | passes at both levels (sign-off coverage check) | signoff-05, signoff-06 |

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
- The tile is signed off: SIGNOFF PASS with `--record` in runs/signoff-05 (setup +3.3 ps, hold +6.3 ps,
  every pin within the slew limit). Transition closed once the final stage split, ahead of its detailed
  route, every net over 220 ps on the global route (53 nets): routed, the nets that had broken the limit
  read 5 to 49% slower than their global-route estimate, which no repair margin bounded (runs/tile-route-05).
- The top's bank bus: each row's copy of the bank registers sits in its row's channel half way along the
  row, on a clock branch of its own that leads the spine by about 60 ps, so that no tile's bank pins are
  more than half a row away. Flat timing now has 12.1 ps or more on every top-to-tile path at SS, where the
  bus into the far tile missed by 133.5 ps (runs/top-route-04, runs/signoff-05).
- The top's hold, transition and port-register window: the lane stages' clock pins take 35 ps more hold
  uncertainty in the final repair, and the ECO stage's placement-and-route round (slew splits, hold
  buffers, delay stages at the strip's root) routed to 0 markers alone on the machine, followed by
  threshold swaps on the port registers' clock cells (worst offset 47.4 to 36.2 ps in its own timing).
  The round extracts in a session of its own, since extraction drops the router's patches from the
  database it runs on (runs/top-route-04).
- The top's architecture for its three structural misses (root gates' gating setup, lane data into the far
  tiles, reset into the decision strip): one enable register per root gate on an early tap, a lookahead
  register and a lane stage per lane, one reset register per region (doc/design_review.rst, rows A1 to A3).
- The tiles' scan inputs as synthesized (each lane stage ends its tile's chain), the top's gate-level runs
  with the tile RTL's transition-metric assertion held off until the first window start, the top grid's
  VSS drop, and the mutants that survived signoff-01.
- Idle power: 1.27% of full load for the block at TT on the final databases, against 15% (runs/signoff-06).
- CI (`.ci/run`) passed in a clean clone of bffd4ec with an empty HOME, 9 steps in about 15 minutes (runs/signoff-06); the later commits change documents, records and signoff/pending.

Open:
- Flat timing (`make flat-timing`) misses by 1.6 ps at SS on 3 endpoints inside one tile (loop 1 of
  g_tile[8], which the tile alone meets with +3.3 ps), and by 1.5 ps of hold at FF on 3 endpoints, the row
  reset of row 0 into g_tile[0] (+16.7 ps on the tile's views). Both are of the size that flat timing reads
  worse inside a block; closing them needs a larger setup margin in the tile's ECO stage and a larger hold
  margin on the row resets at the top, each a new run from that stage on (runs/signoff-06).
- The clock report's window on the boundary registers (`make clock-report`): from -70.9 to +60.4 ps of
  their mean at SS against 44.5 ps. The tiles' own boundary registers span 131 ps of their tree's skew, so
  the window cannot hold as the check counts it; the bank copies' deliberate 60 ps lead adds to the early
  end. The root gates' gating checks pass (+218.0 ps setup).
- Tile utilization (`make cell-mix`) is 53.13% against 52%, since the delay-mapped netlist is 7% larger.
- Each miss above, and the hand-off check's below, stands in signoff/pending as a project row (`project:`)
  with its figure; no sign-off row is pending. The recorded sign-off runs read the file while it was empty.
- One `make signoff` from a clean checkout has not been run end to end: the runs of this release took its
  steps one at a time on one build folder (tile stages 1 to 9 from earlier runs of the same flow).
- Hand-off: `make handoff` wrote the 23 views of both levels from the final databases (the last run from
  5a5fcad, run signoff-06). `make handoff-check` read back the LEF, GDS and Liberty of both levels, the top's
  own flow on the views and the tile's timing, and failed on three items: its two flat sessions stop on the
  flat timing misses above, and the top timed on the tile's Liberty differs from flat timing by 26.3 ps on
  the top-to-tile paths at SS, against 2% of the period (17.8 ps); its cause is not traced. The release
  (doc/release.rst, `signoff run --release`) has not been made.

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
`mlse_top` in every mode and corner, and then the project's own checks, and lists every result in
`build/signoff_all/summary.txt` (`SIGNOFF_RECORD=1` records the sign-off figures in runs/signoff.csv).
It has not yet run end to end in one go: the runs in runs/ took its steps one at a time. The flow, stage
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
