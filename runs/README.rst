Runs
====

One row per run that decided something, newest last. WNS and TNS are setup at SS in mode func, hold is
the worst hold slack at FF, overflow is global-route overflow, DRC counts the router's markers, and area is
the standard-cell area. A record of each run, with the tool's own lines, is in the .rst file named in the
first column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um^2)
   * - tile-synth-01
     - mlse_tile
     - c19b86e
     - synthesis
     -
     -
     -
     -
     -
     - 52,275
     - 6,946
   * - tile-place-01, first
     - mlse_tile
     - c19b86e
     - detailed placement
     - -111.4
     - -59,434
     - +10.2
     - 0
     -
     - 60,279
     - 8,108
   * - tile-place-01, third
     - mlse_tile
     - c19b86e, flow 6bc2639
     - detailed placement
     - -16.4
     - -580
     - +6.4
     - 0
     -
     - 60,879
     - 8,222
   * - tile-place-01, fourth
     - mlse_tile
     - 4b053a9, flow ff79fda
     - detailed placement
     - -38.6
     - -5,081
     - +8.4
     - 0
     -
     - 60,341
     - 8,133
   * - top-place-01, stand-in tile
     - mlse_top
     - 4b053a9
     - detailed placement
     - -15.0
     - -20.3
     - +3.8
     - 0
     -
     - 12,205
     -
   * - top-place-01, tile views
     - mlse_top
     - 8831af6
     - detailed placement
     - +0.8
     - 0.0
     - +3.8
     - 0
     -
     - 11,660
     -
   * - mutants-01
     - mlse_top
     - c19b86e, then 4b053a9
     - bench and mutants
     -
     -
     -
     -
     -
     -
     -
   * - tile-route-01, clock
     - mlse_tile
     - 512af8e
     - clock tree
     - -53.8
     - -20,227
     - +4.2
     - 0
     -
     - 62,263
     - 8,417
   * - tile-route-01, final (no wire delay)
     - mlse_tile
     - 512af8e, stage fb4f25d
     - final, GDS, views
     - +19.0
     - 0
     - -11.9
     -
     - 0
     - 63,486
     - 8,507
   * - top-clock-01, balanced tree
     - mlse_top
     - 39e713c (trial views)
     - clock tree
     - -357.9
     - -5,000
     - -55.2
     -
     -
     - 17,175
     -
   * - top-clock-01, early enable branch
     - mlse_top
     - not kept
     - clock tree
     - -129.0
     -
     - -303.9
     -
     -
     -
     -
   * - signoff-01, tile
     - mlse_tile
     - c9d55ce
     - sign-off, FAIL
     - -165.8
     - -76,580
     - +4.5
     -
     - 0
     - 63,486
     - 8,443
   * - top-route-01, clock
     - mlse_top
     - 99beb02
     - clock tree
     - -331.7
     - -5,386
     - -53.6
     -
     -
     - 17,291
     -
   * - top-route-01, final
     - mlse_top
     - 99beb02
     - final, GDS
     - -370.3
     - -31,959
     - -91.3
     - 0
     - 0
     - 18,625
     -
   * - signoff-01, top
     - mlse_top
     - 99beb02
     - sign-off, FAIL
     - -370.3
     - -31,990
     - -62.1
     -
     -
     - 18,625
     -
   * - tile-route-02, clock
     - mlse_tile
     - a00ec2e, flow c0e056f
     - clock tree
     - -46.8
     - -4,670
     - +4.2
     -
     -
     - 62,662
     - 8,503
   * - tile-route-02, clock, delay buffers trimmed
     - mlse_tile
     - a00ec2e, flow b8e160b
     - clock tree
     - -29.5
     - -2,568
     - +4.2
     -
     -
     - 62,927
     - 8,512
   * - top-ir-02, grid halo
     - mlse_top
     - 126b4a9
     - resize, IR analysis only
     -
     -
     -
     -
     -
     -
     -
   * - top-clock-02, port register tree, failed
     - mlse_top
     - not kept
     - clock tree
     - -250.3
     - -13,266
     - +9.6
     -
     -
     -
     -
   * - mutants-02
     - both
     - c771f06, 3b6cdce
     - mutants only
     -
     -
     -
     -
     -
     -
     -
   * - top-clock-03, last of seven
     - mlse_top
     - 3b6cdce, flow of the commit that carries this row
     - clock tree, global route
     - -48.6
     - -373
     - -45.5
     - 0
     -
     -
     -
   * - tile-route-03, final
     - mlse_tile
     - 3b6cdce, flow 46a18ab
     - final, routed
     - -49.2
     - -3,981
     - +8.0
     - 0
     - 0
     - 75,524
     - 9,068
   * - tile-route-03, ECO
     - mlse_tile
     - 3b6cdce, flow 8a013ef
     - ECO, GDS, views
     - +2.3
     - 0
     - +8.3
     -
     - 0
     - 75,524
     - 9,004
   * - signoff-02, tile
     - mlse_tile
     - 8a013ef
     - sign-off, FAIL (transition open)
     - +2.3
     - 0
     - +8.6
     -
     - 0
     - 75,524
     - 9,004
   * - top-route-02, ECO
     - mlse_top
     - 3b6cdce, flow 8a013ef
     - ECO, GDS
     - -79.8
     - -695
     - -5.5
     - 0
     - 0
     - 22,246
     -
   * - signoff-03, top without DRC
     - mlse_top
     - 8a013ef
     - sign-off, FAIL
     - -79.8
     -
     - -11.0
     -
     -
     - 22,246
     -
   * - tile-eco-01, failed
     - mlse_tile
     - 030b70d, flow 769f2e1
     - ECO round, 115 markers
     - +7.0
     - 0
     - +8.3
     -
     - 115
     -
     -
   * - tile-route-04, failed
     - mlse_tile
     - 030b70d, final with a 20% slew margin
     - final and ECO
     - -12.6
     - -193
     - +8.2
     -
     - 0
     - 75,558
     -
   * - top-route-03, trial, bank rows in channels, failed
     - mlse_top
     - 3b6cdce, flow 769f2e1
     - final
     - -170.5
     - -321
     - -123.2
     - 0
     - 0
     - 25,185
     -
   * - top-route-03, final
     - mlse_top
     - 3b6cdce, flow 769f2e1
     - final
     - -80.5
     - -2,780
     - -10.1
     - 0
     - 0
     -
     -
   * - top-route-03, ECO swaps
     - mlse_top
     - 3b6cdce, flow 769f2e1
     - ECO swaps, GDS
     - -51.5
     - -231
     - -8.3
     -
     -
     - 22,226
     -
   * - top-route-03, ECO round, stopped
     - mlse_top
     - 3b6cdce, flow 769f2e1
     - ECO route, killed for memory
     -
     -
     -
     -
     - 1,702 (iteration 1)
     -
     -
   * - signoff-04, top
     - mlse_top
     - 3b6cdce, flow 769f2e1
     - sign-off, FAIL
     - -51.5
     -
     - -15.8
     -
     -
     - 22,226
     -
   * - tile-eco-01, ECO swaps written again
     - mlse_tile
     - 030b70d
     - ECO swaps
     - +2.3
     - 0
     - +8.3
     -
     -
     -
     -
   * - signoff-04, flat timing
     - mlse_top and 12 tiles
     - 3b6cdce, flow 1849f40
     - flat sta, FAIL
     - -133.5
     - -24,900
     - -18.7
     -
     -
     -
     -
   * - tile-route-05, final
     - mlse_tile
     - 42e8c99
     - final (nets split ahead of the route)
     - -40.0
     - -3,165
     - -1.0
     - 0
     - 0
     - 75,577
     - 9,074
   * - tile-route-05, ECO
     - mlse_tile
     - 42e8c99
     - ECO swaps
     - +6.0
     - 0
     - +3.4
     -
     -
     -
     -
   * - signoff-05, tile
     - mlse_tile
     - 42e8c99
     - sign-off, PASS (recorded)
     - +3.3
     -
     - +6.3
     -
     -
     -
     - 9,010
   * - top-route-04, clock trial
     - mlse_top
     - 42e8c99 (before commit)
     - clock (bank copies in the channels)
     - +0.3
     - 0
     - -42.5
     -
     -
     -
     -
   * - top-route-04, final
     - mlse_top
     - 42e8c99
     - final
     - -136.7
     - -296.5
     - +1.4
     - 0
     - 0
     - 25,001
     - 215,789
   * - top-route-04, ECO
     - mlse_top
     - 42e8c99
     - ECO swaps and placement-and-route round
     - +3.1
     - 0
     - +9.4
     -
     - 0
     -
     -
   * - top-route-04, ECO again
     - mlse_top
     - bffd4ec
     - ECO with extraction apart and port clock swaps
     - +3.1
     - 0
     - +7.5
     -
     - 0
     -
     -
   * - signoff-06, top
     - mlse_top
     - bffd4ec
     - sign-off PASS (recorded)
     - +3.1
     -
     - +5.8
     -
     -
     -
     -
   * - signoff-06, flat timing
     - mlse_top and 12 tiles
     - bffd4ec
     - flat sta, FAIL
     - -1.6
     - -3.3
     - -1.5
     -
     -
     -
     -
   * - signoff-05, tile, first run
     - mlse_tile
     - 42e8c99
     - sign-off, FAIL (stale pending row only)
     - +3.3
     -
     - +6.3
     -
     -
     -
     -
   * - signoff-05, top, stopped
     - mlse_top
     - 42e8c99
     - sign-off, stopped in DRC: routing FAIL (router patches dropped by extraction), port skew 47.4 ps
     - met
     -
     - met
     -
     -
     -
     -
   * - signoff-06, top, stopped
     - mlse_top
     - bffd4ec
     - sign-off, stopped after clocks: FAIL on a stale pending row
     - met
     -
     - met
     -
     -
     -
     -
   * - signoff-06, hand-off check
     - mlse_top and mlse_tile
     - 5a5fcad
     - make handoff-check, FAIL (flat sessions, Liberty 26.3 ps from flat)
     -
     -
     -
     -
     -
     -
     -
   * - top-route-05, final
     - mlse_top
     - f2b01be
     - final stage (derated tile views)
     - -121.7
     - -303.4
     - +1.3
     - 0
     - 0
     - 25,153
     - 215,800
   * - top-route-05, first ECO
     - mlse_top
     - f2b01be
     - ECO stage, FAIL (row reset into g_tile[3])
     - -10.0
     - -10.0
     - +9.6
     - 0
     - 0
     -
     -
   * - top-route-05, ECO with length splits
     - mlse_top
     - f2b01be, eco.tcl with splits by length
     - ECO stage, FAIL (row reset into g_tile[3])
     - -10.5
     - -10.5
     - +9.6
     - 0
     - 0
     -
     -
   * - top-route-05
     - mlse_top
     - 54f45ea
     - ECO stage and GDS
     - +3.9
     - 0
     - +9.6
     - 0
     - 0
     - 25,196
     -
   * - signoff-07, tile release
     - mlse_tile
     - f2b01be
     - signoff run --release, SIGNOFF PASS (28 checks)
     - +3.3
     -
     - +6.3
     -
     -
     -
     -
   * - signoff-07, tile release with --record
     - mlse_tile
     - f2b01be
     - SIGNOFF ERROR (--release refuses --record)
     -
     -
     -
     -
     -
     -
     -
   * - signoff-07, top record (two starts killed for memory)
     - mlse_top
     - 4201fcc
     - signoff run --record without DRC, SIGNOFF PARTIAL
     - +3.9
     -
     - +7.7
     -
     -
     -
     -
   * - signoff-07, top release
     - mlse_top
     - 4201fcc
     - signoff run --release, SIGNOFF PASS (30 checks)
     - +3.9
     -
     - +7.7
     -
     -
     -
     -
   * - signoff-07, hand-off
     - mlse_top and mlse_tile
     - 4201fcc
     - make handoff, derated Liberty of both levels; first start FAIL (top margins 27 ps off)
     -
     -
     -
     -
     -
     -
     -
   * - tile-util-01, 1 (placement's buffers virtual)
     - mlse_tile
     - 1f82489, trial
     - clock; utilization 48.93%, failed on timing
     - -76.6
     - -54,036
     - +9.3
     -
     -
     - 67,077
     - 8,356
   * - tile-util-01, 2 (power recovery)
     - mlse_tile
     - 1f82489, trial
     - clock, recovered; utilization 52.22%, failed on timing and area
     - -24.5
     - -21,880
     - +8.2
     -
     -
     - 74,211
     - 8,917
   * - tile-util-01, 3 (second iteration's buffers kept)
     - mlse_tile
     - 1f82489, trial
     - clock; utilization 52.81%, failed on area
     - -19.3
     - -1,253
     - +9.1
     -
     -
     - 75,668
     - 9,019
   * - signoff-08, tile
     - mlse_tile
     - 1f82489
     - make signoff from a clean checkout: GDS, views, signoff run --record, SIGNOFF PASS (26 checks; lock N/A outside the project's place)
     - +3.3
     - 0
     - +6.3
     - 0
     - 0
     - 75,577
     - 9,010
   * - signoff-08, top layout
     - mlse_top
     - 1f82489
     - make signoff from a clean checkout: GDS (ECO stage's own timing)
     - +3.9
     - 0
     - +9.6
     - 0
     - 0
     - 25,197
     -
   * - signoff-08, top
     - mlse_top
     - 1f82489
     - make signoff from a clean checkout: signoff run --record, SIGNOFF PASS (28 checks; lock N/A outside the project's place); make signoff 2 failed (clock-report, cell-mix)
     - +3.9
     - 0
     - +7.7
     - 0
     - 0
     - 25,209
     - 3,523
   * - top-clock-04, first trial
     - mlse_top
     - 8140871 (branch top-clock-04, without the head trunks)
     - global route: tile clocks of one length, row resets on the port registers' tree, bank lead 35 ps; tiles' registers 676.0 to 723.5 ps at SS, the spine 113.5 ps after their mean (failed)
     - -171.2
     -
     - -123.8
     - 0
     -
     - 22,761
     -
   * - top-clock-04, second trial
     - mlse_top
     - 8140871 (branch top-clock-04)
     - global route: as the first, with repeater trunks ahead of the trees' heads; tiles' registers 699.3 to 741.7 ps at SS, the spine 129.7 ps after their mean (failed)
     - -314.9
     -
     - -275.4
     - 0
     -
     - 22,857
     -
   * - top-clock-04, tile release
     - mlse_tile
     - 9cb5af7
     - signoff run --release on the database of signoff-08: SIGNOFF PASS, 28 checks
     - +3.3
     - 0
     - +6.3
     - 0
     - 0
     - 75,577
     - 9,010
   * - top-clock-05, first ECO run
     - mlse_top
     - 9063801 (two comments earlier)
     - ECO stage with the boundary window; stopped before saving (its script edited while it ran); window 31.1 ps at SS, 31.2 at FF in its own timing (failed)
     - +7.8
     - 0
     - +10.1
     -
     - 0
     -
     -
   * - top-clock-05
     - mlse_top
     - 9063801
     - ECO stage with the boundary window, GDS, recorded sign-off (SIGNOFF PASS, 29 checks); clock report passes (-31.0 to +31.7 ps); flat timing -9.6 ps at SS on 5 endpoints
     - +7.8
     - 0
     - +10.1
     -
     - 0
     -
     - 3,524
   * - top-clock-05, late swaps at 25 ps
     - mlse_top
     - 13feeb3
     - ECO stage again with the late swaps' margin at 25 ps, GDS; flat sessions by hand: func +8.3 ps setup at SS, +8.5 hold at FF, shift +2.9 hold; no sign-off run yet
     - +18.8
     - 0
     - +10.1
     -
     - 0
     -
     -
   * - top-clock-05, probe
     - mlse_top
     - 3e185e5 (experiment folder)
     - the boundary window read in the ECO stage's way on signoff-08's ECO database: clock-cell swaps alone stop at 52.1 ps, with three stages ahead of each bank root 44.1 ps; decided the bank stages
     -
     -
     -
     -
     -
     -
     -
   * - top-views-01
     - mlse_top
     - 13feeb3 (experiment folder), 62ee2f4
     - sessions on top-clock-05's database: the tile's scalar check arcs, measured with ideal inputs, read the bank bus into g_tile[0] 19.5 ps better than flat timing (the first buffer's delay on the top's 67 ps edge); table arcs on the pin's transition read it 3.2 ps worse; decided the table views
     - +8.3
     - 0
     -
     -
     -
     -
     -
   * - signoff-09
     - mlse_top
     - daf86c7 (databases of top-clock-05, flow of 13feeb3)
     - recorded sign-off run SIGNOFF PASS (29 checks, DRC 6,899 s); own checks by make: all pass but cell mix (tile utilization); flat timing judged
     - +18.8
     - 0
     - +10.1
     -
     - 0
     -
     - 3,524
   * - signoff-09, top-rel-02
     - mlse_top
     - 0871b7c
     - signoff run --release: SIGNOFF PASS, 30 checks, 17 of 17 recorded figures matched; hand-off written at a6e1ea1
     - +18.8
     - 0
     - +10.1
     -
     - 0
     -
     - 3,524
   * - top-views-01, top on table views
     - mlse_top
     - 6386254 (branch top-views-01)
     - tile views with table check arcs, top from the floorplan, ECO stage, GDS; ECO -21.6 ps on the row reset into g_tile[3], 843 router markers in the round; flat timing -18.2 ps on 76 endpoints (failed)
     - -21.6
     - -21.6
     - +9.7
     - 0
     - 843
     -
     -
   * - top-views-01, tile ECO in both corners
     - mlse_tile
     - 43f87d9 (branch top-views-01)
     - the tile's ECO stage reads its SPEF into slow and fast: 21 hold swaps (32), hold +3.7 ps (+3.4); signoff run SIGNOFF PASS, 28 checks, record 16 of 16
     - +6.0
     - 0
     - +3.7
     -
     - 0
     - 75,577
     - 9,010
   * - top-views-02, row reset registers half way along the rows
     - mlse_top
     - 6dee67e (branch top-views-01)
     - the top again from the floorplan on the table views; final stage: hold repair could not move one endpoint in the spine's full south-west corner and ended with RSZ-0064 (hold -39.8 ps after the route, 25 endpoints), setup -239.6 ps on 13 endpoints; ECO stage stopped in legalisation (DPL-0036) (failed)
     - -239.6
     - -988.8
     - -39.8
     - 0
     - 0
     -
     -
   * - top-views-02, ECO with fill cleared around its hold buffers
     - mlse_top
     - 36e4fc8 (branch top-views-01)
     - the ECO stage again on the same final database, fill cleared over 30 by 10 um around each hold buffer: legalised; DRT-1231 and a retry, 835 router markers; row reset into g_tile[3] +14.9 ps; setup -89.7 ps on the spine's reset into the bank copies (failed)
     - -89.7
     - -201.9
     - +4.3
     -
     - 835
     -
     -
   * - top-views-03, clean rebuild of c35c808 (stopped)
     - mlse_tile
     - c35c808
     - ``make signoff`` in a clean clone, stopped by hand in the tile's detailed route after 50 min, when it and the top's final stage left 6 GB of 47; the tile's stages up to the clock tree gave the release tile's databases byte for byte
     -
     -
     -
     -
     -
     -
     -
   * - top-views-03, repeaters to the row channels, reset registers at the copies' roots
     - mlse_top
     - 8efbace (branch top-views-01)
     - the top again from the floorplan on the table views: repeaters that legalization left at a tile row's mid-height in a column channel go to a row channel; each row's tile reset register at its copy's root input, 30 ps ahead of the spine's mean; ECO window within 30.7 ps, port registers 29.2 ps, 0 markers
     - +5.4
     - 0
     - +1.7
     - 0
     - 0
     -
     - 3,523
   * - signoff-10
     - mlse_top
     - 93263ba (databases of top-views-03, flow of 8efbace)
     - recorded sign-off run SIGNOFF PASS (29 checks, DRC 6,172 s); flat timing passes (+5.4 ps at SS, +1.7 ps at FF); own checks by make: all pass but cell mix (tile utilization); merged into main at 0ec1384
     - +5.4
     - 0
     - +1.7
     -
     - 0
     -
     - 3,523
   * - signoff-10, tile-rel-03
     - mlse_tile
     - 4189aab (database of top-views-01's tile ECO mend)
     - signoff run --release: SIGNOFF PASS, 28 checks, 16 of 16 recorded figures matched
     - +3.3
     - 0
     - +6.3
     -
     - 0
     - 75,577
     - 9,010
   * - signoff-10, top-rel-03
     - mlse_top
     - 0ec1384
     - signoff run --release: SIGNOFF PASS, 30 checks, 17 of 17 recorded figures matched (DRC 3,454 s); hand-off written at 0ec1384, make handoff-check PASS (views within 10.2 ps of flat timing)
     - +5.4
     - 0
     - +1.7
     -
     - 0
     -
     - 3,523
   * - signoff-11, tile
     - mlse_tile
     - aeea72b
     - make signoff from a clean checkout: every stage's database byte for byte the release's (ECO f87d6ac98692); views the same; signoff run --record, SIGNOFF PASS (27 checks, lock compared)
     - +3.3
     - 0
     - +6.3
     - 0
     - 0
     - 75,577
     - 9,010
   * - signoff-11, top layout
     - mlse_top
     - aeea72b
     - make signoff from a clean checkout: every stage's database byte for byte the release's (ECO 3d9947d5f89d); ECO stage's own timing
     - +5.4
     - 0
     - +1.7
     - 0
     - 0
     - 25,022
     - 3,523
   * - signoff-11, top
     - mlse_top
     - aeea72b
     - make signoff from a clean checkout: signoff run --record, SIGNOFF PASS (29 checks, lock compared, DRC 4,482 s); own checks pass but cell mix (make signoff 1 failed); 5 h 45 min in all
     - +5.4
     - 0
     - +1.7
     -
     - 0
     - 25,022
     - 3,523
   * - signoff-11, cell-mix probe
     - mlse_tile
     - aeea72b (scripts outside the repository)
     - synthesis by module with the delay script and with area mapping, and the release tile's slack by module: area mapping saves 233 um^2 in all, but only the survivor unit (+125.3 ps) has room, 65 of the 194 um^2 needed; dropped
     -
     -
     -
     -
     -
     -
     - 7,573 (delay), 7,340 (area)
   * - signoff-12, first fix
     - mlse_top
     - c709abe (amended into 4c6410a, not kept)
     - the checks' hold-off in a simulation-only block of its own: signoff run --only design,bench, design 13 of 14 (rtl/tool_switches); the hold-off moved into the path-metric check's block
     -
     -
     -
     -
     -
     -
     -
   * - signoff-12, function
     - both
     - a4ba738
     - loop 1's checks held off through a scan shift and its reset; the reset run shifts with assertions on (fails on the RTL before, in all 12 tiles); netlists byte for byte the release's; design, bench, coverage and mutants pass at both levels; CI passes
     -
     -
     -
     -
     -
     -
     -
   * - signoff-12, tile rebuild
     - mlse_tile
     - 5b486c2 (the netlist of a4ba738)
     - every stage byte for byte the release's up to the route (0 violations); the route took 7,743 s, 2.9 times signoff-11's; the final stage was not seen to end
     -
     -
     -
     -
     - 0
     -
     -
   * - signoff-13, tile
     - mlse_tile
     - dddc463 (the RTL of a4ba738)
     - the rebuild of signoff-12 on from the final stage (10,274 s): final, ECO and views byte for byte the release's; recorded sign-off run SIGNOFF PASS, 27 checks, gate-level simulation of the new reset run included; scan flush of the tile, 5,236 flops, not inverting
     - +3.3
     -
     - +6.3
     -
     - 0
     - 75,577
     - 9,010.3
   * - signoff-13, top
     - mlse_top
     - dddc463 (the RTL of a4ba738)
     - on the rebuilt tile's views, every stage byte for byte the release's up to the final stage (6,055 s); the ECO stage had not ended when the records were written; scan flush of the final-stage database: 14 chains, 5,271 (0 to 11), 1,219 (12) and 1,231 (13, with the enable registers), all inverting
     -
     -
     -
     - 0
     -
     -
     -
   * - signoff-13, scratch copies of the route
     - both
     - dddc463 (scripts outside the repository)
     - gate-level simulation and scan flush on the routed databases before the final stage ended: on 9_route as it stands the tile's final netlist does not build (a cell and a net named scan_enable_root; gatesim SIGNOFF FAIL) and the flush fails on scan_out at both levels (two drivers, the RTL's tie-low); with the final stage's two clean-ups on a copy, gatesim 24 of 24 and the flush passes with the lengths and polarities of the final databases
     -
     -
     -
     -
     -
     -
     -
   * - signoff-14, tile-rel-04
     - mlse_tile
     - dddc463 (databases of signoff-13)
     - signoff run --release: SIGNOFF PASS, 28 checks, 16 of 16 recorded figures matched
     - +3.3
     -
     - +6.3
     -
     - 0
     - 75,577
     - 9,010.3
   * - signoff-14, top
     - mlse_top
     - dddc463 (the RTL of a4ba738)
     - ECO stage (6,974 s) byte for byte the release's (3d9947d5f89d); signoff run --release (top-rel-04): SIGNOFF PASS, 30 checks, 17 of 17 recorded figures matched (DRC 7,329 s); scan flush of both ECO databases: 14 chains as in signoff-13, all inverting; flat timing, clock report and idle power pass with signoff-10's figures, cell mix fails as there
     - +5.4
     - 0
     - +1.7
     -
     - 0
     - 25,022
     - 3,523
   * - signoff-14, hand-off
     - both
     - dddc463 (databases of signoff-14)
     - make handoff HANDOFF_RUN=signoff-14: 23 files from the release's databases; make handoff-check FAIL on the manifest alone (the clone held no record runs/signoff-14.rst), every other step passing with signoff-10's figures (views within 10.2 ps of flat timing); the manifest step then passed alone from the main checkout with the record
     - +5.4
     -
     - +1.7
     -
     -
     -
     -
