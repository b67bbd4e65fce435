# Huntly-MLSE

Huntly-MLSE is the joint 4D maximum-likelihood sequence estimator of a coherent DP-QPSK receiver DSP.
Each lane carries one received sample per cycle (XI, XQ, YI, YQ, signed 8-bit), and a four-state trellis
with per-survivor processing decodes the symbol pairs over a 2x2 complex channel with one post-cursor tap.
The block is a top level, `mlse_top`, over `TILES` = 12 hardened `mlse_tile` instances, one per lane, on
ASAP7 at 1,125 MHz (889 ps) at SS, 0.63 V, 100 C. Coefficients arrive as configuration packets and are
swapped in at each lane's window boundary.

![Placed top level](doc/images/mlse_top.png)

The picture is the placed top level (__PICTURE_RUN__): the spine with the port registers, configuration
logic and clock root on the west, the 4 x 3 array of tiles, and the decision port registers in the east
strip.

## Targets and results

Figures are from commit __COMMIT__ unless a row says otherwise. Each names the run that made it;
[runs/](runs/README.rst) has the records.

| target | limit | measured | run |
|---|---|---|---|
__TABLE__

## Status

__STATUS__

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
