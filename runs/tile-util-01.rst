Tile utilization: three attempts at placement and the clock stage
=================================================================

The tile ends at 53.13% of its core against the specification's 52% at the frozen outline (runs/signoff-06,
``make cell-mix``). Three changes were tried on the databases of the clean ``make signoff`` run of 1f82489
(runs/signoff-08), each in a folder of its own at 4 threads, and judged at the clock stage against that
run's own stages. None of them is in the flow.

Where the area comes from
-------------------------

The stages' figures of the clean run (THREADS=8), the same to the last digit as those of tile-route-03::

    stage            cells    cell area (um^2)   utilization   setup at SS (ps)
    floorplan       66,183         7,858.1          46.01%          n/a
    global place    73,912         8,540.5          50.01%        -145.7
    resize          74,248         8,620.2          50.48%           0.0
    clock           76,395         8,941.2          52.36%         -24.5

Global placement adds 682 um^2 (4 points) in its first timing-driven iteration, whose resizer changes it
keeps::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 300, overflow: 0.631, keep resizer changes at: 1, HPWL: 293317865
        final |     +8.7% |    3289 |    11726 |         0
    [INFO GPL-0107] Timing-driven: repair_design delta area: 688.322 um^2 (+8.10%)

At the clock stage the cell types are (OpenROAD's report): timing repair buffers 11,905 cells and
1,028.9 um^2, clock buffers 1,089 and 201.0 um^2, inverters 371.9, flops 1,933.4, other logic 5,304.6.
By name, 10,600 of the buffers come from the placement (7,952 of them BUFx2), 604 are hold buffers, and
the tree has 816 buffers (495 BUFx8 leaves, 321 BUFx12) and about 430 dummy loads (clkload*).

Attempts
--------

=========================================== ============ ============ ============ =====================
change                                      utilization  setup at    TNS (ps)     at stage
                                                         SS (ps)
=========================================== ============ ============ ============ =====================
none (the clean run)                        52.36%       -24.5        -1,953       clock
1. placement's resizer changes left         48.93%       -76.6        -54,036      clock
   virtual (``-keep_resize_below_overflow
   0``)
2. none, then ``repair_timing               52.22%       -24.5        -21,880      clock, recovered and
   -recover_power 100 -setup_margin 5``                                            legalised
3. changes kept only below overflow 0.3     51.09%       -20.3        -753         resize
   (the second iteration's)                 51.09%       -23.1        -924         detailed placement
                                            52.81%       -19.3        -1,252       clock
=========================================== ============ ============ ============ =====================

1. Without the placement's buffers the placed tile read -693.1 ps; resize brought it to -55.5 ps at
   46.94%, and the clock stage to -76.6 ps at 48.93%, with 54,036 ps of TNS that the final stage's repair
   would have to buy back. Resize and the clock stage's repair stop far short of what the placement's own
   buffering reached (0.0 ps after resize).
2. Power recovery resized 3,004 cells and saved 24 um^2 (0.14 points), and TNS rose from 1,959 to
   21,880 ps.
3. With the first iteration's changes virtual and the second's kept, the second iteration buffered the
   whole netlist instead and ended larger than the clean run (51.09% against 50.48% after resize) and
   slower (-23.1 ps against -4.7 after detailed placement), and 0.45 points above the clean run after the
   clock stage (52.81%, -19.3 ps).

What limits it
--------------

The area that timing needs is bought in the placement's first timing-driven iteration (8.7% of area), and
neither leaving it out nor recovering it afterwards keeps the timing that the final stage closes from.
Ways not tried: a smaller clock tree (its 816 buffers and 430 dummy loads are 2.4% of the area, 1.2
points of utilization) and a netlist mapped with less duplication. The miss stays in signoff/pending
with its figure.
