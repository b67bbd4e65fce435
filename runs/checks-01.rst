Own checks on the final databases
=================================

The project's own checks (doc/checks.rst) run on the final databases of runs tile-route-01 and
top-route-01, each with its make target and ``THREADS=4``. Every figure below comes from those runs; a
check that failed says so.

=================== ========= ==========================================================================
target              result    figures
=================== ========= ==========================================================================
``scan-flush``      PASS      tile: 1 chain of 5,191 flops, inverting, 40 s; top: 12 tile chains of 5,191
                              and the spine's chains of 1,005 and 1,006 flops, every bit known and right
                              after the traced number of shifts, 12 s
``reset-x``         PASS      mlse_top 398 cycles and mlse_tile 277 cycles without an unknown control
                              output after reset (RTL, Icarus, four-state)
``workload-figures`` FAIL     latency 73 cycles (at most 80), throughput 9.882 pairs per cycle against
                              13.16 (the 12-tile shortfall in signoff/pending)
``cell-mix``        PASS      SLVT share: tile 9.54% (6,058 of 63,486 logic cells), top 5.89% (1,097 of
                              18,625); tile utilization 49.81% at the 130.68 um core, 85,165 fill and
                              decap cells left out
``loop-slack``      FAIL      loop 1 -165.8 ps (768 of 824 registers failing), loop 2 -61.1 ps (44 of
                              160), on the routed tile with its extraction read back
``idle-power``      PASS      12 tiles 2.623 mW idle against 432.034 mW on the workload (0.61%); block
                              5.210 against 446.075 mW (1.17%); the top's own cells 2.587 against
                              14.041 mW (18.4%, reported, not judged); TT, every pin annotated
``clock-report``    FAIL      see below
``flat-timing``     FAIL      func: setup -370.3 ps at SS (17,556 endpoints, TNS -1,270,921 ps, most of them
                              the 12 tiles' own loops), top to tile -350.4 ps, tile to top +89.8 ps; hold
                              -37.9 ps at FF (47 endpoints), top to tile +21.8, tile to top +27.1 ps; shift:
                              setup +2,890.3 ps at SS, hold -32.2 ps at FF (86 endpoints, scan paths in the
                              spine); 780,457 cells linked flat with each tile's SPEF, 35 min
=================== ========= ==========================================================================

Clock report
------------

At SS the spine's 2,012 registers arrive from 678.0 to 814.4 ps (mean 723.0, skew 136.4 ps), and at FF
from 411.2 to 564.6 ps (mean 447.3, skew 153.3 ps). The boundary registers on both sides of the
top-to-tile paths lie from -77.8 to +79.4 ps of their common mean of 731.9 ps at SS, and from -51.0 to
+87.2 ps of 473.8 ps at FF, against the 44.5 ps window, so the check fails. Every root gate misses its
gating setup at SS, by 236.5 (lane 3) to 266.8 ps (lane 8), and meets hold by 713 ps at SS and 460 ps at
FF. The tile alone: registers from 260.8 to 317.6 ps at SS (skew 56.9 ps) and from 154.0 to 203.7 ps at
FF (skew 49.7 ps).

The first run of the check failed its SS session of the top while reading the constraints, because
``constraints/mlse_top/func.sdc`` was being rewritten at that moment (the max delay on ``rst_n``, 435b2dc).
The figures above are from a second run of the whole check.

Bad inputs
----------

Each bad case ran on the final databases (``make NAME-bad``) and failed as it must:

========================== ==================================================================================
target                     failure lines
========================== ==================================================================================
``scan-flush-bad``         the cut chain: chain broken and unknown bits at ``scan_out``; the flop taken off:
                           ``FAIL the simulated chains hold 5190 shifts, the netlist 5191 scan flops``
``reset-x-bad``            ``mlse_top 398 cycles, 249 unknown control outputs, mlse_tile 277 cycles, 200
                           unknown control outputs``
``workload-figures-bad``   ``FAIL latency_cycles 81 (goal bench_max_latency_cycles, at most 80)`` and a log
                           without the latency figure
``cell-mix-bad``           ``SLVT share 71.43% of 7 logic cells, limit 28%``, the core not the frozen
                           outline, ``utilization 55.00% of the core, above 52%``
``loop-slack-bad``         ``loop1: setup slack -738.8 ps`` and ``loop2: setup slack -634.1 ps`` with 600 ps of
                           uncertainty
========================== ==================================================================================

The bad cases of ``flat-timing``, ``clock-report`` and ``idle-power`` were run while the checks were
written, on earlier databases and on a two-tile stub top (doc/checks.rst lists them), and not again on
the final databases.
