# Huntly-MLSE

Huntly-MLSE is the joint 4D maximum-likelihood sequence estimator of a coherent DP-QPSK receiver DSP.
Each lane carries one received sample per cycle (XI, XQ, YI, YQ, signed 8-bit), and a four-state trellis
with per-survivor processing decodes the symbol pairs over a 2x2 complex channel with one post-cursor tap.
The block is a top level, `mlse_top`, over `TILES` = 12 hardened `mlse_tile` instances, one per lane, on
ASAP7 at 1,125 MHz (889 ps) at SS, 0.63 V, 100 C. Coefficients arrive as configuration packets and are
swapped in at each lane's window boundary.

![Placed top level](doc/images/mlse_top.png)

The picture is the placed top level (run top-place-01, on the views of the placed tile): the spine with the port registers, configuration
logic and clock root on the west, the 4 x 3 array of tiles, and the decision port registers in the east
strip.

## Targets and results

Each figure names the run that made it and the commit it was made on; [runs/](runs/README.rst) has the
records. Nothing here is signed off: the full `signoff run` has not been run on either level yet.

| target | limit | measured | run |
|---|---|---|---|
| core clock, placed tile at SS (5% derate, 27 ps uncertainty, scan and gates in) | worst slack at least -45 ps (5% of 889) | -16.4 ps, loop 1 -6.9, loop 2 -16.4; -38.6 ps after a resynthesis | tile-place-01, c19b86e and 4b053a9 |
| core clock, placed top on the tile's views | slack at least 0 | +0.8 ps, hold +3.8 ps (ideal clocks) | top-place-01, 8831af6 |
| throughput | at least 13.16 pairs per cycle (16 tiles) | 9.882 at 12 tiles: **open**, in signoff/pending | bench workload, 4b053a9 |
| latency, pins to pins at full rate | at most 80 cycles | 73 | bench workload, 4b053a9 |
| tile size | 48,000 cells in the limits file (the size check allows 1.5 times) | 52,275 synthesized, 60,879 placed | tile-synth-01, tile-place-01 |
| top size, own cells | 24,000 | 8,865 synthesized, 11,660 placed | top-place-01 |
| total cells | about 396,000 planned | about 742,000 placed (12 x 60,879 + 11,660) | tile-place-01, top-place-01 |
| SLVT share | at most 28% of cells at each level | tile 7.5%, top 0.2% | tile-place-01, top-place-01 |
| tile utilization | 52% | 50.2% | tile-place-01 |
| tile global-route overflow with pins in place | none | none (24% of resources used) | tile-place-01 |
| top channel use | within capacity | at most 31% of a row channel's tracks | top-place-01 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 16 of 20 | mutants-01, 4b053a9 |
| coverage | 90% of lines and branches | not run yet | |
| static IR drop | tile 1.0%, top 2.0% | not run in sign-off (top grid estimated at 1.44% on a stand-in tile) | |
| idle power | at most 15% of full load | not measured yet | |
| setup and hold, routed, every mode and corner | no negative slack | not run yet | |

## Status

Closed for the trial netlist: the specification, interface and design review table; the reference model
with 36 unit tests; the full RTL of both levels, passing all 11 bench runs in `signoff run --only
lock,design,bench`; mutants in CI; `TILES` set to 12 from the first synthesis; the tile placed within 5% of
the period at SS; the top placed on the tile's views; CI (`bash scripts/ci.sh`) passing in a clean clone.

Open:
- Throughput. At 12 tiles the block decodes 9.882 pairs per cycle (11.1 GBd), below the 13.16 of the
  locked goal, which assumes 16 tiles. The tile came out at over twice its planned cells, and 12 tiles come
  nearest the planned total. The row stands in signoff/pending.
- The tile's logic is over twice the plan's 24,000 cells, so the block is about 742,000 placed cells.
- Loop margin. The loops meet the placement target with 7% SLVT, but loop 2's 12-bit compares are mapped
  as ripple chains; a prefix form is the next change.
- Tile port budgets. The top's runs to the column-3 tiles arrive about 560 ps after the clock, above the
  tile's 500 ps input budget, which has to move before flat timing.
- A first detailed route of the tile finished clean of router markers and antennas, with setup +19.0 ps
  and hold -20.6 ps on 298 endpoints at FF (extracted, no post-route repair yet; runs/tile-place-01.rst).
- Not yet run: the top's clock tree and routing, post-route repair, GDS, the full `signoff run` of either level, coverage, gate-level
  simulation, flat timing, the scan flush, the four-state reset simulation, idle power and IR drop.
- Six mutants survive that change no output; doc/verification.rst gives the reason for each.

RTL freeze has not been declared.

## Building and testing

The project needs the installed tools of the `chip` machine: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11 with numpy, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs as `.ci/run`:

    bash scripts/ci.sh

It runs the model's unit tests, checks that the committed vectors are those the model generates, runs
`signoff run signoff/mlse_top.toml --only lock,design,bench,mutants`, takes the tile through global
placement with the flow's own constraint and supply checks, runs `signoff run --early` on both levels and
holds the placed tile to the floorplan and scan targets.

The flow, stage by stage (see [doc/flow.rst](doc/flow.rst)):

    make place LEVEL=mlse_tile THREADS=8     # synthesis to detailed placement of the tile
    make tile-views                          # the tile's LEF and Liberty for the top
    make place LEVEL=mlse_top THREADS=8      # the top on the tile's views

`build/` is scratch; link it to a folder of your own, for example under `/var/cache`, before a long run.

## Documents

- [doc/specification.rst](doc/specification.rst): the arithmetic, pipeline, sizes, floorplan, clocking and
  budgets.
- [doc/interface.rst](doc/interface.rst): every port, packet, response and reset rule, cycle by cycle.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and what covers each.
- [doc/verification.rst](doc/verification.rst): the model, the vector runs and the mutants.
- [doc/flow.rst](doc/flow.rst): the implementation flow.
- [runs/](runs/README.rst): the run table and records.

The path metrics are 14-bit modulo where the requirements say 12-bit, because 12 bits cannot hold the
spread of saturated 12-bit transition metrics (the specification, Trellis, gives the case).
