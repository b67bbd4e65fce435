Implementation flow
===================

Each level of Huntly-MLSE is taken from its RTL to a routed database by Yosys and OpenROAD, driven by the
Makefile at the root of the repository. A level is picked with ``LEVEL`` (``mlse_tile`` by default,
``mlse_top`` for the top), and every stage of it has a script of its own in ``flow/LEVEL/``. The scripts
share a small library in ``flow/lib/`` (kit files, stage databases, constraints, reports and the CI checks)
and the scan scripts in ``flow/scan/``. The kit's files are read in place from ``$FLOW_HOME/platforms/asap7``.

Running the flow
----------------

All targets run from the root of the repository. ``THREADS`` sets the thread count of every OpenROAD run
(4 by default), and ``RTL_FILES`` can replace the level's RTL list for a trial.

=============================== =====================================================================
target                          result
=============================== =====================================================================
``make synth``                  ``build/LEVEL/1_synth.v``, with reports in ``build/synth/LEVEL/``
``make floorplan``, ``pins``,   the database of that stage and of every stage before it
``power``, ``global_place``,
``resize``, ``place``,
``clock``, ``route``,
``final``, ``eco``
``make gds``                    ``build/LEVEL/11_eco.gds``, streamed by KLayout from the ECO
                                stage's DEF
``make tile-views``             the tile's LEF and its Liberty at SS, TT and FF, from ``11_eco.odb``
``make signoff``                both levels to GDS, a whole sign-off run of each, and the project's
                                own checks (``scripts/signoff_all.sh``), side by side where their
                                inputs allow: the checks that read no database beside the tile's
                                layout, the tile's sign-off run and loop slack beside the top's
                                layout, the top's run beside the checks that read both levels
``make ci-flow``                the flow through global placement, then the CI checks and the
                                floorplan check on ``5_global_place.odb``
``make check-floorplan``        the floorplan check on ``7_detail_place.odb``
``make check-cases``            both checks on the bad case in ``tests/cases``, which they must reject
``make clean-level``            removes ``build/LEVEL`` and ``build/synth/LEVEL``
=============================== =====================================================================

For example ``make place THREADS=8`` builds the placed tile, and ``make ci-flow LEVEL=mlse_tile`` is the
CI run of the tile.

A stage runs again when the content of one of its inputs changes, not its date. Before each stage make
writes a stamp under ``build/LEVEL/stamps/`` with the SHA-256 of the stage's script, the library, the
level's settings and constraints and the database it starts from, and rewrites it only when that list
changes. Since the stamp of a stage holds the hash of the previous stage's output, a stage that runs again
and writes the same database leaves the later stages alone. The RTL list and the synthesis settings feed
only the synthesis stamp, so a change of placement settings never resynthesizes.

Stages
------

Every OpenROAD stage opens the previous database, reads the Liberty views of both corners (SS for setup,
FF for hold, LVT, SLVT and RVT) and the level's constraints, and writes ``build/LEVEL/N_STAGE.odb`` with
the ``.sdc`` it used. Its log is ``build/LEVEL/logs/N_STAGE.log``, and its text reports and figures
(``N_STAGE.figures``, one figure a line) go to ``build/LEVEL/reports/``.

================= ======================= ================================================================
stage             script                  work
================= ======================= ================================================================
1_synth           ``synth.tcl``           Yosys (``flow/synth/synth.tcl``): read_slang, coarse synthesis
                                          without the kit's adder map, flops named after their registers,
                                          flops mapped to LVT DFFHQN, logic mapped by ABC to LVT for the
                                          level's delay target
2_floorplan       ``floorplan.tcl``       outline from the netlist area, rows and tracks, scan swap, tie
                                          cells, taps and endcaps
3_pins            ``pins.tcl``            signal pins by group on the level's edges
4_power           ``power.tcl``           power grid and its connectivity check
5_global_place    ``global_place.tcl``    initial placement, scan enable tree, timing-driven global
                                          placement, scan chain stitched by location
6_resize          ``resize.tcl``          port buffers, electrical repair, two passes of setup repair at
                                          SS with FF loaded
7_detail_place    ``detail_place.tcl``    legal placement, grid check, placement reports, global route
                                          congestion
8_clock           ``clock.tcl``           clock tree, constraints read again against the tree, setup and
                                          hold repair, legal placement
9_route           ``route.tcl``           global route, and for the tile also detailed route and antenna
                                          check (the kit has no antenna diode to repair with)
10_final          ``final.tcl``           hold and setup repair, global route, fill, one detailed route of
                                          every net, extraction, final DEF
11_eco            ``eco.tcl``             threshold swaps on the routed database; at the top, one
                                          placement-and-route round of new buffers, and swaps again
================= ======================= ================================================================

The placement stages report, in ``N_STAGE.figures``: instances, core cells, cell area with taps, core area,
utilization, SLVT share, worst setup slack and TNS at SS, worst hold slack at FF, and the worst slack and
logic levels into each register group that ``register_groups`` in ``setup.tcl`` names by instance (for
the tile, loop 1, loop 2 and the survivors). ``N_STAGE.groups.txt`` holds those paths in full.
``7_detail_place`` adds the global route usage and overflow, with the router's table in
``7_detail_place.global_route.txt``.

Synthesis takes its RTL list and delay target from ``flow/LEVEL/synth.tcl``. Settings that several stages
or the checks use (layers, pins, scan ports, utilization) are in ``flow/LEVEL/setup.tcl``, and a setting
that only one stage uses is set in that stage's script.

The flow reads the ``func`` constraints of the level with ``scan_enable`` and ``test_mode`` free, so that
timing repair also sees the scan paths. Sign-off reads each mode's constraints as they stand. After the
clock tree the constraints are read again with ``::clock_tree_built`` set, so the port budgets count from
the tree's mean arrival.

The last repair runs in ``10_final``. It first records the routed timing: OpenROAD's extraction with the
kit's rules is written as SPEF and read back (``extract_routed`` in ``flow/eco/eco.tcl``), since the timer
otherwise sees no wire delay at all. The resizer cannot repair on that SPEF (setup repair stopped with a
segmentation fault) or on a global route laid over detailed wires (RSZ-0074), and the detailed router takes
any wire it finds as part of its net and routes the guide again beside it (716,631 markers in one pass).
So the tile's stage removes every signal wire, routes globally again, repairs hold at FF with a margin of
15 ps and setup at SS on that route's estimate, legalizes the changed cells with every other cell locked
and gives the changed nets their guides incrementally. Before that, every signal net over 220 ps on the
global route is split once, as the ECO round splits (below): routed, the nets that broke the 320 ps limit
had read 5 to 49% faster on the global route, so no margin on the estimate bounded them, and a wider margin
made the repair rebuild the reset tree (runs/tile-route-04, runs/tile-route-05). At the top the incremental route stopped with
GRT-0228, so the top repairs on placement parasitics and then routes globally once. Fill and decap cells of
all three threshold flavours go in before the one detailed route of every net, and the stage writes
``10_final.odb`` and ``10_final.def`` before the closing extraction.
The ECO stage ``11_eco`` fixes what the routed database still misses (``flow/eco/swaps.tcl``, and at the
top ``flow/eco/reroute.tcl``):

1. Threshold swaps on the final stage's SPEF. The kit draws each cell alike in every threshold flavour, with
   the same footprint and pin shapes, so a swap changes no route. Every cell on a path under the setup margin
   at SS goes one flavour faster (RVT to LVT, LVT to SLVT), worst paths first, in rounds until no path is left
   or the level's SLVT aim is reached; a swap that puts a path under 15 ps of hold slack at FF is taken back.
   Cells on paths under 12 ps of hold go one flavour slower where setup keeps its margin. Flops and clock
   gates keep their flavour. At the tile this is the whole stage.
2. At the top, first the clock report's window on the boundary registers (``flow/mlse_top/clock_window.tcl``,
   runs/top-clock-05). The clock stage balances on placement parasitics, which read the long tile clock
   paths up to 78 ps slower than routed, so the routed window missed (runs/top-clock-04). The ECO stage reads
   the same window on the routed parasitics, with the tiles as macros: each tile's boundary registers are its
   clock pin's arrival plus the tile's boundary insertion at that corner (earliest, mean and latest, written
   beside the tile's views by ``make tile-boundary``), and the top's are the registers at the far end of
   every path into and out of the tiles. BUFx4 stages go in ahead of each bank row's root buffer while they
   bring the row's boundary registers nearer the mean; then clock cells swap threshold flavour while the
   worse of this window and the port registers' window gets smaller: the item that sets it (a tile or a
   register) has the nearest cell of its clock path that can go a flavour slower (early) or faster (late)
   swapped, and a swap that does not help goes back. The aim is 30 ps, 14.5 ps inside the window. The swaps
   run again on the round's extraction.
3. At the top, the swaps of item 1 then run against the clocks that item 2 leaves.
4. At the top, when ``route_round`` is set in ``flow/mlse_top/eco.tcl`` (it is), one placement-and-route
   round. Its first run at the top was killed for memory (runs/top-route-03). The global route's
   guides are loaded for incremental change, and fill stays in place. The port registers' clocks get delay
   stages (below). Each net with a pin over
   its slew limit is split: its loads are halved along their larger spread, and the half farther from the
   driver goes behind a new buffer at its centre (half way to it for one or two loads). Each hold miss under
   10 ps whose endpoint has 20 ps of setup gets a slow buffer beside it. Fill within a few microns of each
   new cell comes out, the new cells are legalised with a site's gap on each side while every other cell is
   locked, the gaps get fill without decaps, the wires of every net whose pins changed or moved are removed,
   and the global and detailed routers route those nets. Where the detailed router stops on a pin with no
   access point (DRT-1231), that pin's net loses its wires and it runs again, up to four times. The round
   ends with a new extraction and a second pass of swaps on it, the clock cells' first. The second pass
   of data swaps takes every path under 3 ps at SS, as the first does. On the tile's scalar views it took
   every path under 25 ps, since flat timing read the bank copies' paths into g_tile[0] 20.5 ps worse than
   the stage did (runs/top-clock-05); the views' check arcs are now tables on the pin's transition
   (runs/top-views-01). The SPEF goes into
   both corners: read without ``-corner``, it annotated the slow corner only, and until runs/top-clock-05
   the top's ECO stage repaired hold at FF without the routed wires (the tile's still does; see the README).

The same round on the tile, to split its two nets over the slew limit, did not converge: the detailed router
kept 115 markers through 64 iterations, most of them spacing between untouched clock trunks and the rails
on M1 and M2, and shorts on the split net (runs/tile-eco-01). The tile's stage stays with the swaps, and
its slew is met by the splits ahead of the final stage's route.

The stage writes ``11_eco.odb`` and ``11_eco.def``, which the GDS, the tile's views, sign-off and every
project check read.

``make gds`` streams the DEF with the kit's cell layouts through KLayout, with a technology file whose LEF
paths are written relative to the DEF's folder, and keeps no GDS when KLayout warns of a missing via, macro
or LEF.

The resizer fixes its choice of cells once a session. So SLVT is held back by the order of the repair moves:
the first pass sizes, buffers and clones in LVT and swaps a cell to SLVT only where they fall short, and a
second pass with the swap first takes what is left. Flops and clock gates stay LVT.

The tile
--------

The outline is square and sized from the synthesized netlist. The floorplan stage adds the area of the
scan twins to the netlist area, adds 20% for the clock tree and timing repair, adds the taps and endcaps,
and divides by the target utilization of 52%. The core side is rounded up to two rows (0.54 um), and the
die is the core with a margin of 1.08 um on every side. The margin comes from the first clocked tile, which
grew 16% from its netlist with scan twins: 9% in timing-driven placement, 2% in setup repair and 4% in the
clock tree and hold repair. The stage prints each step, for example:

.. code-block:: text

    floorplan: netlist 6917.2 um2 with 5191 flops, scan twins add 378.4 um2
    floorplan: with 20% for tree and repair and 2420 taps, 8825.0 um2 of cells
    floorplan: core side 130.68 um at 52% derived, 130.68 um used, die 132.84 um square

Once the outline is frozen, its core side goes in ``frozen_core_um`` in ``flow/mlse_tile/setup.tcl``, and
the stage then uses it and still prints the derived side.

Every pin is on the south edge, on M5, in five groups from west to east. The pins of a group keep their
order, and each bus is in bit order.

=========== ================ ======================================================
group       part of the edge ports
=========== ================ ======================================================
lane        0 to 26%         ``lane_data``, ``lane_valid``, ``lane_window_start``, ``bank_swap``
control     26 to 34%        ``rst_n``, ``scan_enable``, ``test_mode``, ``scan_in``
bank        34 to 74%        ``bank_data``, ``bank_valid``, ``bank_index``
scan end    74 to 80%        ``scan_out``
decision    80 to 100%       ``decision_data``, ``decision_valid``
=========== ================ ======================================================

``clk`` sits at the middle of the south edge. The grid has M1 and M2 rails on every row, M5 and M6 straps at
a pitch of 5.4 um (20 rows) and the supply pins ``VDD`` and ``VSS`` on the M6 straps, where the top's M7
straps join them. Taps stand at most 25 um apart in every row, with endcaps at both ends. Signals route on
M2 to M6 and clocks on M4 to M6.

Scan swaps every flop for its SDFH twin right after the floorplan, with ``SE`` on ``scan_enable``. In
global placement the initial placement runs first, and ``flow/scan/enable_tree.tcl`` then builds the scan
enable's tree by location: the flops of each stripe of 10.8 um are taken in runs of 24 along the stripe,
each run on a BUFx4 at its centre, each stripe's buffers on a BUFx12f and the stripes on a BUFx16f above the
port. The timing-driven placement that follows sees that tree. Left to the placer's own repair, the
enable of 5,191 flops became a chain of 20 buffers and arrived 1.1 ns after the port.

After global placement the chain is stitched from ``scan_in`` to ``scan_out``, whose tie cell from the RTL is
removed. It takes the flops of one clock net after another, the nets from west to east, and within a net
runs up and down the same stripes from west to east. Flops behind different clock gates see up to about
200 ps of skew, so a link between them needs hold buffers: stitched by location alone, the tile had 1,945 of
its 2,478 hold buffers on scan inputs. Each link inverts, since SDFHx1 has only ``QN``. The tile has no
synchronizer, so no flop is exempt.

The tile's clock tree has one branch per clock gate. The tree builder pads the small branches with delay
buffers ahead of their gates to meet the large ones, and overshoots: the registers behind an ACS step gate
came 354 ps after the clock pin at SS and the metric array's 272 ps, and a path between them lost 82 ps to
that skew. After the tree, the clock stage finds for each delay buffer the mean arrival of the registers
below it, and takes out the buffer whose registers lie furthest after the mean of all registers, one at a
time, while they lie more than half a buffer's delay (12.5 ps) after it. A register left on a trunk net of
the tree is moved to the nearest leaf buffer below that net.

The top
-------

The top places the 12 tiles as macros from the tile's views. ``make tile-views`` writes the abstract LEF
and one Liberty file a corner from the final tile, each in an OpenROAD session of its own with the built
tree and the extracted wires, and from the ``func`` constraints without their driving cells. With several
corners loaded, every view would take the slow clock-to-output, and the driving cell would be counted into
every arc. Each Liberty file carries the tile's clock-tree path, and the session also writes the tile's
mean register latency (``mlse_tile_CORNER.insertion``, in ps), which the top's clock stage reads.

OpenSTA's ``write_timing_model`` moves the constraints' timing derates aside while it measures, so its setup
and hold arcs hold no on-chip variation on the tile's own clock and data paths. The top's timer derates the
tile's delay arcs as it does its own cells, but not a check arc, and so read the boundary paths 4 to 26 ps
better than flat timing (runs/signoff-06, hand-off agreement). ``flow/views/timing_model.tcl`` therefore
writes the model and then measures each input's setup and hold margin again, as the model does (input delay
zero on the clock, no driving cell): first without derates, where every arc must equal the model's own value
within 0.05 ps, which also gives the setup and hold uncertainty that the margins are taken from, and then
with the constraints' derates, whose margins replace the model's values in the file. At SS the tile's 424
check arcs grew by up to 25.1 ps (``rst_n`` setup, falling, from 65.4 to 85.4 ps).

The check arcs are tables on the data pin's transition, at 0, 40, 80, 160 and 320 ps: the derated margins
are measured again at each point with ``set_input_transition`` on every input. ``write_timing_model``
measures with ideal inputs and writes scalars, while the top drives the tiles' pins through the row
channels with 20 to 110 ps of slew at SS, and the first cell behind a pin is slower on a slow edge: the tile's
hold buffer behind ``bank_data[22]`` took 42.9 ps in flat timing and 21.0 ps in the model's measure, and the
scalar model read that path into g_tile[0] 19.5 ps better than flat timing (runs/top-views-01). With the
tables it reads it 3.2 ps worse. The clock pin stays ideal in the model; the top's clock stage ends each
tile's clock path with a repeater under the tile's pin, and its 20 to 30 ps edge there puts the tile's
registers about 3 ps later than the ideal edge, so the setup arcs are that much pessimistic and the hold arcs
that much optimistic. The hand-off's Liberty of both levels is written the same way
(``scripts/handoff/liberty.tcl``).

A few registers of the top are placed by script before global placement, by their instance names, and fixed
there. The floorplan stage puts the 12 root gates at mid-height in the spine and each gate's enable register
(``u_clock_enable.g_lane[k].enable_reg``) in the free sites next to it, with the enable reset register among
them. Global placement then puts each region's reset register in its region and each lane stage's 35 flops
in the row channel under its tile, below the tile pin that each one drives:

=================================================== =====================================================
registers                                           placed
=================================================== =====================================================
``u_reset_control.u_reset_sync.*``, ``spine_rst_n`` spine, beside ``rst_n``
``u_reset_control.enable_rst_n``                    spine, among the root gates
``u_reset_control.g_row[r].port_rst_n``             spine, at the middle of row r's band
``u_reset_control.g_row[r].row_rst_n``              channel under row r, among the row's bank copy
``u_reset_control.strip_rst_n``                     east strip, mid-height
``g_tile[k].u_lane_stage.*``                        channel under tile k, below the tile's lane pins
``u_bank_broadcast.g_row[r].*`` and its registers   channel under row r, half way between the bank pins
                                                    of the row's first and last tile
=================================================== =====================================================

A bank row copy is its clock gate (``u_gate.u_icg``), its valid register and every register on the gate's
output (``row_data``, ``row_index``), 70 cells a row, and the inverters behind their outputs follow them.
Synthesis names only the stage's flops, so the stage also takes the inverter behind each flop's ``QN`` and
the reset gates ahead of its ``D``. The stage's cells stay out of the spine's fence, and the placer sets
them between the fixed flops and the tile pins.

No top wire runs east-west over a tile: the tile's abstract blocks M1 to M6 and M7 runs north-south. A
cell that legalization leaves in a column channel at a tile row's mid-height reaches a pin across a tile,
itself at mid-height, only through a row channel, up to twice the 66 um to one longer than the placement
estimate. After each legalization in the detailed placement, clock and final stages, every such cell that
is placed and not fixed, on no clock net, more than 10 um from a row channel and on a net with a pin across
a tile at that tile's mid-height moves to the middle of the nearest row channel, and legalization runs
again (``move_cells_to_row_channels`` in ``flow/mlse_top/top.tcl``). On the top of runs/top-views-02 two
repeaters so left took 181.8 and 198.6 ps routed against 83.3 and 99.9 ps placed on the spine's reset into
the bank copies' valid registers, which missed by 147.8 ps at the final stage; 13 cells qualified on its
placement and on the release top's.

The top's chains are stitched after global placement by ``flow/mlse_top/scan_chains.tcl``. Lane k's stage
ends tile k's chain: from ``scan_in[k]`` through the tile, then from the tile's ``scan_out`` west to east
under the tile to ``scan_out[k]``, so that chain shifts on the tile's clock and stays in its channel. Ahead
of the tile, as before, the stage drove each tile's ``scan_in``, a macro input that the equivalence, RTL and
crossing checks then read as changed (runs/signoff-03). The spine and the strip share
the two chains after the tiles' by location. The 12 enable registers go into the spine chain one after
another, behind the chain's flop nearest them, and a lockup latch on the early tap follows them
(``scan_lockup_early_tap``, DLLx1, open while its clock is low). The enable registers take the shift clock
about 220 ps before the spine's registers, so without the latch the next flop would take the new bit in the
same edge at FF. Sign-off lists the latch under ``[[allow]]``.

The top's clock tree is built by ``flow/mlse_top/clock.tcl``:

1. The root gates, the enable registers with their lockup latch, and the lane stages leave the clock nets.
   The port registers (those on paths from the inputs and to the outputs, found as sign-off finds them)
   move to a buffer of their own at the root, every register in the east strip to a buffer in the
   strip, and each bank row copy's gate and valid register, with the row's tile reset register placed among
   them, to a buffer at the copy's centre. Each of these
   buffers carries a stand-in clock while the tree builder builds the spine's tree and the other trees in
   one run. On the spine's tree, the copies in the channels stretched that tree into the three channels,
   and the spine's registers came 140 ps after the port registers at FF (runs/top-route-03). With the strip's registers on the port registers' buffer, the builder
   took only the 27 port registers in the spine as sinks and left the 60 decision port registers on the
   buffer's net (runs/top-clock-03). Built with the root gates in it, the tree put them at the spine's
   depth, and a second run of the builder in one session stopped with CTS-0065. On every net of the trees
   that has a register more than 40 um from its driver, each group of its registers then gets a BUFx4 at
   the group's centre, since the port registers' tree reached the far rows over leaf wires of 200 um.
2. The root gates join the port's net again beside the tree's root buffer. Each tile clock gets BUFx12f
   repeaters (SLVT) every 80 um along its path, down the spine and east along the channel under the tile's
   row, counted back from the last one, which stands in the channel under the tile's pin, and the nearer tiles get BUFx4 stages at their gate until every tile pin is within 20 ps of the
   farthest at SS. The strip's buffer is fed the same way along the row channel nearest the root, with
   LVT repeaters, so that its delay scales between corners as the spine's tree does, and so is each bank
   copy's buffer, down the spine to its row's channel and east along it.
3. Each lane stage gets a BUFx8 beside it on the tile's pin net, and BUFx4 stages ahead of that buffer
   until the stage's mean arrival meets the tile's registers (the pin's arrival plus the tile's own
   latency), judged at the worse of SS and FF.
4. BUFx4 stages go in between the port and the spine's tree until the spine's mean register latency meets
   the tiles' registers, judged at SS and FF together, and between the port and each port tree until that
   tree's mean meets the spine's, and between the port and each bank copy's feed until the copy's mean leads
   the spine's by ``bank_row_lead_ps`` (60 ps; a stage moves it by about 30 ps). Each row's tile reset
   register then leaves the copy's tree for the input of the copy's root buffer, so that the ECO stage's
   stages ahead of that buffer do not delay it, and gets stages ahead of its clock pin until it meets the
   spine's mean less ``reset_lead_ps`` (30 ps), since it launches into the tiles' ``rst_n``, whose hold
   check is about 110 ps at FF. Routed, these registers came 33 to 37 ps later against the window's mean
   than the clock stage put them against the spine's (runs/top-views-02), which the lead takes up.
5. The early tap is a chain of BUFx4 stages from the port's net to the enable registers and the latch. It
   is built until the registers see the clock 223 ps before the spine's mean at SS, as 500 ps is before
   723 ps in the specification's enable budget, and it stays out of every balance above.

Every cell that the stage adds to the clock is marked ``dont_touch`` with its net, since setup repair once
cloned the port tree's root buffer. After the tree, each repair and each legal placement, the stage traces
every clock pin of a register, latch, clock gate and tile back to ``clk`` through buffers, inverters and
clock gates, and stops when one does not reach it. The final stage checks the same after its repairs.

Routed, the strip's decision port registers came 48 to 86 ps before the mean at SS and within 18 ps of it
at FF, since the strip's feed is mostly wire, which scales less between corners than cells do, and the
spine's port registers spread from -45 to +50 ps at SS (runs/signoff-03). The ECO stage therefore measures
each port register's offset from the mean on the routed parasitics at SS and FF, as sign-off does, and puts
BUFx4 stages ahead of the strip's root, and ahead of each leaf buffer whose port registers come early, for
as long as each stage makes the worst offset of those registers over both corners smaller; a leaf buffer
whose registers come late takes SLVT. On the final database of runs/top-route-03 this took the worst offset
from 88.0 to 41.0 ps in the stage's own timing, with 3 stages at the strip, 40 at leaves and 7 leaves in
SLVT; the round's detailed route did not end in that run, so sign-off has not read it.

The constraints are then read again against the tree, and setup and hold are repaired as in the tile, with
a hold uncertainty of 28 ps on the port registers during the repair. The clock wires are estimated on M5 in
this stage and in the final one. The final stage gives the lane stages' clock pins 35 ps more hold
uncertainty during its hold repair, since their paths from the lookahead registers lost about 31 ps of
hold from that estimate to sign-off (runs/signoff-04). The route stage of the top is a global route only, and the final stage
routes on M2 to M7. runs/top-clock-01 gives the trials behind the tile clocks, runs/top-clock-02 the port
registers' tree, and runs/top-clock-03 the lane stages, the early tap and the region reset registers.

Checks
------

``make ci-flow`` fails on any of these, in ``flow/lib/ci_checks.tcl`` on the globally placed database:

- a constraint whose name matches nothing, since every warning while the SDC is read is taken as an error;
- an unconstrained endpoint, an unclocked register or a combinational loop (``check_setup``);
- a macro that is not placed, lies outside the core, is turned by 90 degrees or overlaps another;
- a supply pin that is not on ``VDD`` or ``VSS``, or a grid that is not in one piece.

It then runs ``scripts/check_floorplan.tcl``, which holds the database and the settings to the floorplan
and scan targets: a square outline (and the frozen core side once set), utilization at most 52% with taps,
every cell centre inside the core and none on a placement blockage, macros turned only by flips, every
signal port on its edge with the groups in order and ``clk`` near the middle, supply pins on M6, no signal
layer above the limits file's top layer, and one chain from ``scan_in`` through every flop but the exempt
ones to ``scan_out``, with ``scan_enable`` on every ``SE``.

``make check-cases`` runs both checks on ``tests/cases/floorplan_bad.def``, five cells and a macro with at
least one fault of every kind above, and fails unless each check rejects it for every listed reason.

From an empty build folder ``make ci-flow`` took 10 minutes for the tile at 4 threads, most of it in global
placement (7 minutes).
