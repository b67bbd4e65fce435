Sign-off 13: the tile's whole sign-off run and the top's rebuild at the current RTL
====================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` in a clean clone of dddc463 under /work, started
at 10:35 UTC, with ``build/`` linked to the folder of runs/signoff-12's tile rebuild, which held the tile's
stages up to the route. dddc463 has the RTL and testbench of a4ba738 (loop 1's checks through a scan shift,
runs/signoff-12) and changes only records after it. The tile's synthesis ran again on the changed RTL and
gave the same netlist (442901678c28), so the stages' content stamps were unchanged up to the route and the
flow went on from the final stage. The machine was of the kind of signoff-12's (15 cores at 2.0 GHz, 47 GB).

Tile
----

The final and ECO stages gave the release's databases byte for byte (sha256, first 12), with the figures of
runs/signoff-11 (final: setup -40.0 ps in 220 endpoints, hold -1.0 ps in 1, 0 route markers; ECO: setup +6.0
ps and hold +3.7 ps in its own timing, 991 setup and 21 hold swaps)::

    stage            seconds here   in signoff-11   sha256 (first 12), the same in both
    final                  10,274           4,390   508cbf11fb58
    ECO                       158              90   f87d6ac98692

With the stages up to the route in signoff-12 (same hashes), every stage of the tile from the netlist of the
current RTL is the release's. ``make tile-views`` took 884 s (539 s in signoff-11) and wrote the release's
views: LEF ba9943c7a404, Liberty slow a2217d6c0ea2, typical 11e5b9aaf6fe, fast 15affc96e690. The GDS was
not compared with the release's.

``signoff run signoff/mlse_tile.toml -j 6 --record``, 1,994 s, beside the tile's views and the top's
layout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    6 of 6 items passed, 88 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 343 s
    PASS  electrical   13 of 13 items passed, 383 s
    PASS  parasitics   3 of 3 items passed, 385 s
    PASS  slack        30 of 30 items passed, 387 s
    PASS  corners      11 of 11 items passed, 388 s
    PASS  grid         7 of 7 items passed, 394 s
    PASS  exceptions   3 of 3 items passed, 805 s
    PASS  constrained  19 of 19 items passed, 805 s
    PASS  clocks       10 of 10 items passed, 805 s
    PASS  sdc          20 of 20 items passed, 805 s
    PASS  crossings    2 of 2 items passed, 829 s
    PASS  bench        15 of 15 items passed, 1060 s
    PASS  coverage     3 of 3 items passed, 1332 s
    PASS  equiv        5 of 5 items passed, 1419 s
    PASS  power        3 of 3 items passed, 1614 s
    PASS  routing      6 of 6 items passed, 1830 s
    PASS  ir           2 of 2 items passed, 1911 s
    PASS  rtl          5 of 5 items passed, 1924 s
    PASS  gatesim      24 of 24 items passed, 1936 s
    PASS  drc          3 of 3 items passed, 1942 s
    PASS  mutants      2 of 2 items passed, 1982 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=64000 die_area_um2=17646 core_area_um2=17077 cell_area_um2=9010.3 wire_length_um=3.774e+05 power_mw=34.968 period_ns=0.889 setup_slack_ns=0.003293 hold_slack_ns=0.006332 timed_endpoints=21034 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The figures are those already in runs/signoff.csv, so the file did not change. Gate-level simulation ran
the new reset run, with its two shifts, on the synthesized and the final netlist from three random starts
and from all ones (items ``synth/test=reset`` and ``final/test=reset``: "passes from seed1, seed2, seed3,
ones"); mutants 30 of 30 and 20 of 20 in control logic. Own checks that read no database or only the
tile's::

    PASS reset-x (148 s)            mlse_top 398 cycles, mlse_tile 277 cycles, 0 unknown control outputs
    PASS workload-figures (76 s)    latency 75 cycles (at most 80)
    PASS loop-slack (121 s)         loop 1 +6.0 ps (824 registers), loop 2 +10.5 ps (160 registers)

Before the final stage ended, two scratch runs outside the repository looked at the routed database: the
final stage's two netlist clean-ups (``remove_orphan_port_nets`` and ``rename_clashing_instances``) applied
to a copy of 9_route, then ``signoff run --only gatesim`` with a configuration that named that copy (24 of 24
passed, 583 s). Without the clean-ups the final netlist did not build (a cell and a net both named
``scan_enable_root``: gatesim 12 of 13 items, SIGNOFF FAIL), and the scan flush of the tile failed on
``scan_out`` ("a chain net scan_out22716 has 2 drivers"); on the clean copy it passed, 5,236 flops, not
inverting. These runs decided nothing that the sign-off run above does not show.

Scan chain of the tile
----------------------

``python3 scripts/scan_flush.py --levels tile`` on the tile's ECO database (f87d6ac98692), 125 s::

    mlse_tile: /var/cache/rc2-build/mlse_tile/11_eco.odb
      75577 instances, 7443 simulated in the shift cone, 5236 scan flops, 0 tiles, other sequential cells: 0
      chain  0      scan_in -> scan_out      traced  5236 direct    measured  5236 first known  5236 unknown 0 wrong 0 lockups 0
    scan-flush: PASS mlse_tile 1 chain of 5236 in 114 s, 125 s

So the tile's chain does not invert: a pattern shifted in at ``scan_in`` leaves ``scan_out`` as it went in,
5,236 shifts later.

Top
---

The top's stages ran from its synthesis on the rebuilt tile's views, beside the tile's sign-off run. Each
database so far is byte for byte the release's (that of runs/top-views-03 and runs/signoff-11)::

    stage            seconds here   in signoff-11   sha256 (first 12), the same in both
    synthesis                  22               9   8582faa8ca21 (netlist)
    floorplan                  34              13   32760ffc2601
    pins                       37              11   c87be3b0b62a
    power grid                450             217   a6c78b73d891
    global place              161              72   eea02e85006d
    resize                     93              46   390bfe5876bf
    detail place              473             263   24b55e3eb5f4
    clock                   1,004             527   61c23251bc22
    route                      67              31   87672d7b30fd
    final                   6,055           2,516   0cf53af7058f

The ECO stage started at 16:18 UTC and had not ended when this record was written.

Scan chains of the top
----------------------

``make scan-flush`` with ``SCAN_FLUSH_TILE_DB`` on the tile's ECO database and ``SCAN_FLUSH_TOP_DB`` on the
top's final-stage database (0cf53af7058f, the release's), since the top's ECO stage was still running::

    python3 scripts/scan_flush.py --out build/simchecks/scan_flush --tile-db /var/cache/rc2-build/mlse_tile/11_eco.odb --top-db /var/cache/rc2-build/mlse_top/10_final.odb
    mlse_tile: /var/cache/rc2-build/mlse_tile/11_eco.odb
      75577 instances, 7443 simulated in the shift cone, 5236 scan flops, 0 tiles, other sequential cells: 0
      chain  0      scan_in -> scan_out      traced  5236 direct    measured  5236 first known  5236 unknown 0 wrong 0 lockups 0
      netlist 4.6 s, trace 6.6 s, models 0.0 s, cone 0.3 s, compile 2.0 s, simulation 91.4 s
    mlse_top: /var/cache/rc2-build/mlse_top/10_final.odb
      24975 instances, 8354 simulated in the shift cone, 2870 scan flops, 12 tiles, other sequential cells: 1 u_reset_control.u_reset_sync.meta_n_reg
      chain  0   scan_in[0] -> scan_out[0]   traced  5271 inverting measured  5271 first known  5271 unknown 0 wrong 0 lockups 0 through a tile
      chain  1   scan_in[1] -> scan_out[1]   traced  5271 inverting measured  5271 first known  5271 unknown 0 wrong 0 lockups 0 through a tile
      chain  2   scan_in[2] -> scan_out[2]   traced  5271 inverting measured  5271 first known  5271 unknown 0 wrong 0 lockups 0 through a tile
      chain  3   scan_in[3] -> scan_out[3]   traced  5271 inverting measured  5271 first known  5271 unknown 0 wrong 0 lockups 0 through a tile
      chain  4   scan_in[4] -> scan_out[4]   traced  5271 inverting measured  5271 first known  5271 unknown 0 wrong 0 lockups 0 through a tile
      chain  5   scan_in[5] -> scan_out[5]   traced  5271 inverting measured  5271 first known  5271 unknown 0 wrong 0 lockups 0 through a tile
      chain  6   scan_in[6] -> scan_out[6]   traced  5271 inverting measured  5271 first known  5271 unknown 0 wrong 0 lockups 0 through a tile
      chain  7   scan_in[7] -> scan_out[7]   traced  5271 inverting measured  5271 first known  5271 unknown 0 wrong 0 lockups 0 through a tile
      chain  8   scan_in[8] -> scan_out[8]   traced  5271 inverting measured  5271 first known  5271 unknown 0 wrong 0 lockups 0 through a tile
      chain  9   scan_in[9] -> scan_out[9]   traced  5271 inverting measured  5271 first known  5271 unknown 0 wrong 0 lockups 0 through a tile
      chain 10  scan_in[10] -> scan_out[10]  traced  5271 inverting measured  5271 first known  5271 unknown 0 wrong 0 lockups 0 through a tile
      chain 11  scan_in[11] -> scan_out[11]  traced  5271 inverting measured  5271 first known  5271 unknown 0 wrong 0 lockups 0 through a tile
      chain 12  scan_in[12] -> scan_out[12]  traced  1219 inverting measured  1219 first known  1219 unknown 0 wrong 0 lockups 0
      chain 13  scan_in[13] -> scan_out[13]  traced  1231 inverting measured  1231 first known  1231 unknown 0 wrong 0 lockups 1
      netlist 5.8 s, trace 2.0 s, models 0.0 s, cone 0.1 s, compile 1.2 s, simulation 52.5 s
    scan-flush: PASS mlse_tile 1 chain of 5236 in 105 s, mlse_top 14 chains of 1219/1231/5271 in 62 s, 174 s

The tile's 5,236 flops do not invert and each tile chain does, so the lane stage's 35 flops invert. Chain
12 is the west of the spine and chain 13 the decision strip and the east of the spine with the enable
registers and their lockup latch (``lockups 1``), as the global placement stage's log also says ("enable
registers and lockup latch in the second spine chain after element 271", "1219 flops from scan_in[12] to
scan_out[12]"). The lengths are those of signoff-11's flush of the release's ECO databases. The top's ECO
database was not traced at the current RTL.

Earlier, while the top's final stage ran, the flush of the routed database 9_route failed on chains 12 and
13 ("a chain net scan_out[12]621 has 2 drivers (_16400_, output625)", and the same for chain 13): the RTL's
tie-low of ``scan_out[12]`` and ``scan_out[13]`` (a tie cell and a buffer) is still in the routed database,
and the final stage removes it (``remove_orphan_port_nets``). The other twelve chains passed there. With
the final stage's two clean-ups applied to a copy of 9_route outside the repository, the flush passed with
the same lengths and polarities as above. Those two runs decided nothing that the run above does not show.

Not run
-------

At the current RTL the top has not reached its ECO database, so its whole sign-off run, flat timing, the
clock report, idle power, cell mix and the scan flush of the ECO databases have not run. ``signoff run
--release`` and the hand-off were not run again on either level.
