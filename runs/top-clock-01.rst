Top clock tree trials
=====================

``make clock LEVEL=mlse_top THREADS=3`` in a trial build folder, on tile views written from the tile's clock
tree stage (propagated clock, placement parasitics, mean insertion 293 ps at SS and 190 ps at FF), to find a
tree for the top before the routed tile's views existed. Every trial ran from the same detailed placement,
and the stage repeats exactly (the last trial ran twice with the same figures).

The tile clocks leave the 12 root gates at the root, so a tile register sees the port, a root gate, the
gated net to the tile pin and the tile's own insertion. The spine's registers must see the same mean
arrival for the boundary paths, while the gates' enables come from spine registers and must reach the gates
before the next edge at the root.

First trials
------------

The first script built the spine's tree with the root gates off the clock and then ran the tree builder a
second time on the 12 gated nets. The second run stopped in its buffer characterization::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

With the gated nets left to ``repair_clock_nets`` instead, the root gates (ICGx1) drove 300 to 740 um of
wire with a few repeaters, the far tile's pin saw its clock 2,017 ps after the port at SS, and hold repair
stopped at its buffer limit (RSZ-0060).

Repeaters along the channels
----------------------------

We then placed repeaters by script along each tile's path (down the spine to the channel under the tile's
row, then east to the pin) and measured the gated nets alone, from gate output to tile pin, at SS:

======================== ========== ======== ========== =========
repeater                 pitch (um) path (um) delay (ps) ps per um
======================== ========== ======== ========== =========
BUFx12 (LVT)             40         452      426        0.94
BUFx12 (LVT)             60         741      580        0.78
BUFx16f (LVT)            80         597      396        0.66
BUFx24 (SLVT)            120        598      387        0.65
BUFx16f (SLVT)           70         453      271        0.60
BUFx16f (SLVT)           100        597      349        0.58
BUFx12f (SLVT)           80         453      252        0.56
======================== ========== ======== ========== =========

The script takes BUFx12f (SLVT) at 80 um, 68 repeaters in all, and pads the nearer tiles with BUFx4 stages
at the gate until every pin is within 20 ps of the farthest (78 stages). The spine then takes delay stages
ahead of its tree until its mean arrival meets the tiles' registers, judged as the worse of SS and FF.

================================== =============
figure                             trial
================================== =============
tile pin arrival at SS (ps)        471.9 to 490.1
tile pin arrival at FF (ps)        296.6 to 361.1
spine delay stages                 5
spine mean arrival, SS / FF (ps)   784.3 / 478.2
tile register mean, SS / FF (ps)   777.9 / 519.6
setup WNS at SS after repair (ps)  -357.9
setup TNS at SS (ps)               -4,999.9
hold at FF after repair (ps)       -55.2
================================== =============

The 12 worst setup paths are the gating checks of the root gates. The enable leaves
``u_config_decoder.commit_busy_reg`` at 930 ps, takes 265 ps of logic and must arrive by 837 ps::

    929.8   clock network delay (propagated)
   1194.7 ^ u_clock_enable.g_lane[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
     33.7   clock network delay (propagated)   (capture, at the root gate)
   -357.9   slack (VIOLATED)

The specification's enable budget assumes a top register latency of about 450 ps. Here the far tile's
pin alone is at 490 ps, so the balanced spine is near 780 ps and the budget is gone.

Early branch for the enable registers
-------------------------------------

A further trial moved the 85 registers in the enables' fan-in onto a branch of their own off the port's
net, delayed by stages until the worse of the gating checks and the setup checks into those registers
stopped improving (13 stages). Setup improved to -129.0 ps, but 1,263 endpoints then failed hold at FF, down
to -303.9 ps, mostly scan and data paths from the early registers into spine and tile-port registers, and
hold repair stopped after 16 buffers. The branch was taken out again, and the flow keeps the balanced tree
above with the gating checks open.

The trial build was also routed in detail with the stage of the time, to see that the top routes: the
router went from 2,879 markers after its first pass to 311, 125 and 92 in the third pass, when it was
stopped to free the machine for the real run. The trials used views without wire delay, so their
figures are estimates; runs/top-route-01 has the tree on the routed tile's views.
