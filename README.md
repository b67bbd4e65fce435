# Huntly-MLSE

Huntly-MLSE is the joint 4D maximum-likelihood sequence estimator of a coherent DP-QPSK receiver DSP.
Each lane carries one received sample per cycle (XI, XQ, YI, YQ, signed 8-bit), and a four-state trellis
with per-survivor processing decodes the symbol pairs over a 2x2 complex channel with one post-cursor tap.
The block is a top level, `mlse_top`, over `TILES` = 12 hardened `mlse_tile` instances, one per lane, on
ASAP7 at 1,125 MHz (889 ps) at SS, 0.63 V, 100 C. Coefficients arrive as configuration packets and are
swapped in at each lane's window boundary.

![Routed top level](doc/images/mlse_top.png)

The picture is the routed top level with its 12 routed tiles (run top-route-03, the database that
signoff-04 read), metals M2 to M7 only, drawn from the final GDS by `scripts/gds_picture.py`: the spine
with the port registers, configuration logic and clock root on the west, the 4 x 3 array of tiles, and the
decision port registers in the east strip. [doc/images/mlse_tile.png](doc/images/mlse_tile.png) is the
routed tile alone (run tile-route-03).

## Targets and results

Each figure names the run that made it; [runs/](runs/README.rst) has the records. The tile's figures come
from run tile-route-03 and its sign-off run signoff-02, on commit 8a013ef (RTL of 3b6cdce). The top's
figures come from run top-route-03 and its whole sign-off run signoff-04, on the flow of 769f2e1 with the
ECO stage as committed in 1849f40, and the RTL of 3b6cdce: the top through its final stage and the ECO
stage's threshold swaps, without the stage's new placement-and-route round, which is committed switched off
since its detailed route has not yet run to the end at the top. The top's gate-level runs passing come from
a sign-off run of gatesim alone on the same database with the assertion change of 3f08e10 (runs/signoff-04).
Nothing is signed off.

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF FAIL: transition open (10 pins up to 331 ps at SS, 19 up to 339.5 ps at FF), and two pending rows that had nothing left under them, since removed: **open** | signoff-02 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 21 checks passed: setup, hold, transition, the port registers' window and levels open; equiv, rtl and crossings failed only on their pending rows, now removed; gatesim on the tile RTL's assertion, which passes 24 of 24 once changed; record against signoff-01's figures: **open** | signoff-04 |
| setup at SS, tile, routed | no negative slack | +2.3 ps (was -165.8 in signoff-01) | signoff-02 |
| hold at FF, tile, routed | no negative slack | +8.6 ps | signoff-02 |
| transition, tile | 320 ps | 10 pins up to 331.2 ps at SS, 19 up to 339.5 ps at FF, after three attempts (a split routed on the routed tile did not route clean; a 20% slew margin gave 46 pins up to 447.7 ps): **open** | signoff-02, tile-eco-01, tile-route-04 |
| clock slew at TT, tile | 60 ps | every clock pin within 60 ps (was 144 ps) | signoff-02 |
| setup at SS, top, routed | no negative slack | -51.5 ps (bank bus into the far tile of the top row, 12 endpoints; -79.8 ps in signoff-03, -370.3 ps on the old RTL): **open** | signoff-04 |
| hold at FF, top, routed | no negative slack | -15.8 ps (lookahead into lane stages, 43 endpoints, func and shift; -11.0 ps in signoff-03): **open** | signoff-04 |
| transition, top | 320 ps | 6 pins up to 382.9 ps on long wire buffers (446.1 ps in signoff-03): **open** | signoff-04 |
| root gates' gating checks at SS | met | not read apart; every path under 0 in signoff-04 is the bank bus into the tiles; +143.6 ps at the clock stage of top-clock-03; -236.5 to -266.8 ps on the old RTL | signoff-04, top-clock-03, checks-01 |
| port registers' clock arrival | within 44.5 ps of their mean | 88.0 ps at SS, 99 of 595 over (85.5 ps in signoff-03); the ECO round's delay stages read 41.0 ps in the flow's own timing, not signed off: **open** | signoff-04, top-route-03 |
| top, equivalence and macro inputs | equiv, rtl, crossings pass | pass but for their pending rows, now removed (the tiles' scan_in as synthesized) | signoff-04 |
| gate-level runs, top | every run passes | 24 of 24, with the transition-metric assertion held off until the first window start | signoff-04 (gatesim alone) |
| scan flush | every chain shifts known, right bits | top 14 chains (1,219, 1,231 and 12 of 5,271 flops), tile 1 chain of 5,236 | signoff-04 (make scan-flush) |
| flat timing of the whole block | no negative slack | func: setup -133.5 ps at SS (1,149 endpoints, the bank bus into the far tile's beat registers), hold -18.7 ps at FF (109); shift: setup met, hold -15.6 ps (43, lane stages); -370.3 ps on the old RTL: **open** | signoff-04 (make flat-timing), checks-01 |
| DRC, top | sign-off's deck passes | passes (567 of 2,835 windows drawn), 3,703 s | signoff-04 |
| static IR drop | tile 1.0%, top 2.0% | tile and top pass (the sign-off ir check); top 1.26% VDD and 1.54% VSS in signoff-03 (was 14.0% VSS in signoff-01) | signoff-02, signoff-04, signoff-03 |
| throughput | at least 9.88 pairs per cycle (12 tiles x 224/272) | 9.882 | signoff-02 (bench workload) |
| latency, pins to pins at full rate | at most 80 cycles | 75 | signoff-02 (bench workload) |
| die area | tile 17,640 to 17,650 um^2, top 281,000 to 281,050 um^2 | tile 17,646.5 um^2 (132.84 um square), top 281,021.8 um^2 (629.36 x 446.52 um) | tile-route-03, top-route-01 |
| tile size | 48,000 cells (the size check allows 1.5 times when synthesized) | 64,000 synthesized, 75,524 placed and routed | tile-route-03 |
| tile utilization | 52% at the frozen outline | 53.1% (130.68 um core): **open** | tile-route-03 |
| SLVT share | at most 28% of cells at each level | tile 11.3% | tile-route-03 |
| router markers after detailed route | none | tile 0, top 0 | tile-route-03, top-route-03 |
| idle power | at most 15% of full load | 0.56% for the 12 tiles (2.470 against 438.0 mW at TT), an estimate on the tile's clock-stage database before the synthesis change; block not yet measured | doc/power.rst |
| mutants caught | 26 of 30, and 14 of 20 in control logic | tile 30 of 30 and 20 of 20, top 28 of 30 and 15 of 20; the top's check passes again | mutants-02, signoff-04 |
| coverage | 90% of lines and branches | passes at both levels (sign-off coverage check) | signoff-02, signoff-04 |

## Size

The block is about 925,000 placed cells (12 tiles of 75,524 and a top of about 19,000), more than twice the
396,000 of the first estimate. That estimate sized a tile at 24,000 cells from LEF areas before any
synthesis; the first synthesis of the tile gave 52,275 cells, because the projections, the 64 sums of
loop 1 and the 16 candidate path metrics of each ACS are built for speed at 889 ps, with carry-save trees
and replicated selects (the specification's Floorplan and sizes). The tile count was then set to 12, and the
throughput goal follows it: 12 x 224/272 = 9.88 pairs per cycle. The tile's synthesis now maps for delay
with ABC's classic mapper, which took the synthesized tile from 53,241 to 64,000 cells (runs/tile-route-02
and tile-route-03).

## Status

Closed:
- The top's architecture for its three structural misses (root gates' gating setup, lane data into the far
  tiles, reset into the decision strip): one enable register per root gate on an early tap, a lookahead
  register and a lane stage per lane, one reset register per region. A fresh review of the change found
  three faults in the planned model and testbench, which are fixed (doc/design_review.rst, rows A1 to A3).
  Latency is 75 cycles. The bench passes all 12 runs at both levels in sign-off.
- The bench run idle_edges (idle entry and exit, a commit while every tile clock is stopped, reset of a
  quiet block) kills the four tile mutants that survived signoff-01.
- The tile's loop timing: the select copies, a clock stage that trims the tree builder's overshooting delay
  buffers, synthesis by ABC's classic mapper, a repair on the global route that reached -15.5 ps, and a
  scripted ECO stage (threshold swaps on the routed database) that ends at +2.3 ps with hold at +8.3 ps.
- The top grid's VSS drop, traced to straps cut on a channel rail (runs/top-ir-02): 1.54% in sign-off's ir
  check on the routed top (runs/signoff-03).
- Hand-off views and their read-back (`make handoff`, `make handoff-check`), and the idle power check with
  ten bad cases (`make idle-power`, `make idle-power-bad`), each run on the tile; not yet on the release
  databases.
- The tiles' scan inputs as synthesized: each lane stage now ends its tile's chain instead of leading it,
  so equiv, rtl and crossings pass at the top (runs/signoff-04), and the scan flush passes on all 14 chains.
- The top's gate-level runs: 24 of 24 pass once the tile RTL's transition-metric assertion, which fired at
  the first clock edge from random start states, starts after the first window start (runs/signoff-04).
- CI (`.ci/run`) passed in a clean clone with an empty HOME at c36834e, 9 steps in 630 s (and at e810902 in
  758 s); the commits after c36834e change only documents and run records.

Open:
- Tile transition: 10 pins at SS and 19 at FF over 320 ps, up to 339.5 ps, on two wire-bound nets
  (runs/signoff-02). Three attempts missed: faster driver flavours (5 ps), a split of each net routed on the
  routed tile, whose detailed route kept 115 markers through 64 iterations on untouched clock trunks
  (runs/tile-eco-01), and a 20% slew margin in the final repair, which rebuilt the reset tree into one
  69-pin net and left 46 pins up to 447.7 ps (runs/tile-route-04). It stays in signoff/pending with its best
  figure. The tile is therefore not signed off, and neither is the top (levels).
- Tile utilization is 53.1% against 52%, since the delay-mapped netlist is 7% larger.
- Top setup: -51.5 ps on 12 endpoints, the bank bus from its row register in the spine into the far tile
  of the top row. Row registers in the row channels took the clock stage to -6.8 ps but stretched the
  spine's tree into the channels, which broke hold by 123 ps (runs/top-route-03); a tree of their own in
  the channels, or a clock from the early tap, is the next step.
- Top hold (-15.8 ps, 43 endpoints into the lane stages), transition (6 pins up to 382.9 ps) and the port
  registers' window (88.0 ps): the top's ECO stage now has a placement-and-route round for each (hold
  buffers, slew splits, delay stages ahead of the early port registers' leaves, which read 41.0 ps in the
  flow's own timing). Its only run at the top was killed for memory in the router's second iteration, so it
  is committed switched off (`route_round` in `flow/mlse_top/eco.tcl`) and none of it is signed off.
- Flat timing fails (runs/signoff-04): the bank bus into the far tile misses by 133.5 ps at its beat
  registers, and the lane stages' hold as in sign-off. The clock report, idle and full-load power of the
  block, and the hand-off of the top have not run on this top.
- One `make signoff` from a clean checkout has not been run end to end.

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
