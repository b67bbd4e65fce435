Top: chain order, ECO round, and bank row registers in the channels (tried, left out)
====================================================================================

Two runs of the top on the tile views of signoff-02 (insertion 247.95 ps at SS, 157.03 ps at FF), both with
``THREADS=6``, on the RTL of 3b6cdce:

- a trial in a build folder of its own (``make eco LEVEL=mlse_top BUILD=build/top_trial``), with each row's
  bank bus registers placed in the row's channel, the new chain order and the new ECO stage;
- the run that sign-off read (``make eco LEVEL=mlse_top``), with the chain order and the ECO stage but the
  bank registers left to the placer in the spine, as in top-route-02.

Bank bus registers in the row channels
--------------------------------------

In runs/signoff-03 the worst setup path was the bank bus from its row register in the spine to the far tile
of the top row, 475 ps of wire for a 500 um run::

    0.8272 ^ u_bank_broadcast.row_index[9]_reg/QN (SDFHx4_ASAP7_75t_L)
    1.3007 v g_tile[11].u_tile/bank_index[1] (mlse_tile)
   -0.0798   slack (VIOLATED)

The trial placed each row's 69 registers, its clock gate and the inverters behind them half way between the
bank pins of the row's first and last tile (``bank_row_flops 207``, ``bank_row_cells 417``). Setup at the
clock stage went from -44.3 to -6.8 ps, but the spine's tree now reached into the three channels, and once
routed its trunk ran through long wire buffers (``wire4305`` 15.6 ps, ``clkbuf_0_clk`` 94.6 ps,
``wire4306`` 78.7 ps at FF), so the spine's registers came about 140 ps after the port registers' tree at
FF. Hold at the final stage was -123.2 ps on 508 endpoints; repair inserted 19 buffers and stopped
(RSZ-0064)::

    Startpoint: u_config_decoder.write_data[63]_reg        382.7   clock network delay (port registers' tree)
    Endpoint: u_config_decoder.packet_response[11]_reg     522.2   clock network delay (spine's tree)
       -123.2   slack (VIOLATED)

The misses start at ``u_config_decoder.write_data`` (108 endpoints), the sample ports' ``port_window_start``
(54) and ``port_valid`` (26), and ``u_energy_unit.value_valid`` (34). Setup after the route was -170.5 ps on
6 endpoints. The bank registers went back into the spine for the run below. A row register in the channel
needs a tree of its own there (as the strip has), or a clock from the early tap with the registers stitched
ahead of the enable registers' lockup latch; neither was written in this change.

The trial's database still served to try the ECO stage's round on a routed top (below).

The run that sign-off read
--------------------------

``make eco LEVEL=mlse_top THREADS=6`` from the floorplan, with the bank registers in the spine. The stages
took 13 s (floorplan), 14 s (pins), 246 s (grid), 65 s (global placement, with the chains), 28 s (resize),
326 s (detailed placement), 404 s (clock), 83 s (global route) and 2,922 s (final). The clock stage's
figures equal those of top-route-02 to the last digit (early tap 517.3 ps, spine 728.8 ps, port registers'
offset 53.9 ps at SS), since nothing ahead of the chains changed.

================================== ============= ============= =================
figure                             top-route-02  top-route-03  top-route-03, ECO
                                   final         final         swaps
================================== ============= ============= =================
setup WNS at SS (ps)               -93.8         -80.5         -51.5
setup endpoints failing            114           92            12
hold at FF (ps)                    -9.2          -10.1         -8.3
hold endpoints failing             26            28            27
router markers                     0             0             n/a
================================== ============= ============= =================

The ECO stage's placement-and-route round
-----------------------------------------

The committed ECO stage ran on this final database. After the swaps (549 setup, 232 hold) it did:

- port registers' clocks: worst offset from the mean 88.0 ps before, 41.0 ps after, in the stage's own
  timing on the final stage's SPEF (3 stages at the strip's root, 40 ahead of leaf buffers, 7 leaf buffers
  in SLVT);
- 6 slew splits, each at a point moved out of the tiles (the first trial's five buffers half way across a
  tile had failed legalisation, DPL-0036);
- 167 hold buffers in three rounds (142, 24, 1), none left for setup or at a port;
- 223 new cells legalised after 6,776 fill cells around them came out; 378 nets to route again.

The detailed route stopped once on a pin with no access point, as on the tile, and ran again::

    [ERROR DRT-1231] Pin u_bank_broadcast.row_data\[124\]_reg/SE does not have access point
    eco: no access point on u_bank_broadcast.row_data\[124\]_reg/SE, wires of net3862 removed, route again

Its first iteration ended with 1,702 markers. Half way through the second, the kernel killed it for memory
(``Out of memory: Killed process 12490 (openroad.bin)``, 19.5 GB resident), while this change's sign-off
run and a mutant run of the tile RTL's assertion change ran beside it. It was not started again in this
session, so whether the round routes clean at the top, and what sign-off reads of it, is open. Sign-off of
the swaps alone is runs/signoff-04.

The round is therefore committed switched off (``route_round`` in ``flow/mlse_top/eco.tcl``), and the ECO
stage as committed is the swaps alone. ``make eco LEVEL=mlse_top`` with it, on the final database above,
gave the database that sign-off read in runs/signoff-04 (next section).
