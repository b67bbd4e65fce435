Tile, placement at 889 ps
=========================

``make place LEVEL=mlse_tile THREADS=4``: synthesis, floorplan with the scan swap, pins, power grid,
timing-driven global placement with the chain stitched, repair at SS with FF loaded for hold, detailed
placement. Timing is at SS with 5% derate and 27 ps setup uncertainty, clocks ideal, scan flops and clock
gates in. The loop 1 figure is the worst path into the metric array's registers, loop 2 into the ACS
registers.

===================================== =========== =========== =========== ===========
figure                                first       second      third       fourth
===================================== =========== =========== =========== ===========
setup WNS at SS (ps)                  -111.4      -76.9       -16.4       -38.6
loop 1 worst slack (ps)               -111.4      -72.9       -6.9        -31.5
loop 2 worst slack (ps)               -109.6      -76.9       -16.4       -38.6
TNS (ps)                              -59,434                 -580        -5,081
hold at FF (ps), ideal clocks         +10.2                   +6.4        +8.4
SLVT share                            2.5%        4.6%        7.5%        7.1%
cells                                 60,279      60,302      60,879      60,341
utilization                           49.5%                   50.2%       47.6%
global-route overflow                 0           0           0           0
===================================== =========== =========== =========== ===========

In the first run the loops stayed almost all LVT at 28 logic levels. The repair stage was then changed so
that it reaches SLVT on the loop paths (the share rose from 2.5% to 7.5%), and the third run met the target of at least -45 ps with 7.5% SLVT (the limit is 28%). The fourth run is a resynthesis (after a
change of declarations in the projection module, 52,006 cells) with a 20% area margin in place of 15%,
since the first clocked tile grew 16% from its netlist. It lands at -38.6 ps, still inside the target; the
difference of 22 ps is the spread that synthesis and placement give the same loop.

The worst loop 2 path of the third run runs from a transition-metric register through a 12-bit compare
that ABC mapped as a ripple of eleven MAJ gates (about 400 ps), then the one-hot select into a branch
register::

    2    1.9   19.8   36.9  513.8 v _56150_/Y (MAJx2_ASAP7_75t_L)
    2    2.7   21.5   34.2  548.0 v _56151_/Y (MAJx2_ASAP7_75t_SL)
    ...
                17.0    0.4  854.7 v g_acs[1].u_acs.branch_a[0]_reg/D (SDFHx1_ASAP7_75t_L)

A parallel-prefix form of these compares (in the RTL, or ABC's classic mapper, which gave a 12-bit add in
184 ps against 340 ps in a unit trial) is the next fix and should give the loops their margin back.

Global route with the pins in place used 24% of the tile's routing resources with no overflow, so the
bank bus and lanes on the south edge do not congest the tile (design review R6).

The fourth run was also taken through the clock tree (flow/mlse_tile/clock.tcl, placement parasitics): setup
-53.8 ps, TNS -20,227 ps, hold +4.2 ps at FF, SLVT 9.7%, 62,263 cells, 49.3% utilization. The report's
setup skew of 204 ps is between a window-control register late in the tree (303 ps) and the early clock
gate of the cross-term copy (126 ps), which the ideal-clock figures above do not see. Its detailed route
(flow/mlse_tile/route.tcl, 4,050 s at 4 threads) then finished with no router DRC marker and no antenna
violation. With parasitics extracted by the kit's rules in a separate script (route.tcl does not report
timing yet), setup at SS met by +19.0 ps with no negative TNS, and hold at FF missed by up to 20.6 ps on 298
endpoints, 294 of them bank beat registers fed from the ``bank_data`` pins. Nothing is repaired after
routing yet, there is no GDS, and this is not a sign-off figure.

Not done: flat timing with the top, hold in shift mode, and the tree and route of the fourth run, which are
in progress and not judged here.
