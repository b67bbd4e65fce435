Tile ECO: slew splits by a placement-and-route round
====================================================

``make eco LEVEL=mlse_tile THREADS=8`` on ``10_final.odb`` of run tile-route-03, with the stage of this
change (``flow/eco/reroute.tcl``, ``flow/mlse_tile/eco.tcl``). Sign-off of tile-route-03 (runs/signoff-02)
had left transition as the tile's only open class::

    fail slew/func/FF: 19 pins over; worst place20181/A 0.3395 ns (at most 0.32)
    fail slew/func/SS: 10 pins over; worst u_bank_copy.g_beat[4].beat_data[22]_reg/D 0.3312 ns (at most 0.32)

Cause
-----

Both are wire-bound nets, read on the final stage's SPEF in a session of the stage's own:

- ``net22620``: the input buffer of ``bank_data[22]`` (``input22621``, BUFx4 in RVT after the hold swaps)
  drives the 15 beat registers of that bit, spread from (5, 3) to (100, 85) um, over 50.2 fF of wire
  against 6.5 to 8.0 fF of pins. Its setup slack was 39.8 ps.
- ``net20181``: repair buffer ``place20182`` (BUFx10, SLVT) drives 31 loads from (63, 10) to (96, 79) um
  over 31.4 fF of wire. The loop-1 path through it had 5.7 ps of setup slack.

The slew swaps of the old stage took a faster flavour for one driver (5 ps off). The bank bit came back over
the limit because the hold swaps later made ``input22621`` slower (LVT to RVT).

Fix
---

The stage now swaps first, then splits each net still over the limit and routes it again, and swaps once
more on its own extraction. A hold swap no longer slows a cell whose loads already see more than 290 ps.
With that guard, the bank bit stayed at LVT and under the limit, so one net was split::

    eco: net20181 split, 15 of 31 loads behind eco_slew_0 at (75.3, 33.5)

Runs
----

1. Split and route without retry (the order before the swaps came first): the detailed route stopped four
   minutes into its first iteration::

       [ERROR DRT-1231] Pin u_bank_copy.cross_terms\[652\]_reg/SE does not have access point
       Error: eco.tcl, 29 DRT-1231

   The pin is on the scan enable, on no net that the round changed.
2. Swaps first, new cells legalised with a site's gap on each side, and on DRT-1231 the wires of every net
   of the named cell removed before the router runs again. The same pin stopped the first route; the second
   completed, but with 115 markers that no iteration removed (115 from the second iteration to the 64th),
   90 of them metal spacing between ``clknet_0_u_bank_copy.g_beat[0].beat_clk`` (and the other beat clock
   trunks) and the rails on M1 and M2: the cell's clock net, a trunk across the tile, had lost its wires
   with the others. Timing and slew were met (2,071 s)::

       split_setup_slack_slow_ps 7.0    hold_slack_fast_ps 8.3    slew_pins 0    eco_route_markers 115

3. The same, with only the named pin's net (``net22408``, a leaf of the scan enable tree) losing its wires.
   The first route stopped on the same pin; the second ran 462, 404 and 402 markers in its first three
   iterations and was stopped there, before it could be seen whether it converged.
4. The same, with fill left in place: only the fill within 6 um of the new cell came out (240 cells), and the
   gaps got fill without decaps. Again DRT-1231 on the same pin, then 462, 404, 402, 116 and 115 markers,
   and 115 through the 64th iteration: 90 metal spacing, 18 shorts, 6 end-of-line keep-outs, 1 cut short.
   The spacing markers lie between untouched clock trunks (``clknet_0_u_terms.stage_clk``, the beat clocks
   of the bank copy, the ACS step and commit clocks) and the rails on M1 and M2; the shorts are on the split
   net ``net20181`` and the new buffer's net against their neighbours. Timing and slew were met.

The markers on untouched clock trunks came back in every run that routed, whatever was removed, and the
final stage's route of the same wires had ended with none, so they come from routing a loaded, routed
database again rather than from the edit. Sign-off's DRC was not run on these databases.

Outcome
-------

The tile's ECO stage stays with the threshold swaps of tile-route-03, and the round is kept for the top,
whose ECO stage runs it (runs/top-route-03). The next attempt was at the cause, a 20% slew margin in the
final stage's ``repair_design`` (a net the global route had put under 288 ps, 10% under the limit, reached
339.5 ps routed), in runs/tile-route-04; it left more pins over the limit, not fewer.

The tile's database of runs 2 and 4 had overwritten ``11_eco.odb``. It was written again by the swaps alone
from the same ``10_final.odb`` with the committed scripts (``make eco``; setup +2.3 ps, hold +8.3 ps, 998
setup and 14 hold swaps, SLVT 11.32%). Its views differ from those of signoff-02 by up to 29.5 ps in the
``bank_data[16]``, ``bank_data[22]``, ``bank_index`` and ``rst_n`` arcs, where the hold swaps took other
input buffers; the database of signoff-02 itself is gone.
