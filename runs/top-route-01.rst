Top clock tree, route, final stage and GDS
==========================================

``make final LEVEL=mlse_top THREADS=8`` and ``make gds LEVEL=mlse_top`` on a clean build folder, on the
views of the final tile (runs/tile-route-01) written with wire delay (flow 99beb02). Two earlier starts
were stopped: one on views without wire delay, and one whose final stage repaired on the global route's
estimate and stopped in the incremental route::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (48, 506) usage=65535 limit=3300

The final stage now repairs on placement parasitics, with the clock wires estimated on M5 as in the clock
stage. Without that setting the spine's registers came out 150 ps later than the tree had been balanced
for, and the stage read -608.9 ps where the clock stage had left -331.7 ps.

Clock tree
----------

================================== ==============
figure                             8_clock
================================== ==============
tile clock repeaters               68
padding stages at the root gates   89
tile pin arrival at SS (ps)        489.0 to 499.0
tile pin arrival at FF (ps)        307.2 to 360.3
spine delay stages                 4
spine mean arrival, SS / FF (ps)   761.2 / 464.7
tile register mean, SS / FF (ps)   740.2 / 486.7
setup WNS / TNS at SS (ps)         -331.7 / -5,385.6
hold at FF (ps)                    -53.6
================================== ==============

The tile register mean is the pin arrival plus the tile's own insertion from its views (259.0 ps at SS,
159.9 ps at FF), and the spine's offset from it is -22.1 ps at the worse corner, inside the 44.5 ps
window. The failing setup paths at this stage are the root gates' gating checks, as in runs/top-clock-01.

Route and final stage
---------------------

The route stage is a global route only: 6.6% of the resources, no overflow, row channels at most 33.5%
and column channels 12.0% used at placement. The final stage removes the four cells that the scan stitch
had left on the two ``scan_out`` nets, repairs hold (1,340 buffers, margin 15 ps) and setup (123 buffers,
533 cells resized), routes globally, places fill and routes every net once in detail in 1,900 s::

    [INFO DRT-0199]   Number of violations = 2822.
    [INFO DRT-0199]   Number of violations = 325.
    [INFO DRT-0199]   Number of violations = 195.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

================================== ============ ============== ===============
figure                             8_clock      final, placed  final, routed
================================== ============ ============== ===============
setup WNS at SS (ps)               -331.7       -331.7         -370.3
setup TNS at SS (ps)               -5,385.6     -15,067.5      -31,958.9
setup endpoints failing            n/a          344            298
hold at FF (ps)                    -53.6        -71.3          -91.3
hold endpoints failing             n/a          234            45
top's own cells                    17,291       n/a            18,625
SLVT share of the top's cells      4.6%         n/a            5.9%
router markers                     n/a          n/a            0
================================== ============ ============== ===============

The routed figures are extracted and read back as SPEF. The worst setup path is now the synchronized
reset to the decision port registers in the east strip, about 600 um away, whose buffered run takes 1.1 ns
on the extracted wires against an estimate that had met it::

    820.5   clock network delay (propagated)
   1675.9 v wire663/Y (BUFx16f_ASAP7_75t_SL)
   1937.1 v g_tile[0].u_decision_port.pin_data[1]_reg/D (SDFHx1_ASAP7_75t_L)
   -370.3   slack (VIOLATED)

The worst hold paths are the configuration and sample inputs into spine registers at FF (-91.3 ps at
``u_config_decoder.beat_valid_reg``), whose input delays count from the spine's mean arrival while these
registers sit later on the tree.

``make gds LEVEL=mlse_top`` streams the top with the tile's GDS in 14 s. The picture in the README is drawn
from it with ``scripts/gds_picture.py`` (M7 hidden, since the power straps cover the rest).

Not done here: an ECO stage on the routed top, and any change to the reset distribution or the root gates'
enables. Sign-off of the top is in runs/signoff-01.
