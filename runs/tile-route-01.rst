Tile clock tree, route, final stage and GDS
===========================================

``make final THREADS=8`` then ``make gds`` and ``make tile-views THREADS=8`` on a clean build folder, with
the outline frozen at a 130.68 um core side (flow 512af8e, stage fixes in fb4f25d). Synthesis to detailed
placement repeated the fourth placement run of tile-place-01 to the picosecond (setup -38.6 ps at SS,
hold +8.4 ps at FF), which shows that the pinned thread count makes the runs repeat.

Clock tree and route
--------------------

The clock stage took 716 s and the route stage 1,789 s. Global routing used 24.1% of the resources with no
overflow, and the detailed route went from 31 markers after its first pass to none::

    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Final stage
-----------

The final stage first removes what the scan stitch had left: a BUFx2 and a TIELO that drove a net still
named ``scan_out`` but no longer on the port, which the scan flush had found as a second driver of the
chain's last link, and it renames the instance ``scan_enable_root``, which shared its name with a net. It
then extracts the routed database, repairs hold with a 15 ps margin and setup with a 5 ps margin,
re-routes the touched nets globally, places fill and decaps of all three threshold flavours, routes every
net again in detail and extracts once more.

The table gives the figures as the stage recorded them, without wire delay after routing.

=================================== ============ ============== ===========
figure                              clock stage  routed         final
=================================== ============ ============== ===========
setup WNS at SS (ps)                -53.8        +19.0          +19.0
setup TNS at SS (ps)                -20,226.6    0.0            0.0
hold at FF (ps)                     +4.2         -20.6          -11.9
hold endpoints failing at FF        n/a          300            12
loop 1 / loop 2 slack at SS (ps)    n/a          n/a            +96.4 / +19.0
survivor slack at SS (ps)           n/a          n/a            +143.4
cells (without taps and fill)       62,263       62,263         63,486
utilization (without fill)          49.3%        49.3%          49.8%
SLVT share of cells                 9.7%         9.7%           9.5%
router markers                      n/a          0              0
antenna violations (nets / pins)    n/a          0 / 0          0 / 0
=================================== ============ ============== ===========

The clock-stage figures use placement parasitics, and the routed and final ones are extracted with the
kit's rules. Hold repair found 3,556 endpoints within its 15 ps margin and inserted only 34 buffers,
since most of them sit on loop and bank-copy paths with little setup room. Twelve endpoints still fail at
FF, down to -11.9 ps (``g_acs[0].u_acs.branch_b[2]_reg``), in the ACS loop and the bank copy. These are
open, for an ECO stage on the final database.

The final detailed route went from 13,439 markers after its first pass to none after the sixth. Fill and
decaps add 85,165 instances.

A later test found that these extracted figures had no wire delay: OpenROAD's extraction stays in the
database until it is written and read back as SPEF, so the timer still saw bare pins. Read back, the routed
tile is at -138.0 ps, and the final one at -165.8 ps (runs/signoff-01), so the repair in this run worked
on the wrong figures. With the SPEF read back, setup repair stopped with a segmentation fault, and on a
global route laid over the detailed one with RSZ-0074. The committed stage therefore
removes the signal wires first and repairs on a fresh global route. A test of that stage up to the end of
its repair, on this run's routed database, took the global-route estimate from -104.6 ps to -49.5 ps with
3,313 resized cells and 867 hold buffers, in about 40 minutes. It was not carried through fill and the
detailed route, and the tile database below is still the one from the first form of the stage.

The stage stopped on its last report line (``report_routed_timing`` called without its prefix) after it had
saved the routed DEF, and make deleted the incomplete database. The database used from here on was read
back from that DEF in a session that then ran the stage's last three report lines, with the same figures
file. The fixed stage (fb4f25d) was not run again end to end in this session, to keep the top's run in the
time left.

Views and GDS
-------------

The views are written from the final database with extracted parasitics and the built tree, one corner a
session (1 min 44 s for all three). The tile's mean register insertion is 195.7 ps at SS, 144.6 ps at TT
and 115.7 ps at FF. ``make gds`` streams the final DEF with the kit's cell layouts in 10 s (82 MB). The
first attempt failed because KLayout takes the output format from the file name, which ended in
``.partial``.

Not checked here: sign-off of the tile (runs/signoff-01), flat timing inside the top, and hold at FF with
the minimum RC that sign-off uses.
