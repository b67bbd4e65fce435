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

``make idle-power`` on the release's databases (runs/signoff-10): the tile of runs/tile-route-05 with its
ECO stage's swaps judged on the routed wires at both corners (runs/top-views-01; 75,577 cells, database
sha256 f87d6ac98692) and the top's ECO database of runs/top-views-03 (25,022 cells, sha256 3d9947d5f89d),
both routed with extracted parasitics, RTL and vectors of commit 4189aab. Every cell pin and port of the
block was annotated from the simulation in both runs (2,989,589 of 2,989,589), and no tile clock rose in the
idle window (0 of 13,056 tile clock edges; the last one in cycle 8, 392 cycles before the window opens). The
check passes::

    idle-power: PASS limit 15% at TT, tiles 3.034 / 457.386 mW = 0.66%, block 6.112 / 475.178 mW = 1.29%

On the databases of signoff-09 it read 6.060 against 475.116 mW, 1.28%.

Split by group, in mW (leakage apart from the three dynamic groups):

====== ========= ======== ========== ========== ============= ======= ======= ===========
corner part      run      clock tree sequential combinational leakage total   idle / full
====== ========= ======== ========== ========== ============= ======= ======= ===========
TT     12 tiles  idle     0.000      0.000      0.000         3.034   3.034   0.66%
TT     12 tiles  workload 55.743     80.309     319.280       2.053   457.386
TT     top's own idle     2.331      0.706      0.000         0.040   3.077   17.30%
TT     top's own workload 5.695      3.785      8.279         0.034   17.792
TT     block     idle     2.331      0.706      0.000         3.074   6.112   1.29%
TT     block     workload 61.438     84.094     327.559       2.087   475.178
SS     12 tiles  idle     0.000      0.000      0.000         22.855  22.855  5.84%
SS     12 tiles  workload 45.183     65.874     264.709       15.703  391.469
SS     top's own idle     1.899      0.582      0.000         0.370   2.851   19.45%
SS     top's own workload 4.665      3.104      6.576         0.313   14.658
SS     block     idle     1.899      0.582      0.000         23.224  25.705  6.33%
SS     block     workload 49.848     68.978     271.285       16.015  406.127
====== ========= ======== ========== ========== ============= ======= ======= ===========

By threshold flavour, in mW, each total with its leakage in parentheses:

====== ========= ======== =============== =============== ==============
corner part      run      LVT (leakage)   SLVT (leakage)  RVT (leakage)
====== ========= ======== =============== =============== ==============
TT     12 tiles  idle     1.226 (1.226)   1.805 (1.805)   0.003 (0.003)
TT     12 tiles  workload 390.812 (0.871) 62.478 (1.180)  4.096 (0.003)
TT     top's own idle     2.665 (0.026)   0.221 (0.011)   0.192 (0.004)
TT     top's own workload 9.343 (0.023)   1.498 (0.008)   6.952 (0.003)
TT     block     idle     3.891 (1.252)   2.025 (1.816)   0.195 (0.007)
TT     block     workload 400.155 (0.894) 63.976 (1.188)  11.047 (0.005)
SS     12 tiles  idle     11.938 (11.938) 10.866 (10.866) 0.050 (0.050)
SS     12 tiles  workload 324.904 (8.489) 63.322 (7.177)  3.242 (0.037)
SS     top's own idle     2.396 (0.251)   0.259 (0.072)   0.195 (0.047)
SS     top's own workload 7.809 (0.225)   1.321 (0.049)   5.527 (0.039)
SS     block     idle     14.334 (12.189) 11.126 (10.938) 0.245 (0.097)
SS     block     workload 332.713 (8.714) 64.644 (7.226)  8.770 (0.075)
====== ========= ======== =============== =============== ==============

At idle the tiles cost only leakage, since no tile clock rises in the window and no tile input changes. The
top's own idle power is 17% of its own full load, since its spine, port registers and lane stages stay
clocked; it is 0.65% of the block's full load, and the limit is judged on the block. Idle leakage is about
half as high again as under the workload, because the kit's leakage depends on the state of each cell, and
the idle tiles hold one fixed state. At SS and 100 C leakage grows about sevenfold, and the block's ratio is
6.33%, still within the limit, which is judged at TT. Sign-off's power check on the workload passes, 3 of 3
items, with 100% of 68,213 pins annotated (runs/signoff-10; the top's recorded figure is 436.96 mW at its
own corner).

The earlier estimate, on the tile after its clock tree with placement parasitics (commit c0e056f), read
0.56% for the 12 tiles at TT (2.470 of 438.028 mW).

The bad cases show how much of the margin the leaf gates hold. With ``test_mode`` at 1, which opens every
gate, the tiles' idle power rose to 203.821 mW, 46.53% of full load. With only the root gate enables
forced on, the tile clock tree and the ungated pipeline registers ran on, and the tiles took 22.177 mW,
5.06% of full load, so the ratio stayed within the limit and only the rule on tile clock edges failed.
