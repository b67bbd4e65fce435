Own checks
==========

Sign-off (the ``signoff`` command) judges each level against the specification's limits. The checks below
cover what it leaves out. Each one is a make target that reads the ECO stage's databases or the RTL, never
starts a flow stage, fails when it cannot run, and has a bad case that it must fail. ``make signoff`` runs
them all after the sign-off runs, and runs/ records their figures.

Checks by simulation
--------------------

Three short simulations of our own cover what sign-off does not simulate: a scan flush through every chain
of the gate-level netlists, a four-state reset simulation of the RTL at both levels, and the workload's
throughput and latency held to the top's goals. ``make sim-checks`` runs all three. Each has a bad case
that must fail, and a check that cannot run (a missing database, tool or log line, a time-out) fails too.

Scan flush
~~~~~~~~~~

``make scan-flush`` reads ``build/mlse_tile/11_eco.odb`` and ``build/mlse_top/11_eco.odb`` (or the
databases named by ``SCAN_FLUSH_TILE_DB`` and ``SCAN_FLUSH_TOP_DB``). OpenROAD writes each as Verilog
without taps, fill and decaps (``scripts/scan_flush.tcl``), and ``scripts/scan_flush.py`` traces every
chain from its ``scan_in`` bit to its ``scan_out`` bit through buffers, inverters and lockup latches. It
then shifts a PRBS through all chains at once in Icarus Verilog (``tb/scan_flush_tb.sv``), with
``scan_enable`` and ``test_mode`` high, the clock at 100 MHz and every other input undriven. Cell models
are generated from the kit's TT Liberty, and the clock gates use ``tb/models/icg_asap7.v``.

Only the shift cone is simulated, that is the cells that drive a scan input, scan enable, clock or scan
output. The logic in front of the D pins is left out, so a flop that does not shift captures an unknown
and fails the chain. This also takes the tile run from about 270 s to about 20 s. A level passes when
every chain repeats its input after exactly the traced number of shifts, with the traced polarity and no
unknown bit after that, when no chain net has two drivers, and when the shifts of all chains add up to the
level's scan flops.

At the top, each tile is replaced by ``tb/models/mlse_tile_scan.sv``, a shift register with the length and
polarity of the tile's own chain, so the top run checks the spine's two chains and the scan wiring of all
12 tiles. The top's run needs the tile's database as well. ``make scan-flush-bad`` makes two bad copies of
the tile's netlist and expects the flush to fail each one:

=================== ================================================= ================================
case                change to the copy                                failures expected
=================== ================================================= ================================
``scan-flush-cut``  the SI of the middle flop of the chain left open  chain broken, unknown bits at
                                                                      ``scan_out``
``scan-flush-drop`` the middle flop taken off the chain, the next     a flop on no chain, the
                    flop linked past it                               simulated shifts one short
=================== ================================================= ================================

Four-state reset
~~~~~~~~~~~~~~~~

``make reset-x`` (``scripts/reset_x.sh``, ``tb/reset_x_tb.sv``) simulates the RTL of ``mlse_top`` and of
``mlse_tile`` in Icarus with every input unknown until reset. It then applies the reset sequence of the
interface, a few configuration packets and 200 cycles of traffic, with data and window starts unknown
whenever their valid is low. The check fails if a control output (``decision_valid``, ``response_valid``,
``response_last``) is unknown in any cycle from the first cycle that reset can act on, or if a response
or decision count differs from the expected one. Icarus 13 aborts on ``mlse_projection``, so that module
is converted by Yosys (``proc``, not mapped) and simulated as its Verilog. It holds datapath registers
without reset only.

``make reset-x-bad`` applies ``tests/cases/reset_x_tracker_no_reset.patch`` to a copy of the window
tracker under ``build/`` and expects unknown control outputs at both levels.

Workload figures
~~~~~~~~~~~~~~~~

``make workload-figures`` (``scripts/workload_figures.py``) builds the testbench with Verilator as
``designs/mlse_top.json`` gives it, runs its workload run at the design's clock period, and holds the
printed ``FIGURE`` lines to the ``bench_*`` goals of ``signoff/mlse_top.limits.toml``. The latency goal
is the largest over all runs in sign-off, while this check reads the workload run alone. A missing figure,
a figure out of its limit, or a run without ``BENCH PASS`` fails the check, and every figure is printed
either way. ``make workload-figures-bad`` feeds two logs from ``tests/cases/``, one without the latency
figure and one at 81 cycles, each with a passing throughput, and expects both to fail on their latency.

Timing and layout checks outside sign-off
-----------------------------------------

Sign-off times each level on its own, and the top sees every tile only through the tile's Liberty view, so
paths inside a tile are left out at the top and the views' clock-to-output stands in for the tile's own
registers. We therefore time the whole block flat in OpenSTA as well, and measure the few layout targets
that sign-off does not judge. Every check reads the ECO stage's databases (``build/mlse_tile/11_eco.odb``
and ``build/mlse_top/11_eco.odb``) and never starts a flow stage. ``STA_TILE_DB`` and ``STA_TOP_DB`` name
another stage for a look at an earlier database, and a missing database fails the check.

=========================== =================================================================================
target                      what it runs and judges
=========================== =================================================================================
``make flat-timing``        sta, one session a corner: setup at SS and hold at FF in modes ``func`` and
                            ``shift``, whole design and boundary paths, fails on any negative slack
``make clock-report``       sta, mode ``func``: register clock arrival (min, mean, max) and skew of the tile
                            alone and of the flat top at SS and FF, and the enable checks of every root gate
``make cell-mix``           OpenROAD: SLVT share at each level (at most 28%), tile utilization (at most 52%)
                            at the frozen outline
``make loop-slack``         OpenROAD: worst setup slack at SS into loop 1 and loop 2 of the routed tile, on
                            extracted wires, which must be at least 0
``make sta-checks``         all four
``make sta-checks-bad``     each check on its bad input in ``tests/cases``, which it must fail
=========================== =================================================================================

Flat timing
~~~~~~~~~~~

``scripts/write_views.tcl`` writes each level's netlist and, from a routed database, its SPEF, extracted by
OpenROAD with the kit's rules as the final stage does. Fill, decap and tap cells are left out of the netlist
since they have no timing view. sta then reads the kit's Liberty of one corner, links ``mlse_top`` with every
tile instance as the tile's own netlist, reads the top's SPEF and then the tile's SPEF once for each
instance (``read_spef -path``), and reads the committed constraints of one mode with the built tree. A
session fails on a link warning, a cell without a timing view, a tile count other than 12, a SPEF or
constraint warning, a driven net without parasitics, or a register clock pin that sees no clock edge.

In mode ``shift`` the session frees ``test_mode`` after reading the constraints. OpenSTA passes no clock
edge through an ICG whose test enable is held at 1, so every register behind a gate would go untimed. The
session checks that ``test_mode`` reaches nothing but the gates' ``SE`` pins, so freeing it only adds the
gates' own enable checks.

Note that the port budgets in the constraints count from the register nearest the mean clock arrival. In
the flat session that mean is taken over the tiles' registers too, while sign-off at the top takes it over
the top's own registers. The tree is built to bring the two together, and the clock report shows how far
apart they are.

Clock report
~~~~~~~~~~~~

A register's arrival is the clock's arrival at its clock pin on its active edge, midway between the early
and the late arrival, and the skew of a set is its latest arrival less its earliest. The top's figures come
from the flat session, so the tile registers include the tile's pin arrival. The boundary registers are the
two ends of the worst path into every tile register that the top reaches and out of every tile register
that reaches the top. They must lie within 5% of the period or 30 ps of their common mean, whichever is
wider (44.5 ps), as the specification's clocking section asks. Each tile's root gate is the one clock gate
on its clock path, and its ``ENA`` must meet setup at SS and hold at SS and FF.

Cell mix
~~~~~~~~

The SLVT share counts logic cells only. Fill and decaps are left out of both figures, since they only take
the room that the logic left. Taps and endcaps count towards utilization, because they hold sites that no
logic can use and the specification's outline counts them, but not in the SLVT share.

Bad inputs
~~~~~~~~~~

=========================== ==================================================== ===========================
target                      bad input                                            expected failure
=========================== ==================================================== ===========================
``make flat-timing-bad``    ``flat_top_two_tiles.v`` with its SPEF, the top's     ``link: 2 instances``
                            ports around two tiles
\                           ``clock_uncertainty_600.sdc`` on the tile alone       ``timing: setup slack``
``make clock-report-bad``   ``flat_top_two_tiles.v``, whose second tile's clock   ``gating: the clock of``,
                            passes no root gate and whose spine is not balanced   ``window:``
``make cell-mix-bad``       ``cell_mix_bad.def``, five of seven logic cells in    ``SLVT share``,
                            SLVT on a small core                                  ``utilization``, ``core``
``make loop-slack-bad``     ``clock_uncertainty_600.sdc`` on the routed tile      ``loop1`` and ``loop2``
                                                                                  ``setup slack``
=========================== ==================================================== ===========================

Idle power
----------

The specification limits standard-cell power at idle (all valids low, configuration quiet, clock running)
to 15% of full load. At idle the root gates in the spine stop every tile clock, so a tile costs only its
leakage, and what is left is the top's own logic on the running clock. ``make idle-power`` measures both
states on the final netlists at the typical corner (0.7 V, 25 C) and judges the ratio. The limit is read
from the sentence in the specification's Power and IR drop section, and the check fails if it is missing.

The activity comes from the testbench's ``idle`` and ``workload`` runs. We simulate each tile's netlist on
its own and the top's netlist with the tiles as RTL, rather than the block as one netlist of about 760,000
cells, because one tile netlist already takes about three minutes to compile in Verilator. The RTL run of
the testbench records what each tile sees at every rising edge (whether its root gate is open, its inputs
and its outputs). Each tile's netlist replays its own record, and its decisions must equal the RTL's in
every cycle after reset. The top's netlist runs the testbench itself and must end in ``BENCH PASS``. Every
netlist dumps a VCD over 1,088 cycles, which is two window periods. For the workload the window opens at
lane 0's second period (cycle 688), when all twelve lanes run at full rate. For the idle run it opens at
cycle 400, well after the NOP and the 16 cycles in which the tile clocks drain.

Each VCD is costed in an OpenSTA session of its own, with the level's netlist and the parasitics of its
database, the kit's typical Liberty (LVT, SLVT and RVT), the tile's typical view at the top, and the
committed ``func`` constraints for the port drivers and loads. OpenSTA gives every pin that a clock reaches
the full clock activity, whatever the VCD says. With the tile's clock kept, tile 0 on ``8_clock.odb`` showed
1.4 mW of clock and register power at idle, although its clock never toggled in the window. So the script
replaces ``clk`` by a virtual clock of the same period once the constraints are read, and every pin of the
tree takes its activity from the simulation. At full load both ways gave the same 35.84 mW for that tile.
The clock tree is traced from the ``clk`` port through buffers, inverters and clock gates, and is reported
as a group of its own. The tile instances at the top are left out there, since each is costed at its own
level.

The check fails unless all of the following hold:

* both databases are routed and their parasitics extracted,
* every tile replay matches the RTL and the top's netlist passes the testbench, in both runs,
* at least 99% of the cell pins of each level are annotated from the VCD,
* the block's ratio and the ratio of the twelve tiles alone are within the limit.

The tiles' ratio is judged as well, since the tiles carry almost all of the full load, and a tile clock
that keeps running at idle shows there before the top is routed. The top's own ratio is reported but not
judged, because its flops run on the free clock by design (21% on the trial top below). A missing
database, view, record, VCD or report line, a crash and a time-out all fail the check.

A tile clock that rises in the idle window also fails the check, since forcing only the root enables on
gave 5.06% and the 15% ratio alone would not catch a stuck enable. ``make idle-power-bad`` runs the check
on ten bad inputs, among them the idle run with ``test_mode`` at 1, with the root enables forced on in the
RTL and in the bench, with a tile's VCD missing or foreign, and with a replay that differs from the RTL.
Each must fail for its own reason. The cases, the method and the figures are in the Idle power document.
