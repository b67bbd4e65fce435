Tile final stage with a 20% slew margin
=======================================

A run that failed. ``make eco LEVEL=mlse_tile THREADS=6`` in a build folder of its own, from ``9_route.odb`` of run
tile-route-03 (stages 1 to 9 copied with their stamps, so that only ``10_final`` and ``11_eco`` ran), with
``repair_design -slew_margin 20`` in the final stage (was 10). The reason is in runs/tile-eco-01: the two
nets over the slew limit after routing had been under the 10% target on the global route.

Figures
-------

The final stage took 5,043 s (4,341 s at 8 threads in tile-route-03), the ECO stage 70 s::

    [INFO RSZ-0034] Found 34 slew violations.          (18 in tile-route-03)
    [INFO RSZ-0038] Inserted 46 buffers in 30 nets.    (25 buffers in 18 nets)

=============================== ===================== =====================
figure                          tile-route-03         tile-route-04
=============================== ===================== =====================
final, setup at SS (ps)         -49.2 (241)           -36.0 (199)
final, hold at FF (ps)          +8.0                  +6.5
router markers                  0                     0
utilization (with taps)         53.10%                53.14%
core cells                      75,524                75,558
ECO, setup at SS (ps)           +2.3                  -12.6 (22 endpoints)
ECO, hold at FF (ps)            +8.3                  +8.2
loop 1 / loop 2 setup (ps)      +2.3 / +8.1           +5.1 / +3.1
SLVT share                      11.32%                11.15%
=============================== ===================== =====================

The loops improved, but the 22 paths left are the reset from ``rst_n`` (500 ps input budget) into the bank
copy's cross terms, through a reset buffer that now drives 69 pins over 85 fF::

    69   85.1   19.9   29.9  925.1 v place22582/Y (BUFx24_ASAP7_75t_SL)
     1    0.6  100.6  157.0 1082.1 ^ _114753_/Y (NOR2x1_ASAP7_75t_SL)
                            -12.6   slack (VIOLATED)

The swaps cannot mend it, since every cell on it is already SLVT; it needs the reset tree split by its
loads, or the reset register's budget, which the top's row reset already misses by 38 ps at the clock stage
(runs/top-clock-03).

Sign-off
--------

``signoff run`` on this database (with a copy of ``signoff/mlse_tile.toml`` whose ``[files]`` point at the
run's folder, ``-j 4``) was stopped after its first 13 checks, since two had already failed::

    OPEN  electrical   7 of 13 items passed, 598 s
            fail slew/func/SS: 39 pins over; worst _114796_/B 0.4009 ns (at most 0.32)
            fail slew/func/FF: 46 pins over; worst _114796_/B 0.4477 ns (at most 0.32)
    FAIL  slack        29 of 30 items passed, 600 s
            fail setup/func/SS: -0.018768 ns (at least 0), rst_n to u_bank_copy.cross_terms[391]_reg/D; 23 of 10511 endpoints miss

Lock, placement, size, structure, design, equiv, lvs, grid, crossings, parasitics and corners passed.
Transition is worse than in signoff-02 (46 pins up to 447.7 ps at FF, against 19 up to 339.5 ps): the
pins over are the B inputs of the bank copy's reset gates (``_114796_``, ``_114685_`` and the others that
signoff-02 listed up to 335.7 ps), now all on the 69-pin net of ``place22582``, which the repair with the
wider margin made of two smaller ones. A wider slew margin on the estimate does not bound the routed slew
of a net that the repair itself rebuilds.

Outcome
-------

The final stage keeps its 10% margin, and the tile of tile-route-03 stays the one the top uses. This was
the third attempt at the tile's transition, after faster driver flavours (5 ps, runs/signoff-02) and the
routed split (runs/tile-eco-01); the row stays in signoff/pending with the best figure, 339.5 ps at FF.
