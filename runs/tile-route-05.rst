Tile final stage with nets split ahead of the detailed route
============================================================

The fourth attempt at the tile's transition. ``make eco LEVEL=mlse_tile THREADS=8`` in ``build/``, where
stages 1 to 9 were those of tile-route-03 (their stamps unchanged, so only ``10_final`` and ``11_eco`` ran),
then ``make gds`` and ``make tile-views THREADS=4``.

Cause
-----

A probe on the final database of signoff-02 read the worst slew of each net that sign-off had over the limit,
or within 30 ps of it, first on that database's extracted parasitics and then on a fresh global route of the
same netlist, with every signal wire removed (``estimate_parasitics -global_routing``)::

    net         pins   routed (ps)   global route (ps)   ratio
    net20181      32      334.7          225.2            1.49
    net22620      16      297.6          281.3            1.06
    net24018      62      311.0          262.0            1.19
    net22614      16      308.9          273.7            1.13
    net22619      16      306.4          266.4            1.15
    _003005_       3      301.6          285.9            1.05
    net22656      16      293.5          240.4            1.22

The final stage repairs slew on the global route with a 10% margin (288 ps), which each of these nets met.
Routed, they read 5 to 49% slower, so no margin on the estimate bounds them, and a wider one made the repair
rebuild the reset tree (runs/tile-route-04). ``net20181`` is the one of ``place20182`` (BUFx10, 31 loads),
whose load the setup repair had grown with a clone; ``net22620`` is the input buffer of ``bank_data[22]``.

Change
------

After the final stage's repairs, every signal net over 220 ps on the global route is split once
(``pre_route_splits`` in ``flow/eco/reroute.tcl``): its loads are halved along their wider spread and the
far half goes behind a BUFx4f at that half's centre, as the ECO round splits nets. The new buffers are then
legalised with the other cells, and the full detailed route routes them with everything else, so no
routed-database ECO is needed. At 220 ps the search found 53 nets, among them all seven above.

``insert_buffer -location`` stopped the first probe of this with a floating-point exception in
``dpl::Opendp::pointOffMacro`` (the tile has no macros); the split now inserts the buffer without a location,
places it by odb and leaves it to the next detailed placement.

Figures
-------

The final stage took 3,875 s and the ECO stage 58 s.

=============================== ===================== =====================
figure                          tile-route-03         tile-route-05
=============================== ===================== =====================
nets split before routing       0                     53
final, setup at SS (ps)         -49.2 (241)           -40.0 (220)
final, hold at FF (ps)          +8.0                  -1.0 (1)
router markers                  0                     0
utilization (with taps)         53.10%                53.13%
core cells                      75,524                75,577
ECO, slew swaps                 1                     0
ECO, setup at SS (ps)           +2.3                  +6.0
ECO, hold at FF (ps)            +8.3                  +3.4
loop 1 / loop 2 setup (ps)      +2.3 / +8.1           +6.0 / +10.5
SLVT share                      11.32%                11.29%
=============================== ===================== =====================

The ECO stage's own timing found no pin over the slew limit, so it swapped no driver. Its hold swaps did not
reach their 12 ps margin: hold at FF is +3.4 ps, less than the 4 to 6 ps that flat timing reads worse inside
the top.

The views written from this database give a mean insertion of 245.74 ps at SS, 188.00 at TT and 155.11 at
FF (247.95 and 157.03 in signoff-02).

Sign-off
--------

``signoff run signoff/mlse_tile.toml -j 4`` on this database (``--out build/signoff/tile-05``), 1,167 s:
every check passed but electrical, which failed only on its pending row::

    FAIL  electrical   13 of 14 items passed, 384 s
            fail pending/slew/*: nothing fails under the pending row mlse_tile:electrical:slew/*: remove the row

The row was removed from signoff/pending and the run repeated with ``--record`` (``--out
build/signoff/tile-06``), which is runs/signoff-05's tile run::

    PASS  electrical   13 of 13 items passed, 420 s
    PASS  slack        30 of 30 items passed, 420 s
    figures: ... cell_area_um2=9010.3 wire_length_um=3.774e+05 power_mw=34.968 period_ns=0.889 setup_slack_ns=0.003293 hold_slack_ns=0.006332 ...
    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off reads setup +3.3 ps at SS and hold +6.3 ps at FF (+2.3 and +8.6 in signoff-02), with no pin over
the slew limit in any mode or corner.
