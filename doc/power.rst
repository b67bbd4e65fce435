Idle power
==========

Line cards leave the MLSE bypassed on links without filter narrowing, so the block spends much of its life
idle, and the module's power budget counts that state. At idle every ``sample_valid`` is low, the
configuration port is quiet and ``clk`` keeps running. The root gates in the spine then stop each tile's
clock 16 cycles after its lane's last valid pair, so a tile costs little more than its leakage, and what is
left is the top's own logic on the free-running clock. The specification (Power and IR drop) limits
standard-cell power at idle to 15% of full load.

``make idle-power`` measures both states from gate-level activity of the testbench's ``idle`` and
``workload`` runs and judges the ratio. ``make idle-power-bad`` runs it on bad inputs. Both read the final
databases (``build/mlse_tile/11_eco.odb`` and ``build/mlse_top/11_eco.odb``, or those named by
``POWER_TILE_DB`` and ``POWER_TOP_DB``) and the tile's views, never start a flow stage, and write to
``build/power`` (``POWER_DIR``).

Activity
--------

We simulate each tile's netlist on its own and the top's netlist with the tiles as RTL, rather than the
block as one netlist of about 780,000 cells. The RTL run of the testbench records what each tile sees at
every rising edge of ``clk``: whether its root gate is open, its inputs and its outputs. Each tile's netlist
replays its own record, and its decisions must equal the RTL's in every cycle after reset. The top's netlist
runs the testbench itself and must end in ``BENCH PASS``. Every netlist dumps a VCD over one window of
1,088 cycles, which is two window periods.

========== ======== ================ ============================================================
run        cycles   window (cycles)  what the window holds
========== ======== ================ ============================================================
workload   1,791    688 to 1,775     lane 0's second and third periods, every lane at full rate,
                                     no configuration beat, the testbench's throughput window
idle       1,512    400 to 1,487     every sample valid low, no configuration beat, ``rst_n``
                                     high, scan inputs at 0, ``clk`` running
========== ======== ================ ============================================================

The idle run has no valid pair at all. Its last configuration beat is the NOP in cycle 8, and the tile
clocks stop a few cycles after reset, well before the window opens (cycle 22 in the run of the results
below, 378 cycles ahead of the window). After traffic a tile clock runs on for 16 cycles past its lane's
last valid pair, which covers the 9 cycles in which the last decision leaves, so an idle window that opens
later than that sees the same state. The script reads these figures from the stimulus and the record of
each run (``scripts/power_window.tcl``) and prints them with the result. It stops the idle run before the
netlists when a valid, a configuration beat or reset falls inside the window.

Costing
-------

``scripts/power_extract.tcl`` writes each level's netlist without fill, decap, tap and endcap cells and
extracts its routed wires with the kit's rules, as the final stage does. Each VCD is then costed in an
OpenSTA session of its own (``scripts/power_report.tcl``) at TT (0.7 V, 25 C), where the limit is judged,
and at SS (0.63 V, 100 C) for the record. The session reads the kit's Liberty of all three threshold
flavours, at the top the tile's view of the same corner, the extracted SPEF and the committed ``func``
constraints for the port drivers and loads. A driven net without parasitics fails the session.

OpenSTA gives every pin that a clock reaches the clock's full activity, whatever the simulation says, so a
gated tile clock would toggle at idle. The session therefore replaces ``clk`` by a virtual clock of the same
period once the constraints are read, and every pin of the tree takes its activity from the VCD. The clock
tree is traced from the ``clk`` port through buffers, inverters and clock gates and reported as a group of
its own. The other cells are sequential or combinational, each split by threshold flavour, with leakage
apart. The tiles at the top are costed at their own level.

The power that sign-off reports for the workload comes from its own ``power`` check, with its own activity
and its bar of 95% annotated pins. This check does not repeat it. It holds its own activity to 99% of the
cell pins of every netlist, so that a VCD of another design or scope cannot pass as idle.

Verdict
-------

The check passes when all of the following hold:

* both databases are routed and their parasitics extracted,
* every tile replay equals the RTL and the top's netlist passes the testbench, in both runs,
* the idle window holds no valid, configuration beat or reset, and no tile clock rises in it,
* at least 99% of the cell pins of each netlist are annotated from the simulation,
* at TT the ratio of the block and the ratio of the twelve tiles alone are at most the limit.

The tiles are judged on their own as well, since they carry almost all of the full load, and a tile clock
that keeps running at idle shows there before the top is routed. The top's own ratio is printed but not
judged, because its flops run on the free clock by design. A missing database, view, record, VCD or report
line, a crash and a time-out all fail the check. The limit is read from the specification's sentence, and
a specification without it fails too.

A stuck root gate enable need not break the ratio on its own, because the leaf gates inside a tile still
hold most of its registers. The rule that no tile clock rises in the idle window catches it, since the
specification stops the tile clocks at the root.

Idle cases
----------

``POWER_IDLE_CASE`` names a file in ``tests/cases`` that changes the idle run, one setting a line:

============================ ===========================================================================
line                         effect
============================ ===========================================================================
``run NAME``                 the testbench run that stands for idle (default ``idle``)
``test_mode 1``              ``test_mode`` held at 1, which opens every clock gate
``plusarg NAME[=VALUE]``     a plusarg passed to the RTL record run and to the top's netlist run
``root_enables forced``      every root gate enable forced to 1 from time 0, in the RTL on
                             ``u_clock_enable.g_lane[k].enable`` and in the top's netlist on the ``ENA``
                             pins of the gates under ``u_clock_enable``
============================ ===========================================================================

The testbench's power wrapper forces the root gate enables over a span of cycles with
``+enables_on_from=C +enables_on_to=D``, in the RTL record run only, so a case takes it as two ``plusarg``
lines. The forcing of ``root_enables forced`` is written by the script as a wrapper module around the
testbench and needs no change to it.

Bad cases
---------

``make idle-power-bad`` starts from the check's own runs and makes each case in a folder of its own under
``build/power/bad``. Every case must fail for the reason given. ``POWER_BAD_CASES`` may name some of them
to run those alone.

==================== ======================================================= =========================================
case                 bad input                                               required failure
==================== ======================================================= =========================================
gating_defeated      the idle run with ``test_mode`` at 1                    the tiles' ratio above the limit, and the
                     (``power_gating_defeated.pins``)                        block's once the top is measured
root_enables_forced  every root gate enable forced on                        tile clocks rise in the idle window
                     (``power_root_enables_forced.pins``)
bench_enables_forced the testbench's forced enables over cycles 400 to 1,487 tile clocks rise in the idle window
                     (``power_bench_enables_forced.pins``)
missing_database     a tile database that does not exist                     the database is missing
idle_not_quiet       the idle stimulus with lane 3 valid in cycle 900        a sample valid inside the window
missing_activity     tile 5's idle VCD deleted                               activity tile_5 is missing
foreign_activity     tile 7's idle VCD replaced by a counter's               tile_7 pins annotated below 99%
                     (``power_foreign.vcd``)
replay_mismatch      tile 0's record with every decision set to 5            tile_0 differs from the RTL
missing_section      tile 3's workload result without its annotation report  no vcd line, no end line
unparsed_line        lines the summary cannot read, appended to tile 2's     both lines named as unparsed
                     idle result (``power_unparsed_lines.results``)
==================== ======================================================= =========================================

Results
-------

``make idle-power`` on the release's databases (runs/signoff-09): the tile of runs/tile-route-05 as rebuilt
by the clean ``make signoff`` run of signoff-08 (75,577 cells, database sha256 bd88c970a1fa) and the top's ECO
database of runs/top-clock-05 (25,213 cells, sha256 44619341e1f3), both routed with extracted parasitics,
RTL and vectors of commit 895cc0a. Every cell pin and port of the block was annotated from the simulation in
both runs (2,989,971 of 2,989,971), and no tile clock rose in the idle window (0 of 13,056 tile clock edges;
the last one in cycle 8, 392 cycles before the window opens). The check passes::

    idle-power: PASS limit 15% at TT, tiles 3.034 / 457.385 mW = 0.66%, block 6.060 / 475.116 mW = 1.28%

On signoff-08's top (before the ECO stage's clock window) it read 6.069 against 475.145 mW, also 1.28%.

Split by group, in mW (leakage apart from the three dynamic groups):

====== ========== ======== ========== ========== ============= ======= ======= ===========
corner part       run      clock tree sequential combinational leakage total   idle / full
====== ========== ======== ========== ========== ============= ======= ======= ===========
TT     12 tiles   idle     0.000      0.000      0.000         3.034   3.034   0.66%
TT     12 tiles   workload 55.743     80.309     319.280       2.052   457.385
TT     top's own  idle     2.281      0.705      0.000         0.040   3.026   17.07%
TT     top's own  workload 5.623      3.790      8.283         0.034   17.730
TT     block      idle     2.281      0.705      0.000         3.073   6.060   1.28%
TT     block      workload 61.367     84.100     327.563       2.086   475.116
SS     12 tiles   idle     0.000      0.000      0.000         22.852  22.852  5.84%
SS     12 tiles   workload 45.183     65.874     264.709       15.698  391.464
SS     block      idle     1.858      0.580      0.000         23.218  25.656  6.32%
SS     block      workload 49.780     68.982     271.289       16.008  406.059
====== ========== ======== ========== ========== ============= ======= ======= ===========

By threshold flavour, in mW, each total with its leakage in parentheses:

====== ======== ======== =============== =============== =============
corner part     run      LVT (leakage)   SLVT (leakage)  RVT (leakage)
====== ======== ======== =============== =============== =============
TT     block    idle     3.849 (1.252)   2.039 (1.814)   0.172 (0.007)
TT     block    workload 400.237 (0.894) 63.886 (1.186)  10.993 (0.005)
SS     block    idle     14.307 (12.196) 11.122 (10.925) 0.226 (0.097)
SS     block    workload 332.785 (8.719) 64.549 (7.214)  8.726 (0.074)
====== ======== ======== =============== =============== =============

At idle the tiles cost only leakage, since no tile clock rises in the window and no tile input changes. The
top's own idle power is 17% of its own full load, since its spine, port registers and lane stages stay
clocked; it is 0.64% of the block's full load, and the limit is judged on the block. Idle leakage is about
half as high again as under the workload, because the kit's leakage depends on the state of each cell, and
the idle tiles hold one fixed state. At SS and 100 C leakage grows about sevenfold, and the block's ratio is
6.32%, still within the limit, which is judged at TT. Sign-off's power check on the workload passes, 3 of 3
items, with 100% of 68,598 pins annotated (runs/signoff-09; the top's recorded figure is 436.89 mW at its
own corner).

The earlier estimate, on the tile after its clock tree with placement parasitics (commit c0e056f), read
0.56% for the 12 tiles at TT (2.470 of 438.028 mW).

The bad cases show how much of the margin the leaf gates hold. With ``test_mode`` at 1, which opens every
gate, the tiles' idle power rose to 203.821 mW, 46.53% of full load. With only the root gate enables
forced on, the tile clock tree and the ungated pipeline registers ran on, and the tiles took 22.177 mW,
5.06% of full load, so the ratio stayed within the limit and only the rule on tile clock edges failed.
