Runs
====

Every run of the flow that decided something, with the figures of its last
stage. Timing is setup and hold at the slow corner, with 5% derates and the
specification's uncertainties; before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS, ns
     - TNS, ns
     - Hold, ns
     - Overflow
     - DRC
     - Cell area, µm²
     - Record
   * - R01
     - 1f5660d
     - synthesis at widths 2, 4 and 8
     -
     -
     -
     -
     -
     - 623,621 / 663,021 / 746,435
     - :doc:`r01_first_synthesis`
   * - R02
     - 1f5660d
     - legal placement
     - −5.622
     - −1231.9
     - +0.97
     - not routed
     - not run
     - 832,167
     - :doc:`r02_first_placement`
   * - R03
     - b7d7bee
     - legal placement with timing repair
     - +0.206
     - 0
     - −0.032
     - not routed
     - not run
     - 882,715
     - :doc:`r03_placement_with_repair`
   * - R04
     - e7640c4
     - clock trees, both corners repaired
     - +0.040 (fast +2.740)
     - 0
     - +0.048 (fast +0.044)
     - not routed
     - not run
     - 943,287
     - :doc:`r04_clock_trees`
   * - R05
     - e7640c4
     - global route, failed
     - −7.97 (detoured)
     - −2,356
     - −0.81
     - 17,171
     - not run
     - 943,287
     - :doc:`r05_global_route`
   * - R06
     - f6c9f1e with four flow scripts changed, not kept
     - global route, failed
     - −5.30 (detoured)
     - −409
     - −1.005
     - 27,604
     - not run
     -
     - :doc:`r06_fenced_channels`
   * - R07
     - 578d0da with the mouth buffers inside the channels
     - global route, failed
     - −0.971
     - −150.7
     - −0.205
     - 1,548
     - not run
     - 936,415
     - :doc:`r07_sealed_channels`
   * - R08
     - 578d0da
     - global route, no repair
     - −1.649
     - −70.6
     - −0.229
     - 0
     - not run
     -
     - :doc:`r07_sealed_channels`
   * - R09
     - d54c852 with a first ECO stage
     - GDS, sign-off in full
     - −1.183
     - −236.9
     - −0.038 (shift, fast)
     - 0
     - 167,605 (M1.b, M1.e)
     - 948,782
     - :doc:`r09_first_full_pass`
   * - R10
     - this record's commit
     - GDS, ECO, sign-off in full
     - −0.597
     - −4.59
     - +0.029 (fast)
     - 0
     - 0
     - 953,939
     - :doc:`r10_eco`
   * - R11
     - 96697f7 with fitted estimates before routing, not kept
     - global route, failed
     - −0.612
     - −1.891
     - −0.067 (fast)
     - 86 (first route, Metal3 at 0.25 in the channels)
     - not run
     - 955,218
     - :doc:`r11_fitted_estimates`
   * - R12
     - R10's database, second ECO round
     - final, flow's extraction only
     - −0.280
     - −1.677
     - +0.023 (fast)
     - 0
     - not run
     -
     - :doc:`r13_eco_rounds`
   * - R13
     - R10's database, second and third ECO rounds; this record's commit rebuilds it
     - GDS, sign-off in full
     - −0.251
     - −0.453
     - +0.029 (fast)
     - 0
     - 0
     - 954,719
     - :doc:`r13_eco_rounds`
   * - R14
     - scripts of 1567ecf to b519d3a, without port buffers, chain rules and leaf trim
     - legal placement
     - −0.034
     - −0.034
     - +0.194 (ideal clocks)
     - not routed
     - not run
     - 884,349
     - :doc:`r14_clock_tree_from_floorplan`
   * - R14-TD
     - as R14, timing-driven global placement
     - global route with repair
     - +0.190
     - 0
     - +0.022 (fast)
     - 0
     - not run
     - 933,213
     - :doc:`r14_clock_tree_from_floorplan`
   * - R15
     - b519d3a, clean checkout, make signoff
     - first ECO round; stopped
     - −0.439
     - −0.439
     - +0.021 (fast)
     - 0
     - 0 (router)
     - 937,940 (global route)
     - :doc:`r15_first_clean_run`
   * - R16
     - 8e12b4b's clock tree on R15's placement
     - global route with repair
     - +0.171
     - 0
     - +0.016 (fast)
     - 0
     - not run
     - 934,068 (clock tree)
     - :doc:`r15_first_clean_run`
   * - R17
     - 3ed00a8, clean checkout, make signoff
     - clock tree, failed (EST-0104 in the leaf trim)
     - +0.349 (placement)
     - 0
     -
     - not routed
     - not run
     -
     - :doc:`r18_closing_run`
   * - R18
     - 8e5a155 to 0ab86b7, clean checkout, make signoff; sign-off at 609e48e
     - GDS, sign-off in full
     - +0.161
     - 0
     - +0.025 (fast)
     - 0
     - 72,814 (Metal1 over memories)
     - 940,619
     - :doc:`r18_closing_run`

   * - R19
     - 23b3b60, clean checkout, make signoff
     - last ECO stage; stopped when its machine was shut down
     - +0.168 (global route)
     - 0
     - −0.009 (global route)
     - 0
     - 0 (router)
     -
     - :doc:`r21_routed_clock_trim`
   * - R20
     - 5fd69bd, clean checkout, make signoff (ECO scripts of 0253bf3)
     - global route; stopped when its machine was shut down
     - +0.261 (clock tree)
     - 0
     - +0.124 (clock tree)
     - not reached
     - not run
     -
     - :doc:`r21_routed_clock_trim`
   * - R21
     - 0253bf3, clean checkout, make signoff
     - GDS, sign-off in full: clocks (one clock pin at 190 ps, typ)
     - +0.117
     - 0
     - +0.018 (fast)
     - 0
     - 0
     - 945,059
     - :doc:`r21_routed_clock_trim`
   * - R22
     - 23b3b60, clean checkout, make signoff
     - GDS, sign-off in full: slack (shift removal), clocks (port skew, one clock pin)
     - +0.043
     - 0
     - −0.304 (removal, shift)
     - 0
     - 0
     - 938,203
     - :doc:`r21_routed_clock_trim`
   * - R23
     - R21's build from its last ECO stage at 5d8bc84; sign-off by hand
     - GDS, sign-off in full: open only on the record
     - +0.117
     - 0
     - +0.018 (fast)
     - 0
     - 0
     - 945,088
     - :doc:`r21_routed_clock_trim`
   * - R24
     - 5d8bc84, clean checkout, make signoff; record and release at 3d0e83a
     - GDS, sign-off in full: SIGNOFF OPEN (record), then PASS with --record
     - +0.093
     - 0
     - +0.027 (fast)
     - 0
     - 0
     - 943,825
     - :doc:`r24_release_run`
   * - R25 a
     - R24's build from the first ECO round at 85d12f3 (trial)
     - ECO round 2, stopped: memory pairs hung straight on tap nets slowed those branches
     - −0.438 (before repair, round 2)
     -
     -
     -
     -
     -
     - :doc:`r25_memory_taps`
   * - R25 b
     - R24's build from the first ECO round at 5ef8278 (trial)
     - GDS, own targets: clk spread 0.493 ns (two registers behind a clock pin buffer)
     - +0.012 (before repair, round 3)
     -
     - −0.013
     - 0
     -
     -
     - :doc:`r25_memory_taps`
   * - R25 c
     - R24's build from the first ECO round at 5ad1619 (trial); sign-off by hand
     - GDS, sign-off in full: open only on the record (power 48.916 mW); own targets PASS
     - +0.067
     - 0
     - +0.022 (fast)
     - 0
     - 0
     - 950,214
     - :doc:`r25_memory_taps`
   * - R26
     - 5ad1619, clean checkout, make signoff
     - GDS and views; its records were lost with the machine before its sign-off report was read
     - +0.067 (views check)
     -
     - +0.105 (views check)
     - 0
     -
     -
     - :doc:`r25_memory_taps`
   * - R27
     - a0492e1, clean checkout, make signoff
     - ECO rounds; ended with its machine before any figure past detailed route was read
     -
     -
     -
     -
     -
     -
     - :doc:`r29_release_1_1`
   * - R28
     - 1c36753, clean checkout, make signoff
     - second ECO round, stopped to free its cores for R29; repeated R24 to global route and R25 c's first round exactly
     - +0.012 (global route)
     - 0
     - +0.021 (fast, global route)
     - 0
     -
     -
     - :doc:`r29_release_1_1`
   * - R29
     - 9a14be5, clean checkout, make signoff
     - GDS and views; --record on its database (figures into runs/signoff.csv), then --release at e858859: SIGNOFF PASS, 30 passed; make checks PASS
     - +0.156 (sign-off)
     - 0
     - +0.022 (fast, sign-off)
     - 0
     - 0
     - 958,241
     - :doc:`r29_release_1_1`
   * - R30
     - 2c20aa2 with the tree stage's builder settings varied, trial
     - the tree builder alone on R29's placement, ten variants
     -
     -
     -
     -
     -
     -
     - :doc:`r30_clock_tree_on_routed_wire`
   * - R31
     - the tree stage of a7d18f4 before the fanout split, trial
     - first ECO round; clk 1.731 to 2.191 ns after detailed route (slow), model error −0.113 to +0.153 ns slow, −0.035 to +0.236 fast
     - +0.060 (detailed route, flow extraction)
     - 0
     - −0.108 (fast, detailed route, before the ECO)
     - 0
     - 0 router violations
     -
     - :doc:`r30_clock_tree_on_routed_wire`
   * - R32
     - R31 with the fanout split, trial
     - global route; 21 nets split, station 2's memories 0.455 ns ahead at the tree
     -
     -
     -
     - 0
     -
     -
     - :doc:`r30_clock_tree_on_routed_wire`
   * - R33
     - R32 with memory leads held and the 0.10 ns leaf band, trial
     - stopped in the tree stage's leaf rounds, since R34 carries the same steps
     -
     -
     -
     -
     -
     -
     - :doc:`r30_clock_tree_on_routed_wire`
   * - R34
     - a7d18f4, clean checkout, make signoff
     - stopped in the tree stage's second leaf round (0.10 ns band, 313 leaves moved in the first); placement equal to R29's
     -
     -
     -
     -
     -
     -
     - :doc:`r30_clock_tree_on_routed_wire`
   * - R35
     - b874412, clean checkout, make signoff
     - tree stage (3,047 s): clk 1.333 to 2.235 ns at slow, leads 0.630 to 0.819 ns, 460 rule nets; global route ended with one gcell over capacity on Metal5 and the stage stopped (EST-0005)
     - +0.352 (tree)
     - 0
     - +0.042 (fast, tree)
     -
     -
     -
     - :doc:`r30_clock_tree_on_routed_wire`
   * - R35g
     - R35's tree with the rule off nets under 50 µm, global route of a2253d5, trial
     - global route: no overflow; model error at global route +0.072 to +0.201 ns slow, +0.025 to +0.087 fast
     - +0.040 (global route)
     - 0
     - +0.036 (fast, global route)
     - 0
     -
     -
     - :doc:`r30_clock_tree_on_routed_wire`
   * - R36
     - 2f610a1, tree stage only, trial
     - stopped in the tree stage's leaf rounds when its session ended; its build folder held no database afterwards
     -
     -
     -
     -
     -
     -
     - :doc:`r30_clock_tree_on_routed_wire`
   * - R37
     - f0f5ce4, clean checkout, make signoff
     - views (5 h 10 min); clk 1.848 to 2.228 ns at slow (spread 0.380), 182 trim buffers, model error 0.144 ns slow / 0.087 fast; sign-off running when recorded
     - +0.146 (final, flow report)
     - 0
     - +0.012 (fast, final)
     - 0
     - 0 router violations
     - 941,015
     - :doc:`r37_release_1_2`
   * - R38
     - 840f562 with the tree wire of R37's rule nets, trial
     - detailed route; model error −0.076 to +0.222 ns slow, −0.068 to +0.074 fast; clk spread 0.576 ns after extraction
     - −0.018 (global route)
     - −0.018
     - +0.031 (fast, global route)
     - 0
     - 0 router violations
     -
     - :doc:`r37_release_1_2`
   * - R39
     - 2f8ea31 (stages through detailed route from 6feb59a, inputs unchanged), make signoff; reverted on main by 456811c, restored by 4cd6bbc
     - views (1 h 56 min on a faster machine); one delay buffer taken out, 73 clock cells after detailed route, clk 1.811 to 2.189 ns (spread 0.378); clock power 12.434 mW, total 46.684 mW; sign-off FAIL on record alone (power moved); model error 0.137 ns slow / 0.087 fast
     - +0.146 (sign-off)
     - 0
     - +0.014 (fast, sign-off)
     - 0
     - 0 router violations, DRC and LVS pass
     - 939,371
     - :doc:`r39_eco_delay_removal`
   * - R40
     - 6feb59a with the rule on leaves of 500 µm or more and the tree on the rule nets' wire, trial
     - detailed route; clk spread 0.538 ns after extraction; model error 0.184 ns slow / 0.116 fast
     - −0.561 (global route)
     - −0.561
     - +0.034 (fast, global route)
     - 0
     - 0 router violations
     -
     - :doc:`r39_eco_delay_removal`
   * - R41
     - 4cd6bbc, clean make signoff; ``--record`` from 83b7e5b
     - views (1 h 52 min); every stage after placement as R39; clock power 12.434 mW, total 46.684 mW; sign-off inside make FAIL on record alone (release 1.1's figures recorded), ``--record`` SIGNOFF PASS (30 passed); targets miss the slow model error, 0.137 ns
     - +0.146 (sign-off)
     - 0
     - +0.014 (fast, sign-off)
     - 0
     - 0 router violations, DRC and LVS pass
     - 939,371
     - :doc:`r41_clean_signoff`
