Huntly-MLSE specification
=========================

Huntly-MLSE is the joint 4D maximum-likelihood sequence estimator of the coherent DSP. It takes DP-QPSK
samples from the equalizer on one lane per tile, decodes each lane with a four-state trellis, and passes
the symbol pair decisions to the FEC deinterleaver. The block is one top level (``mlse_top``) over
``TILES`` hardened instances of ``mlse_tile``, one tile per lane, on ASAP7 at 1,125 MHz (889 ps) at SS,
0.63 V, 100 C.

The planned sizes are those of the first synthesis: a tile of about 52,000 cells synthesized (52,275)
and about 63,500 placed and routed, and a top of about 19,000 cells of its own, so about 780,000 placed
cells for the block at ``TILES`` = 12. An earlier estimate of 24,000 cells a tile and 396,000 for 16
tiles was made from LEF areas before any synthesis; it is replaced by these figures (Floorplan and sizes).
At that tile size, 12 of the allowed 12 to 16 tiles come nearest the earlier total, so ``TILES`` is 12.
Every number in
this document is at 12 tiles unless it says otherwise.

What is seen at the pins (ports, packets, responses, reset and the cycle of every output) is specified in
the Huntly-MLSE interface document. This document fixes the arithmetic that the model and the RTL must agree
on bit for bit, the structure of both levels, and the sizes and budgets that the floorplan and the
constraints use.

Function
--------

Symbols and pairs
~~~~~~~~~~~~~~~~~

A symbol pair is four bits, one per real dimension, in the order XI, XQ, YI, YQ (bit 3 to bit 0). Bit
value 0 stands for the component +1 and bit value 1 for -1, so the pair ``0000`` is (+1+j, +1+j). A
received sample y is four signed 8-bit values (yXI, yXQ, yYI, yYQ).

The channel model is y = H0 x + H1 x', with x the current pair and x' the previous pair of the same
window. H0 and H1 are 2x2 complex matrices with signed 8-bit real and imaginary parts, so that

- yX = h_xx xX + h_xy xY and yY = h_yx xX + h_yy xY for each matrix, with xX = xXI + j xXQ.

In real form H0 x = sum over j of s_j c0_j, where s_j is the component value of bit j of x and the four
columns of H0 are

====== ==================================================
column contents (XI, XQ, YI, YQ rows)
====== ==================================================
c_XI   (Re h_xx, Im h_xx, Re h_yx, Im h_yx)
c_XQ   (-Im h_xx, Re h_xx, -Im h_yx, Re h_yx)
c_YI   (Re h_xy, Im h_xy, Re h_yy, Im h_yy)
c_YQ   (-Im h_xy, Re h_xy, -Im h_yy, Re h_yy)
====== ==================================================

and likewise c1_j for H1.

Transition metric
~~~~~~~~~~~~~~~~~

The transition metric of a current pair x and a previous pair x' is the exact squared distance::

    d(x, x') = |y - H0 x - H1 x'|^2

saturated to 12 bits: TM = min(d, 4095). Since d is never negative, saturation only has to detect
d >= 4096. We split it into three terms that are formed in different places::

    d = A(x) + K(x') + X(x, x')

- A(x) = \|y\|^2 - 2 sum_j s_j p0_j + E0(x), formed in the tile for all 16 pairs x.
- K(x') = -2 sum_j s'_j p1_j + E1(x'), formed in the tile for all 16 pairs x'.
- X(x, x') = 2 (H0 x) . (H1 x'), taken from the bank.

Here p0_j = y . c0_j and p1_j = y . c1_j are the eight projections of the sample, and E0(x) = \|H0 x\|^2,
E1(x') = \|H1 x'\|^2 are energies from the bank. All terms are exact integers. Their ranges set the widths:

================= ======================= ======================
quantity          range                   width
================= ======================= ======================
\|y\|^2           0 to 65,536             17 bits unsigned
p0_j, p1_j        -65,536 to 65,536       18 bits signed
E0, E1            0 to 524,288            20 bits unsigned
A(x)              0 to below 2^20         20 bits unsigned
K(x')             -65,536 to below 2^20   21 bits signed
X / 2             -524,288 to 524,288     21 bits signed
d before limit    0 to below 2^22         23 bits signed sum
================= ======================= ======================

For example \|H0 x\| is at most 2 x 256 per polarization (both parts of every coefficient at -128), so
E0 <= 2 x 512^2 = 524,288, which needs 20 bits.

Symmetric energy terms
~~~~~~~~~~~~~~~~~~~~~~

Both energies and the cross term are unchanged when every symbol of x and x' is turned by the same
quarter turn, and X changes sign when x alone is negated. So the bank holds only 4 values of E0, 4 of E1
and 32 of X / 2, and the tile expands them by fixed wiring.

The quadrant of a symbol with bits (I, Q) is q = 2 Q + (I xor Q), so +1+j is 0, -1+j is 1, -1-j is 2 and
+1-j is 3. Quadrant r stands for the symbol j^r (1 + j). For a pair x with quadrants qX, qY and a previous
pair x' with quadrants q'X, q'Y:

- E0(x) = e0[k] and E1(x') = e1[k'] with k = (qY - qX) mod 4 and k' = (q'Y - q'X) mod 4.
- With k = (qY - qX) mod 4, m = (q'X - qX) mod 4 and n = (q'Y - qX) mod 4: if m >= 2 the sign is
  negative and m, n become m - 2 and (n - 2) mod 4, otherwise the sign is positive. Then
  X(x, x') = +/- 2 xd[8 k + 4 m + n].

The bank values are computed from representatives whose X polarization is in quadrant 0:

- e0[k] = \|H0 x\|^2 and e1[k] = \|H1 x\|^2 for x = (quadrant 0, quadrant k).
- xd[8 k + 4 m + n] = (H0 x) . (H1 x') for x = (quadrant 0, quadrant k) and x' = (quadrant m,
  quadrant n), m in {0, 1}.

As a check, with H0 = 64 I, h1_xx = 32 and all other H1 parts zero, x = x' = 0000 and
y = (96, 96, 64, 64), the distance is 0: \|y\|^2 = 26,624, A(x) = 26,624 - 2 x 20,480 + 16,384 = 2,048,
K(x') = -2 x 6,144 + 2,048 = -10,240 and X = 2 x 4,096 = 8,192.

Trellis
~~~~~~~

A state holds the in-phase signs of the previous pair: state = 2 XI + YI of x'. The survivor of a state
supplies the quadrature signs of x' from its newest entry, so each state has its own x' (per-survivor
processing). A branch is the quadrature signs of the current pair, branch = 2 XQ + YQ. Next state s'
and branch b give the current pair with bits (s'[1], b[1], s'[0], b[0]).

Step n of a window takes pair n of that window, with sample y_n, and does the following.

1. For each predecessor state p and each of the 16 pairs x, TM[p][x] = min(d(x, x'(p)), 4095), where
   x'(p) has in-phase bits from p and quadrature bits from the newest entry of survivor p (64 metrics).
2. For each next state s', the 16 candidates are numbered c = 4 p + b, each with metric
   PM[p] + TM[p][pair(s', b)]. The candidate of least metric wins, and a tie goes to the lowest c.
   PM'[s'] is the winning metric.
3. The survivor of s' becomes that of the winning p, shifted by one entry, with the current pair
   (s', b) as its newest entry. Each survivor holds 32 entries of 4 bits (register exchange).
4. The best state is the lowest-numbered state of least PM'. For n >= 48, the entry that drops out of the
   best state's survivor in step 3 is the decision for pair n - 32.

At a window start (step 0) every path metric is 0 and every survivor entry is 0, so x'(p) of step 0 has
its quadrature bits at 0.

Path metrics are 14-bit modulo in the RTL, where the requirements ask for 12 bits. Every state can be
reached from every state, so all new path metrics lie within 4,095 of the least old one, and the 16
candidates of a next state spread over at most 4,095 + 4,095 = 8,190. A modulo compare is exact only
below half the modulus, and 14 bits (8,192) is the least width that holds this spread. With 12 bits a
saturated branch (4,095 above the least path metric, which reads as -1) beats an exact match (0): a model
of the loop gave 599 wrong decisions of 672 on noiseless data, and none with 14 bits. The decisions are
then exactly those of a decoder with unbounded integer path metrics, which is how the model states them.

Windows
~~~~~~~

A lane carries two interleaved windows, A and B. A window is 272 pairs. Its steps 48 to 271 give the
decisions for pairs 16 to 239, so 16 pairs warm the trellis up and the last 32 only push decisions out.
Each window gives 224 decisions, and the lane decodes 448 of every 544 pairs. How a lane enters, runs and
leaves a window period is given in the interface document (Lanes and windows). In short, valid pairs of a
period alternate A0, B0, A1, B1 and so on, and a period is abandoned after 256 cycles without a valid
pair.

The block decodes TILES x 448 / 544 pairs per cycle at full input rate, 9.88 at 12 tiles, which is
11.1 GBd at 1,125 MHz. The throughput goal follows the tile count that the first synthesis set: 12 x
224/272 = 9.88 pairs per cycle. The lane structure scales to 16 tiles (13.18 pairs per cycle, 14.8 GBd)
without change, at about a third more area.

Bank
~~~~

A bank is everything the tiles need from the coefficients: 960 bits in 15 beats of 64 bits.

============ ========= =================================================================
bits         field     contents
============ ========= =================================================================
127:0        coeff     16 signed bytes, byte i at bits 8 i + 7 to 8 i
207:128      e0[0..3]  20 bits each, e0[k] at 128 + 20 k
287:208      e1[0..3]  20 bits each, e1[k] at 208 + 20 k
959:288      xd[0..31] 21 bits signed each, xd[i] at 288 + 21 i
============ ========= =================================================================

The coefficient bytes are, from byte 0: h0_xx real, h0_xx imaginary, h0_xy real, h0_xy imaginary,
h0_yx real, h0_yx imaginary, h0_yy real, h0_yy imaginary, and then the same eight for H1 in bytes 8 to 15.
Beat i of a broadcast carries bits 64 i + 63 to 64 i.

Every pair is decoded with exactly one bank in all its terms. Which bank that is follows from the swap rule
in the interface document. After reset the active bank of every tile, and the shadow and active banks of
the top, are all zero.

Tile
----

Pipeline
~~~~~~~~

A tile takes one pair per cycle. Windows A and B alternate through one shared datapath, and only the path
metrics, survivors and window state exist twice.

=========== ============================================================================= ==========
stage       work                                                                           flops
=========== ============================================================================= ==========
input       lane register: sample, valid, window start, swap tag                           35
projection  \|y\|^2 and the column sums of the sample, in carry-save form                 323
terms       A(x) for the 16 current pairs and K(x') for the 16 previous pairs              632
loop 1      per state, select K and the 16 X values of its survivor variant, 64 sums in    824
            carry-save form, a 12-bit add and the saturation test
loop 2      per next state, least branch of each predecessor, the 16 candidate path        384
            metrics and the least predecessor
output 1    new path metrics and survivor exchange of the window, best state, decision     1,018
output 2    tile output register                                                           5
=========== ============================================================================= ==========

The flop counts are those of the first synthesis. The bank copies add 1,936 and the window control 39.

Loop 1 and loop 2 of one window are two cycles, so a step of A sits in loop 2 while B is in loop 1, and
nothing can be retimed out of the recursion. The survivor variant that loop 1 needs for step n comes from
loop 2 of step n - 1 of the same window, one cycle earlier. A stage has about 720 ps after clock to output
(72 ps), setup, 27 ps of uncertainty and 5% derate, which is about 19 LVT or 23 SLVT gate levels. So we
keep wide carry-propagate adds out of both stages:

- Loop 2 keeps each state's winning branch one-hot, so loop 1's variant select is one gate from a flop.
  Each stored cross term is inverted where its sign is negative, with the carry-in in the free bit 0 of
  the carry vector. The three operands are summed in carry-save form, and only the low 12 bits are added.
  Since d is never negative, saturation is a carry-free zero test of the upper 11 bits together with the
  carry out of the 12-bit add.
- Loop 2 takes the least of the four branches of each predecessor on transition metrics alone (an exact
  12-bit compare), forms the 16 candidate path metrics PM[p] + TM beside it, and takes the least
  predecessor by the sign of the 14-bit modulo difference. Each least-of-four is six comparators with a
  one-hot select, 120 comparators a tile.
- The new path metric is selected and the survivors exchanged in the cycle after loop 2, beside output 1.
  When the same window's next pair follows at once (after a gap in the other window), loop 1 takes the
  new path metric through a bypass.

If placed timing falls short, the next options are a carry-save or signed-digit form of the sums
(ASIC Implementation of Redundant Arithmetic CORDIC Processor, section 4.1, Carry Free Radix-2 Addition)
and precomputing all 256 variant metrics ahead of the loop.

Bank copies
~~~~~~~~~~~

Each tile keeps a shadow copy of the bank, written beat by beat from the bank bus, and an active copy that
the datapath reads. The active copy is three registers that load from the shadow as a tagged slot reaches
the stage that reads them, so a pair in flight keeps the bank it started with:

============ ============================ ============================================
register     read by                      loads when the swap tag
============ ============================ ============================================
coefficients projection                   is at the tile's pins (with the input register)
energies     terms                        is in the input register
cross terms  loop 1                       is in the projection register
============ ============================ ============================================

The swap tag travels down the pipeline with its slot whether or not the slot holds a valid pair, so an
idle lane swaps behind its last pair without touching it.

Path metrics, survivors and both shadow and active copies are clock-gated: each window's state on its own
steps, the shadow on bank beats and each active register on its load.

Top level
---------

=============================== ================================================================ ==========
unit                            work                                                             cells
=============================== ================================================================ ==========
lane registers                  12 lanes of 34 or 35 bits through three registers: the sample    2,300
                                port register and the lookahead register in the spine, and the
                                lane stage beside the tile
configuration decoder           packets on ``config_*``, one response per packet                 2,000
coefficient banks               shadow, snapshot and active, 128 bits each                       1,000
energy unit                     e0, e1 and xd from the snapshot, then the 15-beat broadcast      4,000
swap control                    one window tracker per lane, swap tags, completion               800
clock-enable control            one clock gate per tile at the root, each with its enable        300
                                register on an early tap, and a hold counter per lane
reset and decision ports        reset synchronizer, one reset register per region, decision      2,000
                                port registers, row registers of the bank bus
=============================== ================================================================ ==========

Lane path
~~~~~~~~~

A lane passes three registers of the top before it reaches the tile's own input register. Each holds the 32
sample bits, the valid bit and the window start, and the lookahead register and the lane stage also hold
the swap tag.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - register
     - instance
     - placed
     - clock
   * - sample port
     - ``g_tile[k].u_sample_port``
     - spine, beside the lane's pins
     - spine tree
   * - lookahead
     - ``g_tile[k].u_lane_lookahead``
     - spine, beside the sample port register
     - spine tree
   * - lane stage
     - ``g_tile[k].u_lane_stage``
     - row channel, beside the tile's lane pins
     - tile k's gated clock, on a branch balanced to the tile's registers

The valid, window start and tag bits have a reset and the data bits have none. The data bits of the sample
port and the lookahead register sit behind leaf clock gates, enabled by the pin's valid and by the sample
port's valid, so they hold their data between pairs and take no clock at idle. The lane stage loads all its
bits on every edge of its tile's clock. Its data only changes when the lookahead register's data does, and
a gate there would need an enable path as long as the data path for the sake of 32 clock pins.

The two registers behind the sample port have different jobs. The lane stage is there for timing. It shares
the tile's clock path from the root gate to the tile's pin, so the short hop from the stage into the tile
has only the last branches of the tree outside the common path, and the long run along the channel ends in
a register of its own with a whole cycle for the wire (Timing budgets). The lookahead register is there for
the clock gate. The gate's enable is registered (Tile clock enable), so for a pair on the sample pins in
cycle n the first tile clock edge that can run is edge n + 2. The lane stage is the first register on the
gated clock, so it must take the pair at edge n + 2 from the lookahead register, and not at edge n + 1
from the sample port. Without the lookahead register the first pair after an idle gap (A0 of a new period)
would meet a stage whose clock is still stopped, and would be lost.

Commit and swap
~~~~~~~~~~~~~~~

A commit copies the shadow bank to the snapshot. The energy unit computes e0, e1 and xd from the snapshot
and sends the whole bank to every tile in 15 beats, through one register per tile row. The swap is armed
128 cycles after the commit, by which time every tile holds the bank in its shadow copy. From then on the
swap control tags each lane's next slot in which the lane is between windows, which is either an idle slot
or the first pair of a new period. The tag is formed beside the sample port register, from the tracker's
state before the slot in that register, and the lookahead register takes it together with the slot. From
there it moves with its slot through the lane stage into the tile, so the tile sees tag and slot in the
same relation as before and is unchanged. For a tag on the slot of cycle t, the tile's coefficients load
at edge t + 3, its energies at edge t + 4 and its cross terms at edge t + 5.

The top alone decides when each tile swaps, so it knows when the last active register has loaded and can
report completion. DONE is sent no earlier than cycle t + 7 for the last tag, so the response register
takes it one edge after the last cross terms have loaded, and the tile clocks, which run until DONE, have
two edges to spare. From the commit until completion every tile clock runs, so a tile whose lane is idle
takes the bank and its tag too.

After completion the snapshot becomes the top's active bank, which a read returns. A commit before the
previous one is complete is refused, so a broadcast never overwrites a shadow copy that a tile has yet to
load. The next broadcast can reach the shadow copies at edge d + 3 at the earliest, well after the last
load at edge d - 2.

Clocks, reset and scan
----------------------

There is one clock, ``clk``, in two modes: ``func`` at 889 ps (scan_enable = 0, test_mode = 0) and
``shift`` at 10 ns (scan_enable = 1, test_mode = 1). Edge m below is the rising edge that ends cycle m at
the root, as in the interface document, and a register "takes edge m" when its own clock pin sees that
edge, whatever its insertion delay.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the west edge. The root buffer drives the spine's tree, 12 clock gates
placed at the root (one per tile) and an early tap. Each gated tile clock runs along its row channel to the
tile's ``clk`` pin, and at that pin a branch of delay stages also clocks the lane's stage. The early tap is
a chain of delay stages at the root, and it clocks only the 12 enable registers of the gates, which sit
beside them.

The tree is balanced so that the top's registers, the lane stages and the registers inside each tile (the
tile's pin arrival plus its own insertion delay) see the mean arrival within the sign-off window of 44.5 ps.
The early tap is deliberately left out of that balance. The derate is 5% early and late. The budgets below
use these arrivals:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - clock point
     - SS (ps)
     - FF (ps)
     - source
   * - root gate clock pins
     - 34
     - about 20
     - runs/top-clock-01 (SS), FF estimated
   * - early tap
     - 500
     - about 310
     - target, FF at 0.62 of SS as for the tree
   * - tile ``clk`` pins
     - 489 to 499
     - 307 to 360
     - runs/top-route-01
   * - top registers (spine and strip)
     - 678 to 814, mean 723
     - 411 to 565, mean 447
     - runs/checks-01
   * - tile registers at the boundary
     - 654 to 797, mean 732
     - 447 to 519, mean 474
     - runs/checks-01
   * - lane stages
     - 732
     - 474
     - target, the tile registers' mean

Tile clock enable
~~~~~~~~~~~~~~~~~

Each root gate takes its enable from its own register (``u_clock_enable.g_lane[k].enable``), through one
inverter and no other logic, since the kit's flop has only an inverted output. At its edge m the enable register takes the value formed in cycle m from the
spine's registers

    enable_next[k] = port_valid[k] | in_period[k] | (hold[k] != 0) | commit_busy | resetting

and gate k then passes edge m + 1. So a tile clock edge runs when one of the terms was true in the cycle
before it. Every term is a register output:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - term
     - meaning
   * - ``port_valid[k]``
     - the valid bit of lane k's sample port register, which is the pin's valid of the cycle before
   * - ``in_period[k]``
     - the swap control's tracker of lane k is inside a window period
   * - ``hold[k] != 0``
     - a 5-bit counter that loads 16 in every cycle in which ``port_valid[k]`` or ``in_period[k]`` is 1,
       otherwise counts down to 0, and is 0 in reset
   * - ``commit_busy``
     - a commit is in progress, cycles c + 2 to d - 1 of the interface document (Commit and swap)
   * - ``resetting``
     - the enable registers' own reset register is asserted, cycles a + 2 to r + 2 (Reset below)

The enable register splits the path from the spine's registers to the gate into two halves. It takes edge
m at 500 ps (SS) after the root, after the spine's registers have taken edge m - 1 (678 to 814 ps after
edge m - 1, that is 211 to 75 ps before edge m) and before they take edge m. Each half then has room:

- Into the enable register at SS, the OR and its wires take about 265 ps, and the latest launch seen was
  ``commit_busy`` at 929.8 ps in the trial tree (runs/top-clock-01). The data arrives at 1,195 ps against
  889 + 0.95 x 500 - 27 (uncertainty) - 15 (setup) = 1,322 ps, so the slack is about +127 ps.
- From the enable register to the gate at SS, clock to output and about 20 ps of wire give
  1.05 x 500 + 72 + 20 = 617 ps against the gate's required 837 ps (runs/top-clock-01), about +220 ps.
- Hold into the enable register at FF: the earliest spine register (411 ps, 391 derated) launches the next
  value, which arrives after about 431 ps against 1.05 x 310 + 8 + 5 = 339 ps, about +92 ps.
- Hold at the gate at FF: the enable changes about 315 ps after the root edge, while the gate's latch
  closed at about 20 ps, about +275 ps.

Both halves close for a tap between about 366 ps (setup into the enable register with the 265 ps path) and
about 640 ps (hold into it at FF), and 500 ps sits near the middle. A tap at 380 ps would leave only about +13 ps on
the first half against the trial's path. We register the OR itself rather than a copy of a spine register,
because registering the OR in the spine first would need the enable two cycles ahead, and with that a
second lookahead register in every lane.

The terms are chosen for the first edge each register needs and the last one. A pair on the sample pins in
cycle n sets ``port_valid`` in cycle n + 1, which opens edge n + 2, the edge at which the lane stage takes
the pair. A pair that the lane stage takes at edge n + 2 needs the tile clock up to edge n + 10, at which
the tile's output register clears after the pair's decision. The hold counter gives 17 edges after the last
cycle in which ``port_valid`` or ``in_period`` is set, which is 8 more than that. Inside a period the clock
runs every cycle, gaps included, so that the tile's own tracker counts empty slots in step with the top's.

A lane that wakes from idle, with its tile clock stopped and A0 on the pins in cycle n:

====== =============================================================================================
edge   what happens
====== =============================================================================================
n      the sample port register takes A0
n + 1  the lookahead register takes A0, and the enable register takes 1 from ``port_valid``
n + 2  the first edge through the root gate, at which the lane stage takes A0
n + 3  the tile's input register takes A0, and the tile runs as in normal traffic from here
====== =============================================================================================

The stage held an empty slot while its clock was stopped, so edge n + 2 brings nothing stale into the
tile. A lane that goes idle, with B271 on the pins in cycle n, no pair after it and no commit:

====== =============================================================================================
edge   what happens
====== =============================================================================================
n      the sample port register takes B271
n + 1  the tracker leaves the period, and the hold counter loads 16 for the last time
n + 2  the lane stage takes B271
n + 3  the tile's input register takes B271, and the lane stage takes an empty slot
n + 9  the tile's output register takes the decision for pair 239 of window B
n + 10 the tile's output register clears, and the decision port register takes the decision
n + 17 the enable register takes 1 for the last time (the hold counter is 1 in cycle n + 17)
n + 18 the last edge through the root gate
====== =============================================================================================

A period that is abandoned ends the same way. The tracker leaves it at edge s + 1 for the 256th empty slot
s, the tile's own tracker follows three edges later at edge s + 4, and the last edge through the gate is
s + 18. A pair that the trackers ignore (valid without window start on an idle lane) also opens the clock,
and the tile ignores it as the top does.

During a commit every tile clock runs from edge c + 3 (``commit_busy`` from cycle c + 2) to edge d, so the
bank and the swap tags reach tiles whose lanes are idle. With every lane idle and a COMMIT on the pins in
cycle c:

======== ===========================================================================================
edge     what happens
======== ===========================================================================================
c + 1    the commit is accepted, and ``commit_busy`` is set from cycle c + 2
c + 2    the enable registers take 1
c + 3    the first edge through the root gates
c + 4    beat 0 of the bank is written into the tiles' shadow copies, and beats 1 to 14 follow
c + 129  the lookahead registers take the swap tag with the slot of cycle c + 128
c + 130  the lane stages take the tag
c + 131  the tiles' coefficients load, then the energies at c + 132 and the cross terms at c + 133
c + 134  the response register takes DONE, which is on the pins in cycle c + 135 = d
c + 135  the last edge through the root gates (``commit_busy`` is 0 from cycle d)
======== ===========================================================================================

Reset
~~~~~

``rst_n`` is asynchronous at the pin. The reset synchronizer in the spine clears its first stage at once and
releases two edges later, and its last stage drives nothing but the region reset registers below, one
register per region, each of which takes the synchronizer's output at every edge. So every register of the
block sees its reset asserted in the same cycles and leaves reset at the same edge. Every other flop has a
synchronous reset or none, since the kit's scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - register
     - placed
     - resets
   * - ``u_reset_control.spine_rst_n``
     - spine, beside the synchronizer
     - the configuration decoder with the config and response port registers, the banks, the energy
       unit, the bank bus row valids, the swap control and the clock-enable control's hold counters
   * - ``u_reset_control.enable_rst_n``
     - spine, beside the root gates
     - nothing but the 12 enable registers' input (``resetting``), so that the early tap's setup does
       not depend on the spine's reset tree
   * - ``u_reset_control.g_row[r].port_rst_n``
     - spine, in row r's band
     - the sample port and lookahead registers of the row's four lanes
   * - ``u_reset_control.g_row[r].row_rst_n``
     - row r's channel, with the row's bank copy, half way along the row
     - the row's four lane stages and the ``rst_n`` pins of its four tiles
   * - ``u_reset_control.strip_rst_n``
     - east strip, at mid-height
     - the 12 decision port registers

With ``rst_n`` low in cycle a and first sampled high at edge r, the synchronizer's output is low in cycles
a + 1 to r + 1 and every region register in cycles a + 2 to r + 2. Every register is therefore reset at
edges a + 2 to r + 2, or a + 3 to r + 2 for the tiles and lane stages whose clock was stopped, since
``resetting`` opens their gates from edge a + 3. Every register takes its first normal edge at r + 3,
so the port registers take the transfers of cycle r + 3 and none before, and the logic behind them is out
of reset by then. The interface document gives the same cycles at the pins.

A reset in the middle of traffic needs nothing more. The port registers may still take the transfers of
cycles a and a + 1, and the logic behind them may act on them at edge a + 1, but edge a + 2 clears all of
it before any output can show it, since the earliest output of a transfer is a response three cycles
later. Pairs in the lane registers, stages and tiles are dropped with the tiles' window state, a broadcast
writes no beat into the shadow copies after edge a + 2 (only a later commit reads them), and the tile
clocks run through the reset whatever their lanes were doing. The
decision port registers keep the reset on their data bits. A tile clears its own outputs only once its
clock has run in reset, at edge a + 3, and the pins must be 0 from cycle a + 3.

A region register splits the run from the synchronizer to its loads into two, each with a cycle. The
longest half is the run to the strip register, about 610 um from the synchronizer on a net with one load. It
launches at 820.5 ps (runs/top-route-01) and the strip register takes the edge at about 723 ps (687 derated
early), so the wire has 889 + 687 - 27 - 15 - 820.5 - 72 = 641 ps, which a net buffered every 80 um
should meet. The strip register then reaches the decision port registers within the strip, at most about
225 um away. In the routed top of runs/top-route-01, where the synchronizer drove every load itself, the
run to the strip fanned out through the whole reset tree and took 1.1 ns, for a setup slack of -370.3 ps. The row registers drive the same tile pins as before, so the
tiles keep their reset input delay of 500 ps. A row register sits half way along its row, with the row's
bank copy and on its clock branch, ahead of the copy's gate and behind delay stages that bring it to the
spine's mean arrival, since the tiles' ``rst_n`` has a hold check of about 110 ps at FF. At the mouth of
the channel it was about 490 um from the last tile's ``rst_n`` and that run took 420 ps at SS
(runs/top-views-01); half way along, no ``rst_n`` pin is more than about 240 um away.

Registers whose contents are always written before they are read (the tiles' shadow copies, the path
metrics and survivors, the datapath stages behind a valid, the snapshot, the data bits of the lane
registers) have no reset. The enable registers have none either: ``resetting`` makes them 1 through the
reset, and they load on every edge of the early tap.

Timing of the new registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 32 32

   * - registers
     - clock
     - setup at SS
     - hold at FF
   * - 12 enable registers
     - early tap, 500 ps (about 310 at FF)
     - +127 ps into them and +220 ps into the gates (Tile clock enable)
     - +92 ps into them and +275 ps at the gates
   * - 12 x 35 lookahead registers
     - spine tree
     - beside the sample port registers, most of a cycle spare
     - neighbours on the spine tree, repaired with the rest of the spine
   * - 12 x 35 lane stages
     - tile clock, on a branch at the tile registers' mean
     - the channel run from the spine may take 616 ps (Timing budgets)
     - runs shorter than about 100 ps at FF (column 0) get hold buffers
   * - 3 port reset registers and 3 single ones
     - spine tree
     - at most 641 ps for a run of about 610 um (Reset)
     - long runs from the synchronizer, no hold risk beyond the spine register beside it
   * - 3 row reset registers
     - bank row branch at the input of the copy's root buffer, behind delay stages to 30 ps ahead of the
       spine's mean
     - about 520 um from the synchronizer; to the tiles' ``rst_n`` at most about 240 um
     - the tiles' ``rst_n`` beside them (a check of about 110 ps at FF): the delay stages, then repair

Scan
~~~~

Full scan: every flop except the synchronizer's first stage is a scan flop. Each tile has one chain of
5,236 flops on ``scan_in`` and ``scan_out`` (declared in its RTL), and the top has two chains of its own.
Chains 0 to 11 pass through tiles 0 to 11, and lane k's stage is stitched into chain k just after tile k,
so that chain stays in the row channel and its ``scan_out`` port is driven by the stage's last flop. The
lookahead, region reset and enable registers join the top's own chains 12 and 13. Chains 0 to 11 are the
longest, at 5,271 flops, so a full load takes 5,271 shifts, 52.7 us at 100 MHz. The integration notes
(Scan) give every chain's length and polarity.
Clock gates are the kit's ICG cell behind a wrapper with ``test_mode`` on its test enable.

The 12 enable registers are stitched one after the other and followed by a lockup latch on the early tap.
They take the shift clock about 220 ps (SS) and 140 ps (FF) before the spine's mean, and the earliest spine
register at FF only about 100 ps after them, so the next flop of the chain would miss hold by about 90 ps
at FF. The latch holds the bit for half a shift period instead.

In ``shift`` ``test_mode`` holds every clock gate open, the root gates included, so the enable registers,
the hold counters and the leaf gates' enables play no part in a shift. After a shift every register holds
shifted data, and the block needs a reset in ``func`` before it is used (interface document, Scan). The
reset sequence above holds from any state: the region registers and the enable registers load on every
edge whatever they held, and ``resetting`` opens every tile clock from edge a + 3.

Floorplan and sizes
-------------------

Tile size
~~~~~~~~~

The plan sized the tile from LEF areas at 24,000 cells (a scan flop, SDFHx1, is 0.36 um^2 and an average
logic cell about 0.11 um^2), which gave about 92 um. The first synthesis of the whole tile replaces that
estimate:

=================================== ============ ==========
part                                cells        um^2
=================================== ============ ==========
flops, bank copies included         5,191        1,514
logic                               47,084       5,432
synthesized total                   52,275       6,946
scan flops in place of plain ones                +379
tree and repair, 20%                             +1,459
taps and endcaps                                 +260
total                                            8,825
=================================== ============ ==========

At 52% utilization the core is 17,080 um^2, 130.7 um square, and with a margin of 1.08 um on every side
the tile is 132.8 um square. The 20% for tree and repair comes from the first clocked tile, which grew 16%
from its netlist with scan flops. The logic is over twice
the plan's because the projections, the 64 sums of loop 1 and the 16 candidate path metrics of each ACS
are built for speed, with carry-save trees and replicated selects. The flow derives the outline from the
synthesized area in the same way, and it is frozen at RTL freeze.

Die
~~~

The spine is a full-height strip on the west edge, 30 um wide, with the sample port registers beside their
pins, the clock root and its 12 gates at mid-height and the configuration logic at its south end beside the
``config_*`` pins. The array of 4 columns and 3 rows lies east of it. Lane k goes to tile k at row k / 4
and column k % 4, row 0 at the south. Channels of 12 um separate the spine from the array, the columns and
the rows, and run along the south and north edges and east of the array. An 8 um strip on the east edge
holds the decision port registers. With a tile of side T the die is 98 + 4 T wide and 48 + 3 T tall,
629 x 447 um at T = 132.8.

The sample and decision pins of a lane sit in the band of its tile's row, on the west and east edges.
The tile's pins are all on its south edge: lane and swap tag at the west end, decisions at the east end,
the bank bus in the middle. Each row's channel carries the lanes of columns 1 to 3 (3 x 35 wires), the
four decision lanes (20), the bank bus (69) and four gated clocks, about 200 wires. A 12 um channel has
250 M4 and 187 M6 tracks, 437 in all, so the channel is under half full. A bank loaded in one cycle
(960 bits) would fit neither the channels nor a feedthrough across the tiles, so it goes in beats.

The channel under each tile also holds that lane's stage, 35 flops with their clock branch and hold
buffers, beside the tile's lane pins at the west end of its south edge. That is about 20 um^2 of cells in
the 1,600 um^2 of channel under a tile, and the lane's wires end there instead of at the pins, so the
channel carries no more wires than before. The flow places the stages by their instance names
(``g_tile[k].u_lane_stage``), the lookahead registers beside the sample port registers, the enable
registers beside the root gates, and the region reset registers where the Reset section puts them.
Each row's copy of the bank bus registers (69 flops and their clock gate, ``u_bank_broadcast.g_row[r]``)
sits in the row's channel half way between the bank pins of the row's first and last tile, so that no tile's
bank pins are more than about half a row from their registers; in the spine, the far tile of each row was
500 um away and its bank pins missed setup (runs/signoff-04). Each copy has a clock branch of its own from
the root, fed along the spine and the channel and delayed to lead the spine's mean arrival by about 60 ps.

Routing layers are M1 to M6 in the tile and M1 to M7 in the top. M8 and M9 carry power only.

Timing budgets
~~~~~~~~~~~~~~

The top's port budgets are the specification's: samples 356 ps input delay, configuration 400 ps,
decisions 445 ps output delay, responses 400 ps, against the mean clock arrival in ``func``, 40% of the
period for every port in ``shift``, with a BUFx4_ASAP7_75t_L driver and 5 fF load on every port.

The budgets between the top and the tiles follow from the lane path. The long run of a lane along its row
channel lies between two registers of the top, the lookahead register in the spine and the lane stage
beside the tile. The lookahead register launches with the spine (at most 814 ps at SS, 855 ps derated) and
the stage captures with the tile's registers (732 ps, 696 ps derated early), so the run has

    889 + 696 - 27 (uncertainty) - 15 (setup) - 855 - 72 (clock to output) = 616 ps

for about 500 um of buffered wire to a column-3 tile. When that run ended inside the tile, it shared its
cycle with the tile's own input logic and paid about 75 ps of derate on some 750 ps of clock path that was
not common, and the flat timing of the routed block missed by 350.4 ps on lanes into column 3
(runs/checks-01). At FF the earliest spine register launches at 411 ps (391 derated) and the stage takes
its edge at about 474 ps (498 derated late), so a lane needs at least about 100 ps of wire or hold buffers.
The short lanes into column 0 get them from hold repair, as the tile inputs did before.

From the stage into the tile the clock path is common up to the tile's pin, and only the stage's branch
and the tile's own tree (259 ps each at SS) are not, about 26 ps of derate. The stage's data reaches the
tile's pins after 72 ps of clock to output and about 20 ps of wire, with the stage up to 22 ps (half the
window) from the mean, so about 140 ps after the mean arrival with the derate. We therefore give the tile's
lane inputs (``lane_data``, ``lane_valid``, ``lane_window_start``) and its swap tag input (``bank_swap``),
which all come from the stage, an input delay of 200 ps, where they had 500 ps. That leaves the tile
889 - 200 - 27 = 662 ps from these pins to its registers, where it was built to 362 ps, so the tile meets
it unchanged. The minimum stays 0. At FF the stage's data reaches the pins about 25 ps after its clock,
and the bits whose stage clock comes early by more than that get hold buffers in the top.

The bank bus (``bank_data``, ``bank_valid``, ``bank_index``) comes from each row's copy in the row's channel
and ``rst_n`` from the row's reset register; both keep their input delay of 500 ps. The decision outputs keep their output delay of 500 ps,
which leaves the top 389 ps from the tile's pins to the decision port registers in the east strip. The
flat timing of the routed block met that path with 89.8 ps to spare at SS and 27.1 ps of hold at FF
(runs/checks-01), so the decision lanes have no stage.

Only the tile's budgets change, and only for mode ``func``: the maximum input delay of ``lane_*`` and
``bank_swap`` goes from 500 to 200 ps, in the tile's functional constraints and in its sign-off port
budget, while ``bank_data``, ``bank_valid``, ``bank_index`` and ``rst_n`` keep 500 ps and every minimum
stays 0. The wire figures above are estimates from the routed top, to be replaced by the figures of the
next routed top.

Power and IR drop
~~~~~~~~~~~~~~~~~

The tile has M1 and M2 rails, M5 and M6 straps and its supply pins on M6. The top adds M7 straps over
everything, joined to the tiles' M6, and an M8 and M9 mesh fed at bump sites on M9 on a 50 um grid,
alternating supply and ground. The static drop limit of 3% of the supply is shared as 1.0% inside a tile
and 2.0% in the top grid down to the tile pins, since the two drops add.

LVT is the base for all cells, flops and clock buffers. SLVT is allowed on at most 28% of cells at each
level, and we aim at 20% to keep margin and leakage low. SLVT goes to the loop first. RVT may replace LVT
off the critical paths to cut idle leakage.

At idle (all valids low, configuration quiet, clock running) the tile clocks are stopped at the root, so
the clock tree into the tiles and the lane stages does not toggle. What the lane path adds on ungated
clocks at idle is the early tap with its 12 enable registers, the lookahead registers' control bits and
their leaf gates, and the region reset registers, about 70 clock pins against the spine's 2,012 registers.
Standard-cell power at idle must be at most 15% of full load.

Latency
~~~~~~~

At full input rate a pair's decision leaves the block 75 cycles after the pair entered it: the top's sample
port register, lookahead register and lane stage (3), the tile's input, projection, terms, loop 1 and loop
2 stages (5), the 32 further steps of its window (64), the two output stages and the top's decision
register (3). The limit is 80. A gap inside a window delays the decisions that wait on it (6 idle cycles
make 81), so latency is specified and measured at full input rate only.

Verification
------------

The reference model (Python, model/) implements this document and the interface document, bit for bit
and cycle for cycle at the pins. It is itself held to a decoder with unbounded path metrics and to the
sent symbols on noiseless and high-SNR data, since a bit-exact comparison cannot catch an arithmetic fault
that the model and the RTL share. It writes the test vectors that the testbench replays.

The testbench (tb/) drives the pins of ``mlse_top`` from the vectors and checks every output pin in every
cycle after reset against the model. Its workload run measures the throughput over whole window periods and
the largest latency, and gives the activity for power. The tile is tested where it stands, in the top's
testbench.
