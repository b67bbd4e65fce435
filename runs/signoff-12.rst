Sign-off 12: loop 1's checks through a scan shift, and a rebuild at a4ba738
===========================================================================

The interface document (Scan) allows a shift with ``scan_enable`` = ``test_mode`` = 1 and ``clk`` at up to
100 MHz, after which the block is reset in functional mode. The two checks of the tile's metric array (the
distance check and the path-metric check) were held off by flags that were set once and never cleared and
had no ``test_mode`` term. A shift fills the terms, the stage enables and the window state with shifted
data, so once an earlier window had set the flags, the distance check fired on shift edges and again on the
functional edges after the shift, before the reset had reached the tiles. No run shifted, since the scan
inputs were 0 in every run of the testbench.

Fix
---

4c6410a gives the metric array the tile's ``rst_n``. A simulation-only flag records a shift and clears when
the tile's ``rst_n`` is low. While ``test_mode`` is 1, ``rst_n`` is low or that flag is set, both checks are
off and their hold-off flags are cleared, so they start again from the first window start after the reset,
as at power-up. The first version had the hold-off in a simulation-only block of its own, which sign-off's
design check failed (``rtl/tool_switches``: a block that one tool reads and another does not, with no
assertion in it); it now shares the block of the path-metric check, which moved ahead of the pair array.

a4ba738 adds two shifts to the testbench's reset run. An ``rst_n`` field of 2 in the stimulus marks a shift
cycle, which the testbench turns into ``scan_enable`` = ``test_mode`` = 1, random ``scan_in`` and a 10 ns
clock; the model takes no transfer from the first shift cycle to the next reset and gives check 0 up to
a + 2 of that reset. The first shift runs 400 cycles with every functional input 0, starting the cycle after
the last pairs of a period on every lane, followed by a reset of 4 cycles, reads of the banks and the
status word, a commit and 150 pairs a lane; the second runs 150 cycles with random functional inputs while
decisions and a READ response are due, followed by a reset of 2 cycles and pairs on the zero bank. The run
grows from 1,813 to 3,037 cycles; the other runs' vector files are unchanged.

Before and after
----------------

``signoff run signoff/mlse_top.toml --only design,bench`` with the new reset run::

    RTL of 5b486c2   SIGNOFF FAIL, bench 14 of 15
                     fail run/test=reset: [1857000] %Error: mlse_metric_array.sv:178: Assertion failed in
                     mlse_tb.dut.g_tile[0].u_tile.u_metric_array.g_state[0].g_pair[0]: 'assert' failed.
    RTL of 4c6410a   design 14 of 14, bench 15 of 15, latency 75 cycles, 9.882 pairs per cycle

With the error limit raised, the old RTL fired the distance check in all 12 tiles: at shift edges 2 to 5 of
the first shift (58 to 74 instances a tile), through the second and at the first functional edges after it.
The path-metric check did not fire. All twelve bench runs take 5.00 s, against 4.63 s before.

Netlists
--------

Everything added is inside ```ifndef SYNTHESIS``. ``make synth`` at 4c6410a gave both netlists byte for byte
the release's (sha256, first 12), so the change is carried as a new run of the flow on the changed RTL and
not as a patch in eco/: the same netlist gives the same databases, as the tile's rebuild below shows
for the stages it has run::

    level       netlist at 4c6410a   release (runs/signoff-11)
    mlse_tile   442901678c28         442901678c28
    mlse_top    8582faa8ca21         8582faa8ca21

Sign-off's function checks and own checks at a4ba738
----------------------------------------------------

``signoff run signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants -j 4``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 19 s
    PASS  bench        15 of 15 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  mutants      2 of 2 items passed, 275 s
    mutants: 30 of 30 caught, control 20 of 20

CI (``.ci/run`` with ``HOME`` empty and only ``PATH`` kept) in a clean clone of a4ba738, 07:17 to 07:47 UTC,
beside the tile's rebuild::

    pass model_tests (47 s)
    pass vectors_current (35 s)
    pass tile_flow (1429 s)
    pass check_cases (73 s)
    pass top_synth (30 s)
    pass early_tile (131 s)
    pass early_top (51 s)
    pass signoff_function (730 s)
    pass tile_coverage (220 s)
    ci: 9 passed, 0 failed

Its ``signoff_function`` step is the top's ``--only lock,design,bench,coverage,mutants``, which passed with
28 of 30 mutants and 15 of 20 in control logic caught, the survivors those of signoff-10 (11, 14, 90, 91,
99, 100, 103). ``make reset-x`` passed (mlse_top 398 cycles, mlse_tile 277 cycles, 0 unknown control
outputs) and so did ``make workload-figures`` (9.882 pairs per cycle, latency 75 cycles).

Rebuild
-------

``make gds LEVEL=mlse_tile THREADS=8`` in a clean clone of 5b486c2 under /work, with ``build/`` linked to
an empty folder, started at 06:25 UTC. Its netlist is the one that 4c6410a synthesizes, so the stages from
the floorplan on are those of a4ba738. Each stage's database so far is byte for byte the release's::

    stage            seconds here   in signoff-11   sha256 (first 12), the same in both
    synthesis                 153              54   442901678c28 (netlist)
    floorplan                  33              14   d22ed162ebe8
    pins                       29              10   48b4219effd6
    power grid                 90              37   9112a2608122
    global place              796             337   837fb19e483a
    resize                    771             401   6c6f32195987
    detail place              200              87   d27435f3912c
    clock                   2,761             890   061702ee4b2d
    route                   7,743           2,707   5f65c92f7baf

The route ended with 0 violations. The final stage started at 09:57 UTC; at the rate of the route it needs
about 3.5 hours, and it was not seen to end. This machine ran the stages 2 to 3 times slower than the one of
runs/signoff-11. The stages up to the clock stage shared it with the testbench work and CI, but the route
shared it only with about 15 minutes of simulation and still took 2.9 times as long.

Not run
-------

Neither level's whole sign-off run was run at a4ba738: gate-level simulation of the new reset run,
equivalence, timing and the layout checks have not read it. The top was not rebuilt, so the scan flush,
flat timing, the clock report, idle power and cell mix did not run either. ``signoff run --release`` and
the hand-off were not run again.
