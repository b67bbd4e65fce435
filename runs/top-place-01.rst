Top placed on the tile's views
==============================

``make place LEVEL=mlse_top THREADS=4`` on the real top RTL (12 tiles) in two runs: first on a stand-in tile
abstract of the planned size, whose Liberty spent the whole 500 ps tile budget at each pin, then on the views
that flow/mlse_tile/views.tcl wrote from the placed tile of run tile-place-01 (one corner a session, no
driving cells, ideal clocks).

========================== ================ ==================
figure                     stand-in tile    placed tile views
========================== ================ ==================
setup WNS at SS (ps)       -15.0            +0.8
setup TNS at SS (ps)       -20.3            0.0
hold at FF (ps), ideal     +3.8             +3.8
top's own cells            12,205           11,660
cells in the channels      2,527            2,007 (one not a buffer)
worst row channel use      32.0%            31.2%
worst column channel use   13.0%            12.4%
========================== ================ ==================

With the stand-in, the failing paths were the runs from the spine to the column-3 tiles, about 460 um: the
swap tag to tile 3 missed by 15 ps, and lane and bank-bus nets arrived at the tile pins 560 to 570 ps after
the clock. A buffered segment of 150 um took about 95 ps here, against the 55 ps per 100 um that the
specification assumed. On the real views the tile's own input paths are short (the inputs go straight to
registers), so the top closes, but the arrival is above the tile's 500 ps input budget. The budget split
between the levels must be moved (for example 620 ps for the lane inputs and the swap tag, which the tile
meets with room) before the flat timing check, and the wire figure in the specification replaced.

The worst path of the top is now the reset pin into the synchronizer, met by 445 ps under its
set_max_delay, and the worst register path meets by 0.8 ps. Channel use from the detailed placement stage's
global route (7_detail_place.channels.txt)::

    channel    at             nets   tracks    use
    row_1      column_0        216      692  0.312
    row_0      column_0        164      687  0.239

Not done: clock tree (the 12 root gates are placed at the root by script), routing, hold in shift mode, IR
drop in sign-off. Figures rest on tile views without a clock tree, so they are estimates.
