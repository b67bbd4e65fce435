Integration notes
=================

Huntly-MLSE is delivered as one hard block, ``mlse_top``, with its 12 tiles inside. The DSP carries four of
these blocks, each with the equalizer abutting on the west, the FEC deinterleaver on the east and the
configuration host on the south. These notes give what the team placing the blocks needs: the outline, the
pins, the clock and its insertion delay, the port budgets, reset, scan and supplies.

The block delivered is the tile of tile-route-05 with its ECO stage's swaps judged on the routed wires at
both corners (runs/top-views-01), and the top built on that tile's table views, with its row reset registers
beside the bank copies (runs/top-views-03). Its sign-off runs, own checks and hand-off are in
runs/signoff-10, and the clock and timing figures below come from there; doc/release.rst gives the
release, its verdicts and its open items. The positions come from the routed top of
top-route-01 and were compared with the pins stage of top-route-05, which gives the same spans on every
edge. ``make handoff`` writes the top's own views (LEF, Liberty, netlists, SPEF, SDC).

Outline
-------

The die is 629.36 x 446.52 um (281,021.8 um^2), with the core 1.08 um inside the die edge on every side.
The spine takes the west 30 um, the 4 x 3 array of tiles lies east of it, and an 8 um strip along the east
edge holds the decision port registers. Tile k sits at row k / 4 and column k % 4, row 0 at the south, and
every tile is placed R0. The channels are 12 um wide before the tiles snap to their grid, and the narrowest
is 11.82 um. All of these are read from run top-route-01 (stages ``2_floorplan`` and ``10_final``). The block
has been built and checked in R0 only.

============ ============================ =========================
tile row     tiles                        y of the tile band (um)
============ ============================ =========================
0            0 to 3                       11.880 to 144.720
1            4 to 7                       156.600 to 289.440
2            8 to 11                      301.860 to 434.700
============ ============================ =========================

Pins
----

Every signal pin lies on the die edge, 0.2 um deep, one wire width wide (0.024 um on M4 and M5,
0.018 um on M3). There are no pins on the north edge. A lane's sample pins and decision pins sit in the band
of its tile's row, so a lane's wires run straight into its row channel.

======================= ====== ============ ============================= =====
pins                    edge   layer        span along the edge (um)      count
======================= ====== ============ ============================= =====
``sample_data``,        west   M4           12.348 to 434.220             408
``sample_valid``,
``sample_window_start``
``clk``                 west   M4           y = 223.260                   1
``rst_n``               west   M4           y = 225.276                   1
``decision_data``,      east   M4           15.180 to 431.388             60
``decision_valid``
``config_data``         south  M3 and M5    x = 1.212 to 17.109           64
``config_valid``        south  M5           x = 17.388                    1
``config_last``         south  M3           x = 17.613                    1
``response_data``       south  M3 and M5    x = 17.868 to 33.777          64
``response_valid``      south  M5           x = 34.044                    1
``response_last``       south  M3           x = 34.281                    1
``test_mode``           south  M5           x = 34.572                    1
``scan_enable``         south  M3           x = 34.785                    1
``scan_in``             south  M3 and M5    x = 35.052 to 38.349          14
``scan_out``            south  M3 and M5    x = 38.604 to 41.877          14
======================= ====== ============ ============================= =====

On the south edge the pins alternate between M5 and M3 in bus order at a pitch of about 0.25 um, all of them
under the spine and its channel. On the west edge a lane's 34 pins run from the south in the order
``sample_data`` bit 32 k up to 32 k + 31, then ``sample_valid[k]`` and ``sample_window_start[k]``, at about
0.96 um (0.912 um at the least). The east edge has the four ``decision_data`` bits of a lane from bit 4 k,
then ``decision_valid[k]``, spread over the band at about 6.6 um. ``clk`` and ``rst_n`` keep a 5 um window
at mid-height, and lane 6 has its lowest pin below that window and the rest above it.

=====  =========================  ===========================
lane   west pins, y (um)          east pins, y (um)
=====  =========================  ===========================
0      12.348 to 44.604           15.180 to 41.772
1      45.564 to 77.820           48.396 to 74.988
2      78.780 to 111.036          81.612 to 108.204
3      111.996 to 144.252         114.828 to 141.420
4      157.068 to 188.220         159.900 to 186.492
5      189.180 to 220.332         193.116 to 219.708
6      221.292 to 257.148         226.332 to 252.924
7      258.108 to 288.972         259.548 to 286.140
8      302.364 to 334.572         305.196 to 331.740
9      335.580 to 367.788         338.412 to 364.956
10     368.748 to 401.004         371.580 to 398.172
11     401.964 to 434.220         404.796 to 431.388
=====  =========================  ===========================

Clock
-----

``clk`` is the only clock, 889 ps in functional mode and up to 100 MHz (10 ns) in scan shift, on the same
pin. Inside, the pin feeds the spine's tree and 12 root clock gates at mid-height of the spine, one per tile,
and each gated clock runs along its row channel to the tile's ``clk`` pin. A tile's clock stops when its
lane has been idle for 16 cycles and no commit is in progress, which changes no insertion delay.

The DSP should treat the block as one clock sink whose insertion delay is the mean arrival at the top's own
registers, since every port budget below counts from that mean. At SS, for example, the equalizer's sample
registers must see their clock edge when it reaches the block's registers on average, that is 719.5 ps
after it reaches ``clk`` (signoff-10).

=========== ================================ ============================== ==============
corner      top's registers from ``clk``     tile registers at the          tile alone,
            (ps): mean, earliest to latest   boundary, from ``clk`` (ps)    view (ps)
=========== ================================ ============================== ==============
SS          719.5, 514.9 to 774.4            713.1, 682.1 to 741.1          245.74
TT          port registers' mean 536.5       not measured                   188.00
FF          430.7, 299.9 to 464.1            457.8, 427.7 to 482.5          155.11
=========== ================================ ============================== ==============

The SS and FF figures of the top come from ``make clock-report`` in run signoff-10 (flat timing of the
``11_eco`` databases of top-views-03 and of the tile, mode ``func``); at TT only sign-off's clocks check
gives a figure, the mean arrival at the 595 port registers. The top's earliest registers are
the enable registers on the early tap, about 220 ps before the spine's mean by design. The tile registers
are those at both ends of the boundary paths. The views' figure is the tile's mean register insertion from
its own ``clk`` pin, written with the views from the tile's ``11_eco`` database. The same clock report
gives the tile alone 269.7 ps at SS and 164.4 ps at FF, with its constraints' BUFx4 driver on ``clk``, which
the views leave out.

Clock results that an integrator will see in the block's timing:

* the port registers lie within 29.2 ps of their mean at SS, 27.0 ps at TT and 27.0 ps at FF, against the
  44.5 ps window (sign-off's clocks check, signoff-10),
* the boundary registers, the top's and the tiles' at both ends of every path between them, lie from
  -31.0 to +27.9 ps of their common mean at SS and from -31.8 to +24.9 ps at FF, against 44.5 ps
  (signoff-10),
* the root gates meet their gating checks, +198.2 ps of setup at SS at the worst gate (signoff-10).

Port budgets
------------

The budgets are the specification's (Timing budgets) and stand in the committed constraints of both modes.
Each input delay counts from the mean clock arrival at the top's registers, found by the sign-off's
``at_mean_arrival`` once the tree is built, and so does each output delay. Every input is driven by a
BUFx4_ASAP7_75t_L and every output drives 5 fF. Uncertainty is 27 ps for setup and 8 ps for hold, with a
derate of 5% early and late.

=================================== ========= ================== ================== ===============
ports                               edge      ``func`` max (ps)  ``func`` min (ps)  ``shift`` max
=================================== ========= ================== ================== ===============
``sample_*`` (input)                west      356                0                  4,000 ps
``decision_*`` (output)             east      445                0                  4,000 ps
``config_*`` (input)                south     400                0                  4,000 ps
``response_*`` (output)             south     400                0                  4,000 ps
``scan_enable``, ``test_mode``,     south     400                0                  4,000 ps
``scan_in`` (input)
``scan_out`` (output)               south     400                0                  4,000 ps
``rst_n`` (input)                   west      400, and at most   no hold check      4,000 ps, at
                                              862 to its first                      most 9,973
                                              register
=================================== ========= ================== ================== ===============

In mode ``func`` the setup paths from ``scan_in`` and to ``scan_out`` are not timed, since nothing reads
them there. Their hold is timed. A neighbour therefore launches samples and packets no earlier than the mean
arrival (a minimum delay of 0 ps) and no later than the maximum above, and its capture of decisions and
responses, wire and setup included, may take at most the output delay above.

The top meets these budgets in sign-off (signoff-10), with setup +5.4 ps at SS and hold +1.7 ps at FF at
worst over the whole top. Flat timing of the whole block passes in both modes (signoff-10: setup +5.4 ps at
SS and hold +1.7 ps at FF in mode ``func``, hold +1.7 ps at FF in mode ``shift``).

Reset
-----

``rst_n`` is active low. It clears the first stage of the block's two-stage synchronizer at once and is
released through it, and every other register resets synchronously. The cycle-exact rules are in the
Huntly-MLSE interface, section Reset. In short, with ``rst_n`` low from cycle a and first sampled high at
edge r:

============== ===================================================================================
cycle          what the block does
============== ===================================================================================
a to a + 2     outputs of normal operation, transfers presented from cycle a are ignored
a + 3 on       every functional output 0 while ``rst_n`` stays low
r to r + 2     still ignores every pair and beat
r + 3          first cycle in which a pair or a beat is taken
============== ===================================================================================

``rst_n`` must stay low for at least two cycles. The counts hold when ``rst_n`` is driven like the other
inputs, within 400 ps of the mean arrival. A truly asynchronous release can be taken one edge later, so a
host that cannot align it should start lane traffic at r + 4.

After every reset the configuration decoder discards beats up to and including the first beat with
``config_last`` and answers that beat with RESYNC (status 0x05). So the host sends a one-beat NOP
(opcode 0x00) after every reset and waits for the RESYNC response, three cycles after the NOP, before any
other packet. Both coefficient banks are zero after reset, so the lanes decode with a zero bank until the
host has written and committed one and seen its DONE response.

Scan
----

There are 14 chains. With ``scan_enable`` and ``test_mode`` at 1 and ``clk`` at up to 100 MHz, each
``scan_in`` bit shifts through its chain to ``scan_out``. ``test_mode`` holds every clock gate open, so each
chain shifts whatever the lane enables are. In functional mode both must be 0, and ``scan_out`` then carries
the last flop of each chain and has no defined value. The only flop off the chains is the synchronizer's
first stage.

Each link of a chain inverts, because the kit's scan flop has only an inverted output. The inversion at
every flop is in the netlist, which the test pattern tools read. An inverting chain puts out at
``scan_out`` the complement of the bit that entered at ``scan_in`` as many shifts earlier as the chain has
flops. The table gives each chain's length and polarity as ``make scan-flush`` traced and then shifted them
through the netlists of both levels' ECO databases, the ones the GDS is streamed from, both byte for byte
the release's (run signoff-14).

=========== ================================================ ========= ============
chain       path                                             flops     polarity
=========== ================================================ ========= ============
0 to 11     tile k, then lane k's stage                      5,271     inverting
12          the west of the spine                            1,219     inverting
13          the decision strip and the east of the spine,    1,231     inverting
            with the 12 enable registers and their lockup
            latch
=========== ================================================ ========= ============

Chain k holds the tile's 5,236 flops, whose chain does not invert, and the lane stage's 35, and its
``scan_out`` port is driven by the stage's last flop. The flow splits the spine's and the strip's flops
equally between chains 12 and 13, the westernmost half of the spine's into chain 12, and puts the 12 enable
registers, with their lockup latch, behind the flop nearest them, which is on chain 13. A full load of the
longest chain takes 5,271 shifts, 52.7 us at 100 MHz.

Supplies and power grid
-----------------------

The supply pins ``VDD`` and ``VSS`` are on M9 at bump sites on a 50 um grid of 12 columns and 8 rows,
centred on the die. The first site is at (39.68, 48.26) um from the die's lower left corner, and a site is
``VDD`` where its column and row add up to an even number, so supply and ground alternate along both axes
(48 sites each). Each site is a 16 um landing square, and its pin shapes are the pieces of its net's M9
straps inside that square, 136 shapes for ``VDD`` and 132 for ``VSS`` (run top-route-01, ``10_final``).

Under the bumps, the top has M1 and M2 rails and M5 and M6 straps in its own rows, M7 straps over the whole
die at a 5.4 um pitch joined to the tiles' M6 supply pins, and an M8 and M9 mesh of 1.6 um straps in which
each net takes a quarter of the layer. The specification (Power and IR drop) allows a static drop of 3% of
the supply per rail, shared as 2% in the top grid down to the tile pins and 1% inside a tile, because the two
drops add. The figures are static, with ideal supplies at the M9 pin shapes, so any drop between the package
and those shapes belongs to the DSP's own budget.

======= ============ ============ ==================================================
rail    top (2%)     tile (1%)    run
======= ============ ============ ==================================================
VDD     1.26%        0.39%        signoff-10 (top, at g_tile[9]) and signoff-05
                                  (tile), on the final databases
VSS     1.54%        0.40%        as above (top, at g_tile[8])
======= ============ ============ ==================================================

On the testbench's workload at TT the block draws 475.2 mW, and at idle, with every valid low, the
configuration quiet and the clock running, 6.112 mW, 1.29% of full load (``make idle-power``, signoff-10);
doc/power.rst gives the split. Sign-off's own power figure on the workload is 436.96 mW (signoff-10).

Routing layers and keep-outs
----------------------------

Signals inside the block use M2 to M7 (the top routes nothing on M1), the tiles use M1 to M6, and M7 also
carries the top's power straps. M8 and M9 carry the power mesh over the whole die. So the block blocks every
layer from M1 to M9 across its full outline, and no chip route or cell may cross it. The routed database
holds no obstructions or placement blockages of its own, because it is the whole die.

The block expects the following of its neighbours:

* The equalizer abuts the west edge and meets each lane's pins on M4 at the positions above. The FEC
  deinterleaver abuts the east edge on M4, and the configuration host drives the south pins on M3 and M5.
* Every input is driven at least as strongly as a BUFx4_ASAP7_75t_L and every output sees no more than
  5 fF, within the budgets of the table above.
* The DSP's clock tree delivers ``clk`` at the middle of the west edge and is balanced to the block's
  insertion delay above.
* The DSP places bumps, or its own straps, on the 96 sites above, and nothing on the north edge needs a
  connection.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` writes the views of both levels into ``build/handoff/`` from the final
databases and GDS of the run named (``build/LEVEL/11_eco.odb`` and ``11_eco.gds``, or the files given in
``HANDOFF_TILE_DB``, ``HANDOFF_TOP_DB``, ``HANDOFF_TILE_GDS`` and ``HANDOFF_TOP_GDS``). It never starts the
flow. It stops if a connecting signal net has no wires, if a GDS is older than its database, or if either
changes while the views are written. Nothing under ``build/`` is committed.

=========================== =============================================================================
file, in ``LEVEL/``         content
=========================== =============================================================================
``LEVEL.gds``               the final GDS, for the top with the tile's layout in every tile
``LEVEL.lef``               abstract with pins, blockages and the supply pins
``LEVEL_slow.lib``,         timing model in mode ``func`` at SS, TT and FF, with the built tree and the
``_typical``, ``_fast``     extracted wires, without the SDC's driving cells
``LEVEL.v``                 netlist without fill, decap, tap and endcap cells, as sta reads it
``LEVEL_physical.v``        netlist with every cell and the supply connections
``LEVEL.spef``              parasitics from the kit's extraction rules, which hold one corner for all three
``LEVEL_func.sdc``,         constraints of each mode as read after the tree was built, each port budget
``LEVEL_shift.sdc``         against the register nearest the mean clock arrival at every corner
``mlse_tile_CORNER.``       the tile's mean register insertion from its ``clk`` pin in ps, which the top's
``insertion``               clock stage balances against
=========================== =============================================================================

The Liberty files are written one corner per OpenROAD session, because with several corners loaded the fast
view takes the slow clock-to-output. The SDC of a mode serves all three corners, so each port budget counts
from the register nearest the mean arrival at every corner. ``build/handoff/manifest.txt`` names the commit
(and whether the tree had changes), the run, the source databases and GDS with their SHA-256, the setup
slack at SS and hold slack at FF of each level and mode on the database, and the SHA-256 of every file.

``make handoff-check`` reads every view back in the tool that consumes it: the manifest against the files;
each LEF in OpenROAD, with the top's own synthesis and floorplan stage run on the hand-off tile, which must
place all 12 tiles in the top's die; each GDS in KLayout against its LEF outline; each Liberty file, and each
netlist with its SPEF and SDC, in OpenSTA, which must time within 1 ps of the database; and the top's
boundary paths through the tile's Liberty against flat timing of the same netlists, within 2% of the period
(17.8 ps), setup at SS and hold at FF. ``make handoff-check-bad`` puts a truncated Liberty file in a copy of
the hand-off, and the check must fail it.

The release's hand-off was written from its databases at 0ec1384, and ``make handoff-check`` passed every
step on it, the agreement within 10.2 ps on every boundary class (runs/signoff-10).

What was not checked
--------------------

The hand-off check reads the top's LEF and Liberty back (outline, pins, arcs), but no table here was
compared with those views by a script. The top's insertion delay at TT is a mean only. The mirrored orientations, the block in
a DSP floorplan beside another block, and the drop from the package to the bumps were not studied. Sign-off
DRC sampled windows of the GDS, and LVS traced the layout without device extraction, since the kit has no LVS
deck.
