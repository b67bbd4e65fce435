Sign-off 14: the top's ECO stage and the release runs of both levels at the current RTL
========================================================================================

In the clone of dddc463 under /work of runs/signoff-13, with ``build/`` linked to the same folder under
/var/cache, which still held both levels' stages from that run: the tile to its ECO database, GDS, views and
recorded sign-off run, and the top to its final stage. dddc463 has the RTL and testbench of a4ba738 (loop
1's checks through a scan shift, runs/signoff-12). The machine was of the kind of signoff-12 and signoff-13
(15 cores at 2.0 GHz, 47 GB). Each step below was started by hand, from 16:49 UTC, not by ``make signoff``,
which would have run the tile's sign-off run once more (``scripts/signoff_all.sh`` runs it on every call).

The tile's release run
----------------------

``signoff run signoff/mlse_tile.toml --release -j 4 --out build/signoff/tile-rel-04`` (tile-rel-04), 2,524
s, beside the top's ECO stage, on the tile's databases of signoff-13 (ECO f87d6ac98692, the release's); its
last lines::

    PASS  ir           2 of 2 items passed, 2294 s
    PASS  drc          3 of 3 items passed, 2423 s
    PASS  gatesim      24 of 24 items passed, 2454 s
    PASS  mutants      2 of 2 items passed, 2513 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=64000 die_area_um2=17646 core_area_um2=17077 cell_area_um2=9010.3 wire_length_um=3.774e+05 power_mw=34.968 period_ns=0.889 setup_slack_ns=0.003293 hold_slack_ns=0.006332 timed_endpoints=21034 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every recorded figure of runs/signoff.csv matched (16 of 16), as in tile-rel-03 of runs/signoff-10.

The top's ECO stage
-------------------

``make gds LEVEL=mlse_top THREADS=8`` ran the top's ECO stage from its final-stage database of signoff-13
(0cf53af7058f) in 6,974 s (2,903 s in signoff-11), and the GDS in 34 s. The ECO database is byte for byte
the release's, 3d9947d5f89d, so every stage of both levels from the current RTL's netlists is the release's.
The stage's own figures: setup +5.4 ps at SS with TNS 0, hold +1.7 ps at FF, 0 failing endpoints, 35 hold
buffers, one route round with 0 markers and no access retry, port registers within 29.2 ps of their mean,
SLVT share 1.02%, 25,010 top cells; signoff-11 gives the same setup, hold and route round.

Scan chains of both ECO databases
---------------------------------

``make scan-flush THREADS=8`` with its defaults, both levels' ``11_eco.odb``, 153 s, beside the top's
release run::

    python3 scripts/scan_flush.py --out build/simchecks/scan_flush --tile-db build/mlse_tile/11_eco.odb --top-db build/mlse_top/11_eco.odb
    mlse_tile: build/mlse_tile/11_eco.odb
      75577 instances, 7443 simulated in the shift cone, 5236 scan flops, 0 tiles, other sequential cells: 0
      chain  0      scan_in -> scan_out      traced  5236 direct    measured  5236 first known  5236 unknown 0 wrong 0 lockups 0
      netlist 5.6 s, trace 5.7 s, models 0.0 s, cone 0.3 s, compile 2.2 s, simulation 82.4 s
    mlse_top: build/mlse_top/11_eco.odb
      25022 instances, 8377 simulated in the shift cone, 2870 scan flops, 12 tiles, other sequential cells: 1 u_reset_control.u_reset_sync.meta_n_reg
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
      netlist 7.1 s, trace 1.9 s, models 0.0 s, cone 0.1 s, compile 1.2 s, simulation 37.8 s
    scan-flush: PASS mlse_tile 1 chain of 5236 in 97 s, mlse_top 14 chains of 1219/1231/5271 in 48 s, 152 s

Against signoff-13's flush of the top's final-stage database, every chain has the same length and polarity
(all 14 inverting, the tile's own chain not inverting, chain 13 with the lockup latch); the top's netlist
has 25,022 instances against 24,975 there, 47 more, the number of cells that the ECO stage reports as new.

The top's release run
---------------------

``signoff run signoff/mlse_top.toml --release -j 10 --out build/signoff/mlse_top`` (top-rel-04), started at
18:46 UTC once the top had its GDS, 7,340 s, beside the checks below. Its check ``levels`` read the tile's
release run above ("build/signoff/tile-rel-04/report.json says PASS")::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  parasitics   3 of 3 items passed, 114 s
    PASS  electrical   13 of 13 items passed, 120 s
    PASS  slack        36 of 36 items passed, 121 s
    PASS  corners      11 of 11 items passed, 185 s
    PASS  placement    4 of 4 items passed, 196 s
    PASS  bench        15 of 15 items passed, 210 s
    PASS  crossings    4 of 4 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 390 s
    PASS  grid         7 of 7 items passed, 546 s
    PASS  gatesim      24 of 24 items passed, 574 s
    PASS  clocks       10 of 10 items passed, 838 s
    PASS  constrained  19 of 19 items passed, 839 s
    PASS  rtl          6 of 6 items passed, 884 s
    PASS  exceptions   3 of 3 items passed, 887 s
    PASS  sdc          20 of 20 items passed, 935 s
    PASS  power        3 of 3 items passed, 936 s
    PASS  macros       7 of 7 items passed, 939 s
    PASS  coverage     3 of 3 items passed, 941 s
    PASS  mutants      2 of 2 items passed, 1247 s
    PASS  routing      6 of 6 items passed, 1389 s
    PASS  lvs          7 of 7 items passed, 1779 s
    PASS  ir           2 of 2 items passed, 1820 s
    PASS  drc          3 of 3 items passed, 7329 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=10615 die_area_um2=2.8102e+05 core_area_um2=2.7855e+05 cell_area_um2=3522.9 wire_length_um=4.518e+05 power_mw=436.96 period_ns=0.889 setup_slack_ns=0.005419 hold_slack_ns=0.001732 timed_endpoints=14370 exceptions=10 excepted_endpoints=32 max_delays_ns=10.835
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This is the top's whole sign-off run at the current RTL, with the release bars. Its figures line is
top-rel-03's to the digit, and every recorded figure of runs/signoff.csv matched (17 of 17). Gate-level
simulation passed all 12 tests on the top's synthesized and final netlists from three random starts and from
all ones (24 of 24), the reset run among them, which since a4ba738 shifts twice behind traffic
(runs/signoff-12). The design, bench, coverage and mutant checks ran on the RTL of a4ba738: mutants 28 of 30
and 15 of 20 in control logic, as in signoff-10. The clocks check: port registers within 29.2 ps of their mean
at SS, 27.0 ps at TT and FF; the ir check: VDD 1.26% (at g_tile[9]), VSS 1.54% (at g_tile[8]). DRC took 7,329
s at ``-j 10`` (3,454 s in top-rel-03 at ``-j 10`` and 4,482 s in signoff-11 at ``-j 6``). The run was not
recorded: ``--release`` refuses ``--record``, and signoff-11's recorded run, on the same databases, wrote the
figures that this run matched.

Checks on both levels
---------------------

By their make targets with their defaults (both levels' ``11_eco.odb``), one at a time, beside the top's
release run::

    PASS scan-flush (153 s)      as above
    PASS flat-timing (5,237 s)   func SS setup +5.4 ps, func FF hold +1.7 ps, shift SS setup +4,536.4 ps,
                                 shift FF hold +1.7 ps, 0 failing endpoints in each session
    PASS clock-report (2,378 s)  window: boundary registers from -31.0 to +27.9 ps of their mean 713.1 ps
                                 at SS, -31.8 to +24.9 ps of 457.6 ps at FF, limit 44.5 ps; root gates'
                                 enable setup +198.2 ps, hold +500.1 ps at SS and +280.1 ps at FF
    FAIL cell-mix (13 s)         tile utilization 53.13% of the core, above 52%; SLVT tile 11.30%,
                                 top 1.02% (limit 28%)
    PASS idle-power (1,862 s)    idle-power: PASS limit 15% at TT, tiles 3.034 / 457.386 mW = 0.66%, block
                                 6.112 / 475.178 mW = 1.29%

Flat timing's worst paths, the four of mode func as in signoff-11's record::

    flat-timing: func_SS: top_to_tile 17.1 failing 0 from u_bank_broadcast.row_data[154]_reg/QN to g_tile[11].u_tile/u_bank_copy.g_beat[3].beat_data[26]_reg/D
    flat-timing: func_SS: tile_to_top 144.9 failing 0 from g_tile[0].u_tile/u_output.decision_valid_reg/QN to g_tile[0].u_decision_port.pin_valid_reg/D
    flat-timing: func_SS: worst_path 5.4 from top u_energy_unit.vector_b[2]_reg/QN to top u_energy_unit.partial_im_low[15]_reg/D
    flat-timing: func_FF: worst_path 1.7 from top u_config_decoder.write_data[60]_reg/QN to top u_config_decoder.header_opcode[5]_reg/SI
    flat-timing: shift_SS: worst_path 4536.4 from top test_mode to g_tile[11].u_tile g_tile[11].u_tile/u_bank_copy.u_cross_gate.u_icg/SE
    flat-timing: shift_FF: worst_path 1.7 from top u_config_decoder.write_data[60]_reg/QN to top u_config_decoder.header_opcode[5]_reg/SI

Cell mix fails as in signoff-10 and signoff-11, on the tile's utilization alone, the row of signoff/pending.

Hand-off
--------

In the clone's clean tree at dddc463, ``make handoff HANDOFF_RUN=signoff-14 HANDOFF_THREADS=2`` (3,937 s,
beside the top's release run and flat timing)::

    handoff: commit dddc46345543f2ccc25be13229f94b7096b29af7, tree clean, run signoff-14
    handoff: 23 files in build/handoff/manifest.txt

Its manifest names the sources tile f87d6ac98692 and top 3d9947d5f89d, the release's, and gives the timing
tile func setup +3.4 ps at SS and hold +6.4 ps at FF, top func setup +5.4 ps and hold +1.7 ps. The tile's
LEF and three Liberty views in it have the sha256 of the views that the top was built on.

``make handoff-check HANDOFF_THREADS=2`` (3,880 s) then failed on one step, the manifest, since the clone
at dddc463 did not hold this record, which the check reads for the run that the manifest names::

    FAIL manifest: run signoff-14 has no record runs/signoff-14.rst

Every other step passed, with signoff-10's figures::

    handoff-check: gds mlse_top: 12 instances of mlse_tile
    handoff-check: timing mlse_tile func slow: setup_wns_ps 3.4
    handoff-check: timing mlse_tile func fast: hold_wns_ps 6.4
    handoff-check: timing mlse_top func slow: setup_wns_ps 5.4
    handoff-check: agreement: top_to_tile setup at SS: flat 17.1 ps, tile Liberty 13.9 ps (flat's path 13.9 ps), difference -3.2 ps
    handoff-check: agreement: tile_to_top setup at SS: flat 144.9 ps, tile Liberty 144.8 ps (flat's path 144.8 ps), difference -0.1 ps
    handoff-check: agreement: top_to_tile hold at FF: flat 46.0 ps, tile Liberty 35.8 ps (flat's path 50.1 ps), difference -10.2 ps
    handoff-check: agreement: tile_to_top hold at FF: flat 42.8 ps, tile Liberty 50.0 ps (flat's path 50.0 ps), difference +7.2 ps
    handoff-check: FAIL, 1 sessions failed (manifest lef top_flow gds liberty timing agreement)

The manifest step then ran alone from the main checkout, with this record in its working tree and ``build/``
linked to the same folder, ``HANDOFF_STEPS=manifest HANDOFF_CHECK_OUT=build/handoff_work/check_manifest make
handoff-check HANDOFF_THREADS=2``::

    handoff-check: manifest: commit dddc46345543f2ccc25be13229f94b7096b29af7 tree clean run signoff-14 levels mlse_tile mlse_top
    handoff-check: manifest: 23 files listed
    handoff-check: PASS (manifest)

So every step of the check has passed on this hand-off, the manifest in a second run. The whole check was not
run again in one piece.

Not run
-------

``make signoff`` did not run as one command here; its steps ran by hand as above, and the tile's recorded
sign-off run and loop slack are those of signoff-13 on the same databases, and the four-state reset run and
the workload figures, which read no database, those of signoff-13 at the same RTL. The top's sign-off run with
``--record`` was not run at the current RTL: its release run compared every recorded figure instead. The GDS
of both levels was not compared with the release's.

CI
--

``env -i PATH=$PATH HOME=<an empty folder> bash .ci/run`` in a clean clone of ca8584c, the commit that first
held this record, 1,380 s::

    pass signoff_function (598 s)
    pass tile_coverage (149 s)
    ci: 9 passed, 0 failed
