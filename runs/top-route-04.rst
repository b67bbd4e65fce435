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

The run
-------

``make eco LEVEL=mlse_top THREADS=8`` on the flow of 42e8c99 and the tile views of runs/tile-route-05, every
stage from the floorplan, then ``make gds LEVEL=mlse_top``, with nothing heavy beside it but the tile's
sign-off runs. The stages took 12 s (floorplan), 11 s (pins), 191 s (grid), 65 s (global placement), 36 s
(resize), 285 s (detailed placement), 391 s (clock), 65 s (global route), 2,208 s (final) and 2,120 s
(ECO, with its round), and the GDS 14 s.

The clock stage on the new views: setup -0.7 ps, the bank copies at +29.7, -21.4 and -20.2 ps from their
aim (27 stages), the spine's mean at 730.5 ps at SS, the port registers' worst offset 61.4 ps at SS and
52.0 at FF on placement parasitics.

The final stage gave the lane stages' 420 clock pins 35 ps more hold uncertainty during its hold repair::

    figure placed_setup_slack_slow_ps -58.5      (row reset registers into the tiles, 4 endpoints)
    figure placed_hold_slack_fast_ps -41.0       (185 endpoints)
    figure route_markers 0
    figure setup_slack_slow_ps -136.7            (10 endpoints)
    figure hold_slack_fast_ps 1.4                (0 endpoints; -10.1 ps on 28 in top-route-03)

The worst routed path was the reset from the synchronizer into the strip's reset register, whose last wire
buffer (``wire4099``) drives about 300 um to the strip, with 762.5 ps of slew at the register's D pin, and
a strip clock 227 ps before the synchronizer's::

    Startpoint: u_reset_control.u_reset_sync.rst_sync_n_reg      796.7 clock network delay
     1   41.7   26.8  133.2 1247.6 v wire4099/Y (BUFx12f_ASAP7_75t_SL)
               762.5  252.9 1500.5 v u_reset_control.strip_rst_n_reg/D (SDFHx1_ASAP7_75t_L)
    Endpoint: u_reset_control.strip_rst_n_reg                    569.5 clock network delay
                            -136.7   slack (VIOLATED)

followed by the energy unit's beat registers into the bank copies (-46.2 ps to -14.3 ps), whose clock
came 170 ps before theirs once routed, where the clock stage had aimed at 60.

The ECO stage (swaps, then the placement-and-route round, then swaps again on the round's extraction)::

    figure swapped_setup_slack_slow_ps -94.0     (1 endpoint, the strip's reset)
    figure swapped_hold_slack_fast_ps 5.5
    figure port_offset_before_ps 86.3
    figure port_strip_stages 3
    figure port_leaf_faster 8
    figure port_offset_after_ps 47.3
    figure slew_splits 5
    figure hold_buffers 39
    figure eco_new_cells 55
    figure eco_fill_removed 4483
    figure eco_route_nets 98
    figure eco_access_retries 0
    figure eco_route_markers 0
    figure setup_slack_slow_ps 3.1
    figure hold_slack_fast_ps 9.4
    figure slew_pins 0

Alone on the machine, the round's detailed route peaked at 20.0 GB and ran nine iterations in about
30 minutes: 1,533 markers after the first (M1 and M2 spacing), 799, 799, then 6, 4, 4 and 0. The first
split put a buffer half way along the strip's reset wire, in the column channel at (473.5, 223.6).

=============================== ============= ============= =================
figure                          top-route-03  top-route-04  top-route-04, ECO
                                final         final         with its round
=============================== ============= ============= =================
setup WNS at SS (ps)            -80.5         -136.7        +3.1
setup endpoints failing         92            10            0
hold at FF (ps)                 -10.1         +1.4          +9.4
hold endpoints failing          28            0             0
pins over the slew limit        n/a           n/a           0
port registers' worst offset    88.0          86.3          47.3
router markers                  0             0             0
=============================== ============= ============= =================

The ECO stage again: extraction apart, and port clocks by swaps
---------------------------------------------------------------

Sign-off's routing check failed on that database with 14,256 minimum-area faults on M2 and about 1,700
corner-spacing faults (runs/signoff-05): the stage had extracted after the round's route and saved the
database afterwards, and extraction drops the router's patches from the database it runs on. The round now
extracts in a session of its own from a copy of the database (``extract_apart``).

Port registers: after the round, the registers over the window were the spine's late ones at SS (the
configuration decoder's ``response_last``, ``beat_last`` and ``beat_valid`` at +47.4 ps, whose leaf was
already SLVT) and one strip register late at FF (+44.7 ps, behind an LVT leaf); the whole spread was
-16.3 to +47.4 ps at SS and -11.6 to +44.7 ps at FF, so the band fits the window once its late end moves.
``eco_port_flavours`` takes the worst port register's nearest clock cell that can go one flavour faster
(late) or slower (early), keeps the swap while the worst offset over both corners gets smaller, and takes
it back otherwise. A swap changes no wire. Tried on the database above, in a session of its own with the
stage's SPEF::

    eco: port clocks, clkbuf_1_0_0_clock_port_registers_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, worst offset 47.4 to 44.7 ps
    eco: port clocks, clock_leaf_184340 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, worst offset 44.7 to 43.4 ps
    ...
    eco: port clocks, clock_strip_eco_013946 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, worst offset 37.1 to 36.2 ps

11 swaps, worst offset 36.2 ps, setup +3.06 ps and hold +7.5 ps after them. The stage runs this after the
round's extraction and ahead of its last setup and hold swaps.
