Top: bank row copies in the channels on a branch of their own, lane-stage hold margin, ECO round on
=================================================================================================

Bank bus: cause and change
--------------------------

In runs/signoff-04 every setup miss of the top was the bank bus from its row registers in the spine into
the far tile of a row, about 500 um of buffered wire::

    fail setup/func/SS: -0.051529 ns (at least 0), u_bank_broadcast.row_data[179]_reg/QN to g_tile[11].u_tile/bank_data[51]

and flat timing missed by 133.5 ps on the same bus at the far tile's beat registers. In runs/top-route-03 the
row copies had gone into the row channels, half way along the row, and the clock stage's setup went from
-44.3 to -6.8 ps; but the copies stayed on the spine's tree, which then reached into the three channels and
put the spine's registers 140 ps after the port registers at FF (hold -123.2 ps on 508 endpoints).

Each row's copy (its clock gate ``u_gate.u_icg``, its valid register and the 68 registers on the gate's
output) is now placed in the row's channel half way between the bank pins of the row's first and last tile
(``flow/mlse_top/global_place.tcl``), and its gate and valid register move to a root buffer of their own at
the copy's centre before the tree builder runs, with a stand-in clock, as the port registers' and the
strip's roots do. After the tree, each root is fed down the spine and east along its channel by LVT
repeaters every 80 um, and BUFx4 stages at the root bring the copy's mean arrival to
``bank_row_lead_ps`` (60 ps) before the spine's mean, judged at the worse of SS and FF
(``flow/mlse_top/clock.tcl``). The lead gives the bank run a little more of the cycle; the paths into the copy
come from the spine's registers about 300 um away and have the cycle less the lead.

Trial to the clock stage
------------------------

Stages 5 to 8 in a folder of their own (``build/top_bank``, each script run by openroad with
``FLOW_BUILD`` set, ``THREADS=6``), from ``4_power.odb`` of top-route-03 and the tile views of signoff-02.
The first clock stage stopped with EST-0104 (inconsistent parasitics) after the second row's stages,
since the balance had taken a stage out by odb without estimating again; an ``estimate_parasitics`` after
each row's balance mended it.

=================================== ================ ================
figure, clock stage                 top-route-03     trial
=================================== ================ ================
setup WNS at SS (ps)                -44.3            +0.3
hold WNS at FF (ps), before final   -42.3            -42.5
bank copies' offset from the aim    n/a              +29.7, -21.5, -20.2
bank feed repeaters / stages        n/a              17 / 30
spine mean arrival SS / FF (ps)     728.8 / 429.3    755.2 / 446.1
port registers' worst offset SS/FF  53.9 / 33.2      61.5 / 52.1
=================================== ================ ================

A BUFx4 stage moves a copy by about 30 ps, so the copies lead the spine by 30 to 81 ps. The worst setup
paths left at the clock stage are the enable registers' and the energy unit's; no bank path is among the
first ten. The port registers' worst offset grew by 7.6 ps at SS and 18.9 at FF; the ECO stage's port
clock stages are there for it. At the start of the final stage the trial read -45.5 ps on 3 endpoints
(the row reset registers into the tiles), against -90.3 ps on 201 in top-route-03.
