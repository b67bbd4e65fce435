Sign-off 11: one make signoff from a clean checkout of the release's commit
===========================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` in a fresh clone of aeea72b under /work, with its
``build/`` linked to an empty folder under /var/cache, started at 14:19 UTC. aeea72b holds the release's
flow: the flow files of 8efbace, and ``flow/eco/reroute.tcl`` with the ECO round's marker step (35a84de),
which the release's tile had not been built with. Every stage of both levels ran from the committed files.

Tile
----

Every stage's database came out byte for byte as the release's (the build of runs/top-views-01 and
runs/top-views-03), checked by sha256 after each stage. The stages' reports give the figures of
runs/signoff-08's table up to the final stage (final: setup -40.0 ps in 220 endpoints, hold -1.0 ps in 1); the
ECO stage, which reads its SPEF into both corners since 43f87d9, ends at setup +6.0 ps and hold +3.7 ps in its
own timing, where signoff-08's gave +6.0 and +3.4::

    stage            seconds   sha256 (first 12), the same in both builds
    synthesis             54   442901678c28 (netlist)
    floorplan             14   d22ed162ebe8
    pins                  10   48b4219effd6
    power grid            37   9112a2608122
    global place         337   837fb19e483a
    resize               401   6c6f32195987
    detail place          87   d27435f3912c
    clock                890   061702ee4b2d
    route              2,707   5f65c92f7baf
    final              4,390   508cbf11fb58
    ECO                   90   f87d6ac98692

The final stage read the new ``reroute.tcl``; its route ended with 0 markers (``figure route_markers 0``),
so the marker step had nothing to do, and the database is the release's. The GDS differs from the release's
only in the dates of its library and structure records: with those zeroed, both hash to 615b7b84e051 (a
probe outside the repository, 194 date records in each). The tile's GDS step took 9,028 s in all.

``make tile-views`` (539 s) wrote the three Liberty views and the LEF with the same sha256 as the release's
views (slow a2217d6c0ea2, typical 11e5b9aaf6fe, fast 15affc96e690, LEF ba9943c7a404)::

    timing model: build/mlse_tile/views/mlse_tile_fast.lib, 424 check arcs derated (largest change +16.6 ps) as tables on 0/40/80/160/320 ps of input transition (largest change from the first point to the second 13.7 ps), 424 compared underated (largest difference 0.000 ps)
    timing model: build/mlse_tile/views/mlse_tile_slow.lib, 424 check arcs derated (largest change +25.1 ps) as tables on 0/40/80/160/320 ps of input transition (largest change from the first point to the second 15.5 ps), 424 compared underated (largest difference 0.000 ps)
    timing model: build/mlse_tile/views/mlse_tile_typical.lib, 424 check arcs derated (largest change +18.9 ps) as tables on 0/40/80/160/320 ps of input transition (largest change from the first point to the second 15.2 ps), 424 compared underated (largest difference 0.000 ps)

``signoff run signoff/mlse_tile.toml -j 6 --record``, 991 s, beside the tile's views and the top's layout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 239 s
    PASS  slack        30 of 30 items passed, 242 s
    PASS  clocks       10 of 10 items passed, 482 s
    PASS  routing      6 of 6 items passed, 826 s
    PASS  gatesim      24 of 24 items passed, 951 s
    PASS  drc          3 of 3 items passed, 982 s
    PASS  mutants      2 of 2 items passed, 984 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=64000 die_area_um2=17646 core_area_um2=17077 cell_area_um2=9010.3 wire_length_um=3.774e+05 power_mw=34.968 period_ns=0.889 setup_slack_ns=0.003293 hold_slack_ns=0.006332 timed_endpoints=21034 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The clone stood under /work, so the lock check compared the limits with the lock (in runs/signoff-08 the
clone stood elsewhere and the check had nothing to compare). The figures it wrote into runs/signoff.csv are
those already there, so the file did not change.

Own checks that read no database or only the tile's::

    PASS reset-x (49 s)            mlse_top 398 cycles, mlse_tile 277 cycles, 0 unknown control outputs
    PASS workload-figures (35 s)   latency 75 cycles (at most 80)
    PASS loop-slack (61 s)         loop 1 +6.0 ps (824 registers), loop 2 +10.5 ps (160 registers)

Top
---

Built on those views, every stage again from synthesis, each database byte for byte the release's (that of
runs/top-views-03)::

    stage            seconds   sha256 (first 12), the same in both builds
    synthesis              9   8582faa8ca21 (netlist)
    floorplan             13   32760ffc2601
    pins                  11   c87be3b0b62a
    power grid           217   a6c78b73d891
    global place          72   eea02e85006d
    resize                46   390bfe5876bf
    detail place         263   24b55e3eb5f4
    clock                527   61c23251bc22
    route                 31   87672d7b30fd
    final              2,516   0cf53af7058f
    ECO                2,903   3d9947d5f89d

The stages' reports are top-views-03's (the ECO stage's figures file is the same file): final stage setup
-26.2 ps and hold -39.8 ps with 0 router markers; ECO stage setup +5.4 ps, hold +1.7 ps, one route round
with 0 markers. The GDS again differs only in its dates (with them zeroed, both hash to f9a7354846a8, 219
date records). The top's GDS step took 6,626 s in all.

Both databases are those the hand-off of runs/signoff-10 names in its manifest as its sources (tile
f87d6ac98692, top 3d9947d5f89d), so that hand-off and the release runs of signoff-10 (tile-rel-03,
top-rel-03) stand for this build's databases. Neither was run again here.

Top sign-off and the checks on both levels
------------------------------------------

``signoff run signoff/mlse_top.toml -j 6 --record`` started at 18:49 UTC, once the top had its GDS, beside
the checks that read both levels, one at a time. Scan flush passed::

    scan-flush: PASS mlse_tile 1 chain of 5236 in 49 s, mlse_top 14 chains of 1219/1231/5271 in 16 s, 69 s

Flat timing, the clock report and cell mix followed, each with the figures of runs/signoff-10::

    PASS flat-timing (1,980 s)    func SS setup +5.4 ps, func FF hold +1.7 ps, shift SS setup +4,536.4 ps,
                                  shift FF hold +1.7 ps, 0 failing endpoints in each session
    PASS clock-report (853 s)     window: boundary registers from -31.0 to +27.9 ps of their mean 713.1 ps
                                  at SS, -31.8 to +24.9 ps of 457.6 ps at FF, limit 44.5 ps; root gates'
                                  enable setup +198.2 ps, hold +500.1 ps at SS and +280.1 ps at FF
    FAIL cell-mix (5 s)           tile utilization 53.13% of the core, above 52%; SLVT tile 11.30%,
                                  top 1.02% (limit 28%)

Flat timing's worst paths::

    flat-timing: func_SS: top_to_tile 17.1 failing 0 from u_bank_broadcast.row_data[154]_reg/QN to g_tile[11].u_tile/u_bank_copy.g_beat[3].beat_data[26]_reg/D
    flat-timing: func_SS: tile_to_top 144.9 failing 0 from g_tile[0].u_tile/u_output.decision_valid_reg/QN to g_tile[0].u_decision_port.pin_valid_reg/D
    flat-timing: func_SS: worst_path 5.4 from top u_energy_unit.vector_b[2]_reg/QN to top u_energy_unit.partial_im_low[15]_reg/D
    flat-timing: func_FF: worst_path 1.7 from top u_config_decoder.write_data[60]_reg/QN to top u_config_decoder.header_opcode[5]_reg/SI

Idle power followed::

    PASS idle-power (833 s)       idle-power: PASS limit 15% at TT, tiles 3.034 / 457.386 mW = 0.66%, block 6.112 / 475.178 mW = 1.29%

The top's sign-off run ended at 20:03 UTC, after 4,486 s, the DRC most of it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 78 s
    PASS  slack        36 of 36 items passed, 78 s
    PASS  clocks       10 of 10 items passed, 323 s
    PASS  gatesim      24 of 24 items passed, 498 s
    PASS  lvs          7 of 7 items passed, 706 s
    PASS  routing      6 of 6 items passed, 750 s
    PASS  ir           2 of 2 items passed, 844 s
    PASS  mutants      2 of 2 items passed, 1565 s
    PASS  drc          3 of 3 items passed, 4482 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=75 bench_pairs_per_cycle=9.882 synth_cells=10615 die_area_um2=2.8102e+05 core_area_um2=2.7855e+05 cell_area_um2=3522.9 wire_length_um=4.518e+05 power_mw=436.96 period_ns=0.889 setup_slack_ns=0.005419 hold_slack_ns=0.001732 timed_endpoints=14370 exceptions=10 excepted_endpoints=32 max_delays_ns=10.835
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of signoff-10's recorded run, and runs/signoff.csv did not change. The run's
summary (``build/signoff_all/summary.txt``)::

    PASS reset-x (49 s)
    PASS workload-figures (35 s)
    PASS tile_gds (9028 s)
    PASS tile_views (539 s)
    PASS signoff_mlse_tile (991 s)
    PASS loop-slack (61 s)
    PASS top_gds (6626 s)
    PASS scan-flush (69 s)
    PASS flat-timing (1980 s)
    PASS clock-report (853 s)
    FAIL cell-mix (5 s), see build/signoff_all/cell-mix.log
    PASS idle-power (833 s)
    PASS signoff_mlse_top (4486 s)
    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff_all: 1 failed

So one ``make signoff`` from a clean checkout of the release's commit, with ``--record``, gave SIGNOFF PASS
on both levels, and every project check passed but cell mix, which stands in signoff/pending. The whole
run took 5 h 45 min (14:19 to 20:03 UTC); ``make`` exits 1 on the failed check. ``signoff run
--release`` was not run again on these databases: they are those of signoff-10's release runs
(tile-rel-03, top-rel-03), byte for byte.

A probe of the cell mix
-----------------------

While the tile was routed, one more idea for the tile's utilization (53.13% against 52%, about 194 um^2 of
cells too many) was judged at synthesis and not built. The tile's synthesis flattens the design and maps
it for delay with ABC's classic mapper. Two syntheses outside the repository kept the hierarchy and mapped
each module alone, once with the flow's delay script and once with Yosys's default area mapping; a third
session timed the release tile's registers by module at SS on the SPEF that its views session wrote::

    module            cells' area, delay map   area map   change   worst setup slack into its registers
    u_metric_array           2,294.4 um^2       2,162.9    -131.4            +6.0 ps
    u_projection             1,345.3            1,287.4     -57.9            +9.2
    u_terms                  1,170.8            1,166.3      -4.5           +15.3
    u_bank_copy                751.5              757.9      +6.3            -8.7
    u_survivor                 639.0              573.8     -65.2          +125.3
    4 x u_acs                  319.4 each         323.6      +4.2 each      +10.5 at worst
    whole tile               7,573.4            7,340.4    -233.0

Area mapping everywhere saves 233 um^2 before placement, about what the utilization needs, but the two modules
that give most of it, the metric array (loop 1) and the projection, have +6.0 and +9.2 ps of slack routed.
Only the survivor unit has room, and it gives 65 um^2 of the 194. The idea was dropped. The probe's session
read the bank copy's input paths at -8.7 ps, where sign-off reads the tile at +3.3 ps at worst; it used the
views session's SPEF and not sign-off's extraction, and the difference was not looked into.

CI
--

``.ci/run`` in another clean clone of aeea72b under /work, with ``HOME`` set to an empty folder and only
``PATH`` kept, 613 s (14:20 to 14:30 UTC), beside the tile's synthesis and placement::

    pass model_tests (15 s)
    pass vectors_current (8 s)
    pass tile_flow (477 s)
    pass check_cases (25 s)
    pass top_synth (10 s)
    pass early_tile (52 s)
    pass early_top (27 s)
    pass signoff_function (380 s)
    pass tile_coverage (54 s)
    ci: 9 passed, 0 failed
