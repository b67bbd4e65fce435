Top clock: where the boundary registers' window is lost, and a first clock-stage attempt
=========================================================================================

The clock report's window on the boundary registers was -61.7 to +58.3 ps of their mean at SS and -66.6
to +26.3 ps at FF, against 44.5 ps (runs/signoff-08). This run splits the miss by clock branch on the
routed databases of signoff-08, and tries one change to the top's clock stage, judged at global route.
The change was not laid out, and it is not in the flow; the scripts stand on branch ``top-clock-04``
(the trials ran 8140871; later commits there change only a comment).

Where the window goes
---------------------

The clock report's probe of signoff-08 (flat session at SS, every boundary clock pin with its arrival),
grouped by tile, gives each tile's boundary registers within about 42 ps of each other, but the tiles
themselves apart by 53 ps::

    tile       bank copy registers (ps)    lane input registers (ps)
    g_tile[3]  652.4 .. 692.1              690.4 .. 694.8
    g_tile[11] 653.1 .. 692.8              690.8 .. 695.2
    g_tile[7]  660.4 .. 700.0              698.3 .. 702.7
    g_tile[1]  676.3 .. 716.0              714.6 .. 719.0
    g_tile[6]  688.8 .. 728.5              727.0 .. 731.4
    g_tile[8]  700.0 .. 739.7              738.2 .. 742.6
    g_tile[0]  705.0 .. 744.7              743.3 .. 747.7

So the tiles' 95.3 ps is the tile's own 42 ps and 53 ps between the tiles' clock pins. The tiles' pin
arrivals, read in a session of the top alone with the tile's views and the ECO stage's extracted
parasitics, against what the clock stage balanced them to on placement parasitics:

====== =========== ===================== ==================
lane   path (um)   clock stage, SS (ps)  routed, SS (ps)
====== =========== ===================== ==================
4, 8   163         506.8                 480.8, 479.0
0      308         509.4                 484.0
1      452         511.3                 455.3
3      741         509.1                 431.9
====== =========== ===================== ==================

The clock stage balances the 12 tile clocks at SS by delay stages at the gates of the nearer tiles. Once
routed, every tile clock came earlier than its estimate, and the long ones by more (77 ps on the 741 um
path, 26 ps on the 163 um one), so the farthest tiles ended first. At FF the stages of the nearer tiles
shrink more than the far tiles' wires do, and the clock stage's own figures already spread the pins over
64 ps (305.9 to 370.1 ps).

The other ends of the window: the bank row copies came 55 to 75 ps before the spine's mean (the clock
stage leads them by 60 ps, in stages of about 30 ps), and the row reset register of row 2, on a leaf
buffer that the clock stage added, came 45 ps after the spine's mean. In the top alone at SS, the paths
out of the bank copies had 43.5 ps to spare and those into them 7.7 ps, so a smaller lead costs little.

The attempt
-----------

Changes to ``flow/mlse_top/clock.tcl`` (and the lead in ``flow/mlse_top/setup.tcl``), run from the
detailed placement of signoff-08 in a folder of their own (8 threads), then the global route stage:

1. Every tile clock path gets the wire length and repeater count of the longest (741 um, 10 repeaters): a
   shorter one runs on along its channel past the tile's pin and back, with a repeater at the turn, so
   that wire and repeaters scale alike at every corner (3,756 um of added clock wire, 120 repeaters
   instead of 68 and 89 delay stages).
2. The spine's, port registers', strip's and bank rows' heads start with a trunk of the same repeaters,
   each driving 80 um of wire, and only then delay stages. With delay stages alone (first trial below) the
   spine came 36 ps after the tiles' registers at SS and 60 ps before them at FF.
3. The row reset registers join the port registers' tree. The bank lead goes from 60 to 35 ps.
4. The clock wires' estimate goes from M5 to M6. A probe on the trial's clock database shows this has no
   effect worth the name (2 to 3 ps at the pins), and no wire resistance or capacitance given to the
   placement estimate moved the tile pins by more than 8 ps.

=============================================== ============= ============== ================
figure                                          signoff-08    first trial    second trial
                                                              (1, 3, 4)      (1 to 4)
=============================================== ============= ============== ================
clock stage: tile pins at SS (ps)               506.8..513.9  512.0..530.1   512.0..530.1
clock stage: tile pins at FF (ps)               305.9..370.1  368.6..374.8   368.6..374.8
clock stage: spine from tiles' registers SS/FF  +10.3 / -40.6 +36.2 / -59.8  +6.2 / -20.6
clock stage: setup at SS (ps)                   0.0           -31.8          -11.1
global route: tiles' registers at SS (ps)       687.1..754.3  676.0..723.5   699.3..741.7
global route: tiles' registers at FF (ps)       449.6..473.5  445.3..483.4   455.1..486.7
global route: spine from tiles' mean, SS (ps)   +40.7         +113.5         +129.7
global route: bank copies from tiles' mean, SS  -19.5         +107.0         +129.1
global route: setup at SS (ps)                  -136.7        -171.2         -314.9
=============================================== ============= ============== ================

The global-route figures are the router's own parasitics (``estimate_parasitics -global_routing``), read
in a session of the top alone; "tiles' registers" is each tile's pin arrival plus the tile's mean
insertion from its views.

Result
------

Failed. The tiles' registers came closer together (42 ps at SS on the global route, against 67 ps on the
same estimate of signoff-08), but the spine's tree came 130 ps after them at SS. The cause is the one that
spread the tiles in signoff-08: the clock stage balances on placement parasitics, which read a 741 um
repeated clock path 36 to 78 ps slower than the global route does (the first trial's 12 tile clocks) and
77 ps slower than the extracted wires (lane 3 of signoff-08), while the 163 um path of lanes 4 and 8,
mostly delay stages, read 26 ps slower. With every tile clock now as long as the longest,
the whole error falls between the tiles and the rest of the tree instead of between near and far tiles.
The global route also differs between lanes of the same geometry (lanes 7 and 11 of the first trial, 469.0
and 430.3 ps), which points at the router's choice of layers, and the tiles with the longest detour read
about 35 ps later than the farthest tile there.

Tying the clock nets to M6 and M7 does not cure the spread. A probe on the second trial's clock database,
routed globally with ``set_routing_layers -clock M6-M7`` (18 of the clock nets lost their non-default rule
to congestion), put the tile pins at 457 to 553 ps at SS, the four tiles of the row farthest from the root
at 536 to 553 ps, against 453.6 to 496.0 ps with M4 to M7.

Not tried, and what the next attempt needs: balancing the tile clocks, the spine's head and the bank lead on
global-route parasitics (the stage would have to route globally after the tree and again after each round
of stages), or on the extracted routed database in the ECO stage. Either means a new layout of the top (about 2 hours from the
clock stage on 8 threads) and a new top sign-off run (about 2.6 hours), which did not fit this session.

Also run
--------

The tile's release run on the database of signoff-08, which the tile's rebuild had reproduced byte for
byte (``signoff run signoff/mlse_tile.toml --release -j 4 --out build/signoff/tile-rel-02``, 2,079 s,
in the working tree at 9cb5af7)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        30 of 30 items passed, 444 s
    PASS  drc          3 of 3 items passed, 2054 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run was not repeated.

CI (``.ci/run``) passed in a clean clone of 45b9ebb with an empty HOME, 9 steps, in about 16 minutes. The top's stages 2 to 7 ran again in build/ with the trial's
setup file and once more after it was restored; the detailed placement came out the same bytes both
times (sha256 22d1a9bc7380), so the top's routed databases of signoff-08 stand.
