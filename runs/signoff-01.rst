Sign-off runs
=============

``signoff run signoff/mlse_tile.toml -j 3 --record`` on the tile's final database and GDS (runs/tile-route-01)
with the RTL of 4b053a9 and the testbench of c9d55ce. Every mode and corner ran. The run wrote
runs/signoff.csv.

Tile
----

A first run, before the testbench change of c9d55ce, failed gate-level simulation in all 22
runs: from random start seed 1 the decision outputs were still set two cycles into reset, because the
testbench drove ``rst_n`` low from time 0 and the synchronizer's asynchronous clear never saw a falling
edge. The testbench now drives the pin high and lowers it 1 ps later. The second run, the one recorded,
gives these lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  lvs          7 of 7 items passed, 126 s
    PASS  crossings    2 of 2 items passed, 131 s
    PASS  grid         7 of 7 items passed, 426 s
    PASS  equiv        5 of 5 items passed, 587 s
    PASS  routing      6 of 6 items passed, 1124 s
    PASS  power        3 of 3 items passed, 1187 s
    PASS  parasitics   3 of 3 items passed, 1201 s
    FAIL  electrical   7 of 13 items passed, 1201 s
    FAIL  slack        29 of 30 items passed, 1202 s
    PASS  corners      11 of 11 items passed, 1202 s
    PASS  ir           2 of 2 items passed, 1278 s
    PASS  coverage     3 of 3 items passed, 1340 s
    PASS  rtl          5 of 5 items passed, 1381 s
    PASS  bench        14 of 14 items passed, 1445 s
    PASS  exceptions   3 of 3 items passed, 1509 s
    PASS  constrained  19 of 19 items passed, 1509 s
    FAIL  clocks       8 of 10 items passed, 1509 s
    PASS  sdc          20 of 20 items passed, 1510 s
    PASS  gatesim      22 of 22 items passed, 1604 s
    PASS  drc          3 of 3 items passed, 1750 s
    PASS  mutants      2 of 2 items passed, 1868 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mlse_tile (not signed off): 23 passed; failed: slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The items that failed::

    fail slew/func/SS: 26 pins over; worst u_bank_copy.g_beat[14].beat_data[4]_reg/D 0.3623 ns (at most 0.32), u_bank_copy.g_beat[12].beat_data[4]_reg/D 0.3598 ns (at most 0.32)
    fail slew/func/TT: 11 pins over; worst u_bank_copy.g_beat[14].beat_data[4]_reg/D 0.3313 ns (at most 0.32), u_bank_copy.g_beat[12].beat_data[4]_reg/D 0.3285 ns (at most 0.32)
    fail slew/func/FF: 10 pins over; worst place22310/A 0.3312 ns (at most 0.32), u_bank_copy.g_beat[8].u_gate.u_icg/SE 0.3274 ns (at most 0.32)
    fail slew/shift/SS: 26 pins over; worst u_bank_copy.g_beat[14].beat_data[4]_reg/D 0.3623 ns (at most 0.32), u_bank_copy.g_beat[12].beat_data[4]_reg/D 0.3598 ns (at most 0.32)
    fail slew/shift/TT: 11 pins over; worst u_bank_copy.g_beat[14].beat_data[4]_reg/D 0.3313 ns (at most 0.32), u_bank_copy.g_beat[12].beat_data[4]_reg/D 0.3285 ns (at most 0.32)
    fail slew/shift/FF: 10 pins over; worst place22310/A 0.3312 ns (at most 0.32), u_bank_copy.g_beat[8].u_gate.u_icg/SE 0.3274 ns (at most 0.32)
    fail setup/func/SS: -0.16576 ns (at least 0), u_window_control.terms_select_a_reg/QN to u_metric_array.transition_metric[714]_reg/D; 1192 of 10421 endpoints miss, by 76.58 ns in all
    fail slew/func/TT: 144.21 ps (at most 60), u_window_control.loop1_start_reg/CLK; 1 of 5191 pins over
    fail slew/shift/TT: 144.21 ps (at most 60), u_window_control.loop1_start_reg/CLK; 1 of 5191 pins over

Other figures of the recorded run: 33.01 mW at TT on the workload (4.22 mW clock, 0.15 mW leakage), static
drop 0.37% on VDD and 0.31% on VSS against 1%, mutants 27 of 30 and 19 of 20, lines and branches at
100%, DRC clean on the 40 windows that the deck sampled, LVS traced without device extraction, since the
kit has no LVS deck.

The setup failure is the tile's real routed slack. The flow's own routed figure (+19.0 ps) had no wire
delay, since OpenROAD's extraction stays in the database until it is written and read back as SPEF, so the
final stage's repair never saw these paths. The three failing checks stand in signoff/pending. The mutants
that survived are 8 (the clock of the cross-term gate inverted), 14 (one bit of a projection row stuck at
0), 24 (a variant select stuck at 1) and 106 (the bank copy's reset of the energy enable stuck off). No
test has been written for them yet.

Top
---

``signoff run signoff/mlse_top.toml -j 6 --record`` on the top's final database and GDS (runs/top-route-01),
with the tile as a macro by its views and GDS, and its RTL standing for it in simulation. The run started
on the configuration of 99beb02 and took 84 minutes, 82 of them in the DRC deck over 567 windows::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 24 s
    FAIL  structure    5 of 6 items passed, 30 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 39 s
    PASS  placement    4 of 4 items passed, 53 s
    PASS  rtl          6 of 6 items passed, 120 s
    FAIL  crossings    2 of 3 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 232 s
    PASS  grid         7 of 7 items passed, 311 s
    FAIL  slack        29 of 36 items passed, 330 s
    FAIL  electrical   7 of 13 items passed, 330 s
    PASS  power        3 of 3 items passed, 348 s
    PASS  corners      11 of 11 items passed, 349 s
    FAIL  clocks       5 of 10 items passed, 379 s
    FAIL  constrained  18 of 19 items passed, 379 s
    PASS  exceptions   3 of 3 items passed, 379 s
    PASS  macros       7 of 7 items passed, 380 s
    PASS  sdc          20 of 20 items passed, 380 s
    PASS  bench        14 of 14 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 459 s
    FAIL  gatesim      0 of 22 items passed, 516 s
    PASS  routing      6 of 6 items passed, 638 s
    PASS  lvs          7 of 7 items passed, 755 s
    FAIL  ir           1 of 2 items passed, 891 s
    PASS  mutants      2 of 2 items passed, 1285 s
    PASS  drc          3 of 3 items passed, 4942 s
    FAIL  levels       0 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mlse_top (not signed off): 19 passed; failed: gatesim, structure, crossings, ir, slack, clocks, electrical, constrained, levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's own failures, each in signoff/pending with its figure:

- slack: setup -370.3 ps at SS (301 endpoints), the synchronized reset into the decision port registers in
  the east strip; -230.4 ps at TT and -149.5 ps at FF on the same path. Hold -62.1 ps at FF (32
  endpoints), ``config_valid`` into ``u_config_decoder.beat_valid_reg``.
- electrical: 2,185 scan enable pins at up to 42 ns, in every mode and corner.
- clocks: port registers up to 91 ps (SS), 107 ps (TT) and 116 ps (FF) from the mean arrival against
  44.5 ps; two clock pins at 169 ps at TT.
- gatesim: every run stops on an assertion of the tile's RTL (``mlse_metric_array.sv:183``), which checks
  path metrics that have no reset, from random start states.
- ir: the VSS drop is 14.0% (98.1 mV) at one cell in a row channel, against 2%; VDD is at 1.33%.
- levels: the tile's own run fails.

Three more failed on the configuration of that time and pass since 5b28d30 and 435b2dc, in a run of
``signoff run signoff/mlse_top.toml --only structure,crossings,constrained``: structure (four status bits
of ``response_data`` that are 0 in every status code, now listed), crossings (``scan_in`` into the tiles in
mode func, now listed with its reason) and constrained (``rst_n``, bounded again by a max delay)::

    PASS  structure    7 of 7 items passed, 28 s
    PASS  crossings    4 of 4 items passed, 67 s
    PASS  constrained  19 of 19 items passed, 249 s

Other figures: 409.9 mW at TT on the workload for the block, mutants 28 of 30 and 16 of 20, lines and
branches at 100%, DRC clean on the sampled windows, LVS traced without device extraction. Not run again
after the fixes: the whole top run, which takes about 85 minutes.
