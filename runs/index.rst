Runs
====

Each row is one flow run of a level. Timing is the functional mode at the slow
and fast corners with ideal clocks until the tree is built, so hold before clock
tree synthesis is not a result. Overflow is that of global routing, and area is
the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - stream_first_placement (first run)
     - gso_stream
     - detailed placement
     - +6.8
     - 0
     - -3.0 (ideal clocks)
     - 70 (trial route)
     - not run
     - 4,895
   * - stream_first_placement (second run)
     - gso_stream
     - detailed placement
     - +33.2
     - 0
     - +0.1 (ideal clocks)
     - not run
     - not run
     - 4,955
   * - top_place_1
     - gso_top
     - detailed placement, repair, trial global route (stand-in partition view)
     - -0.7
     - -1.9
     - not judged (ideal clocks)
     - 2,534
     - not run
     - 4,106
   * - stream_band_plan
     - gso_stream
     - detailed placement, trial global route (one band)
     - +0.6
     - 0
     - -1.0 (ideal clocks)
     - 0 (trial route)
     - not run
     - 4,959
   * - stream_first_pass
     - gso_stream
     - global route after clock tree and repair (ready chain cut)
     - +23.1
     - 0
     - +5.0 (FF, propagated)
     - 0
     - not run
     - 5,470
   * - top_place_2 (10 um margins)
     - gso_top
     - detailed placement, repair, global route (partition's placed views)
     - -60.4
     - -1,823
     - not judged (ideal clocks)
     - 48,789
     - not run
     - 4,218
   * - top_place_2 (15 um margins, bands free)
     - gso_top
     - detailed placement, repair, global route (partition's placed views)
     - -339.8
     - -28,312
     - not judged (ideal clocks)
     - 640
     - not run
     - 4,249
   * - top_cts_1
     - gso_top
     - clock tree, balance; repair stopped (RSZ-0060)
     - -268.9
     - -24,302
     - -100.0
     - not run
     - not run
     - not measured
   * - top_place_2 (stages fitted to their pins)
     - gso_top
     - detailed placement, repair (stand-in views of the partition's tree)
     - -236.4
     - -6,170
     - not judged (ideal clocks)
     - not run
     - not run
     - 4,547
   * - top_cts_1 (stages fitted to their pins)
     - gso_top
     - clock tree, balance, repair (stand-in views of the partition's tree)
     - -231.2
     - -41,048
     - -60.8
     - not run
     - not run
     - 5,211
   * - top_place_3
     - gso_top
     - detailed placement, repair, global route (stand-in views of the partition's tree)
     - +0.6
     - 0
     - not judged (ideal clocks)
     - 5,325
     - not run
     - 4,506
   * - top_place_4 (old partition views)
     - gso_top
     - detailed placement, repair, global route (stand-in views of the partition's tree)
     - -0.1
     - -0.1
     - not judged (ideal clocks)
     - 34
     - not run
     - not measured
   * - top_place_4 (new partition views)
     - gso_top
     - detailed placement, repair, global route (partition views of its tree)
     - -1.2
     - -3.1
     - not judged (ideal clocks)
     - 53
     - not run
     - 4,550
   * - top_cts_2
     - gso_top
     - stock tree, partition trunk, leaf levelling, repair
     - -39.0
     - -4,291
     - -45.8
     - not run
     - not run
     - 5,841
   * - top_route_1
     - gso_top
     - global route with repair (stopped during hold repair, before detailed routing)
     - -138.5
     - -276
     - about -119 (repair running)
     - 0
     - not run
     - not measured
   * - stream_second_pass (three-high columns)
     - gso_stream
     - detailed route stalled at 22 to 46 violations (stopped at iteration 19)
     - +5.9
     - 0
     - +5.0 (FF, propagated)
     - 0
     - 22 to 46 (router's count)
     - 5,453
   * - stream_second_pass (four columns of two)
     - gso_stream
     - global route after clock tree synthesis and repair
     - +25.5
     - 0
     - +5.0 (FF, propagated)
     - 0
     - not run
     - 5,656
   * - top_cts_3
     - gso_top
     - placement, stock tree, partition trunk, repair (chains by clock net)
     - -55.2
     - -55
     - -72.2 (repair stopped, RSZ-0064)
     - not run
     - not run
     - 5,404
   * - top_cts_4 (variant p7, leaves levelled to the late end)
     - gso_top
     - stock tree, partition trunk, levelling, repair (hold margin 10 ps)
     - -47.3
     - -6,044
     - -10.8
     - not run
     - not run
     - 5,653
   * - top_cts_4 (variant p8, hold margin 5 ps)
     - gso_top
     - stock tree, partition trunk, levelling, repair
     - -50.0
     - -5,926
     - -8.0
     - 0 (top_route_2)
     - not run
     - 5,522
   * - stream_route_1
     - gso_stream
     - detailed route, GDS, hand-off views, full sign-off run (SIGNOFF FAIL)
     - -27.7 (sign-off, SS)
     - -34
     - -19.1 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 5,656
   * - top_route_2
     - gso_top
     - global route without repair, detailed route, GDS, first full sign-off run (ended before its DRC)
     - -461.2 (sign-off, SS)
     - not read
     - -247.4 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc not finished
     - 5,557
   * - stream_third_pass
     - gso_stream
     - clock tree (run stopped at the start of global route)
     - no violation (tree, placement estimate)
     - 0
     - +5.1 (after repair)
     - not run
     - not run
     - not read
   * - stream_route_2
     - gso_stream
     - per-entry memories, route, one ECO round, GDS, hand-off views, full sign-off run (SIGNOFF OPEN: slack, clocks, electrical)
     - +66.6 (sign-off, SS)
     - 0
     - -1.0 (sign-off, FF, 1 endpoint)
     - 0
     - 0 (router); sign-off drc passes
     - 5,529
   * - top_route_3
     - gso_top
     - views from the partition's global route, tree, global route, second levelling and repair on its parasitics, detailed route, GDS, full sign-off run (SIGNOFF OPEN: ir, slack, clocks, electrical, levels)
     - -198.4 (sign-off, SS)
     - -16,340
     - -29.5 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 5,680
   * - stream_route_3
     - gso_stream
     - three ECO rounds on the routed partition of stream_route_2 (clock nets split, slow drivers sized, hold mended), GDS, hand-off views, full sign-off run
     - +66.6 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 5,532
   * - top_route_4
     - gso_top
     - rebuilt with the new grid, scan chains by path, register-file gates ICGx4 and the tree without mixed leaves; global-route levelling with slew and hold repair only (setup repair stops on GRT-0229); detailed route, GDS, full sign-off run (SIGNOFF OPEN: slack, clocks, electrical)
     - -127.0 (sign-off, SS)
     - -11,290
     - -62.9 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 5,506
   * - top_eco_1
     - gso_top
     - ECO round on the routed top_route_4 (tree levelled on extraction, setup repair with every move, slew drivers sized), detailed route, GDS, full sign-off run (SIGNOFF OPEN: slack, clocks, electrical); kept
     - -106.0 (sign-off, SS)
     - -2,006
     - -26.6 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 5,627
   * - top_eco_2
     - gso_top
     - second ECO round (long tree and data nets repeated, buffer chains rebuilt, hold buffers recovered), detailed route, GDS, full sign-off run; not kept
     - -348.5 (sign-off, SS)
     - not read
     - -57.2 (sign-off)
     - 0
     - 0 (router); sign-off drc passes
     - 5,648
   * - top_eco_3
     - gso_top
     - third ECO round from top_eco_1 (chain trees bounded by span, three long tree nets repeated, hold buffers recovered), detailed route, GDS, sign-off run without drc and mutants (stopped for round 4); kept as round 4's start
     - -106.5 (sign-off, SS)
     - -3,383
     - -55.5 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc not run
     - 5,573 (project script)
   * - top_eco_4
     - gso_top
     - fourth ECO round from top_eco_3 (no tree edit, setup and hold repair on its extraction), detailed route, GDS, full sign-off run with --record (SIGNOFF OPEN: slack, clocks, electrical); kept until top_region_2, whose regional tree replaced it (the database itself was lost with the build folder)
     - -102.8 (sign-off, SS)
     - -3,111
     - passes (sign-off, SS, TT, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 5,597
   * - top_region_1
     - gso_top
     - rebuilt from synthesis with the regional clock tree (partition views from its tree stage), tree step, global route, levelling and slew and hold repair on its parasitics, detailed route; no ECO round, final report or sign-off
     - -95.9 (global route, SS); -154.1 routed
     - -10,638 (global route)
     - +4.5 (global route, FF); -157.8 routed against the routed partition's views
     - 0
     - 0 (router)
     - 5,260 (project script)
   * - make_signoff_1
     - gso_stream
     - ``make signoff`` from a clean checkout: the partition from synthesis through four ECO rounds, hand-off views and its sign-off run (SIGNOFF PASS); stopped at the top's synthesis
     - +55.9 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 5,510
   * - top_region_2
     - gso_top
     - regional tree aimed at the middle of the partition's range, from the placement of top_region_1's regions2: tree step, global route, levelling and repair, detailed route, final report, one ECO round, GDS, full sign-off run with --record (SIGNOFF OPEN: slack, clocks, electrical); kept until top_region_5, whose ring_clk tree replaced it
     - -42.9 (sign-off, SS)
     - -604
     - -12.5 (sign-off, FF, ring_clk)
     - 0
     - 0 (router); sign-off drc passes
     - 5,170
   * - stream_tree_1
     - gso_stream
     - tree levelled on the global route (variant tree2) from the kept partition's placement: tree step and global route only, not routed in detail; the flow carries the levelling off by default
     - +4.9 (global route, both corners loaded)
     - not measured
     - +4.4 (global route, both corners loaded)
     - 0
     - not run
     - not measured
   * - top_region_3 (regions4)
     - gso_top
     - ring_clk tree (review C6) from the regions3 placement: tree step, global route, levelling and repair, detailed route, final report; its ECO round was stopped in the detailed route; no sign-off
     - -102.5 (flow's final report); -72.1 (global route)
     - not recorded
     - 254 endpoints (flow's final report)
     - 0
     - 0 (router)
     - not measured
   * - top_region_3 (eco3)
     - gso_top
     - second and third regional ECO rounds on top_region_2's database (eco2, eco3), detailed route, final report; no sign-off
     - +0.8 (flow's final report)
     - 0
     - passes (flow's final report)
     - 0
     - 0 (router)
     - not measured
   * - stream_tree_2
     - gso_stream
     - the levelled variant tree3 of stream_tree_1 routed in detail and extracted, final report and clock report; no sign-off; the levelling did not survive (94.0 ps of flop spread at SS)
     - not measured
     - not measured
     - not measured
     - 0
     - 0 (router)
     - not measured
   * - top_region_4 (regions4)
     - gso_top
     - ECO round on the ring_clk tree build of top_region_3: ECO script (7,848 nets rerouted), detailed route stopped twice on DRT-1231, third attempt not ended; no final report, no sign-off
     - -1.7 (the round's estimate)
     - -4.5 (the round's estimate)
     - +4.2 (the round's estimate)
     - not recorded
     - 1,399 after two iterations (router, stopped)
     - not measured
   * - top_region_4 (flat checks)
     - gso_top
     - flat clock report and flat timing of top_region_2's database on the corrected flat SPEF (design review C10)
     - -27.1 (flat, SS)
     - -76.5
     - -247.4 (flat, SS, ring output ports)
     - 0
     - not run
     - not measured
   * - top_region_5 (regions4)
     - gso_top
     - the regions4 ECO round of top_region_4 routed from the guides of every net, final report; its repeaters sat up to 54 um off their planned points, so the round was not kept; the round now judges itself on its global route
     - -1205.8 (flow's final report); -1411.3 (the round on its global route)
     - -149,239
     - -25.3 (flow's final report, FF)
     - not recorded
     - 0 (router)
     - not measured
   * - stream_tree_3 (lvl1)
     - gso_stream
     - the kept partition's tree levelled on its extraction inside an ECO round (flow/gso_stream/eco_level.tcl), detailed route, clock report; flop spread at SS 99.1 ps against 91.6, hold failed at FF; not kept
     - +32.3 (flow's constraints, extraction, SS)
     - not recorded
     - -22.1 (flow's constraints, extraction, FF)
     - not recorded
     - 0 (router)
     - not measured
   * - top_region_5 (regions4, repeaters on clear sites)
     - gso_top
     - the regions4 round again with repeaters on clear sites (34 of 527), judged on its global route (-19.1), second repair stopped on RSZ-0074, routed from the guides, final report, GDS, full sign-off run with --record (SIGNOFF OPEN after the clocks row went: slack, electrical); kept
     - -50.3 (sign-off, SS)
     - -469
     - -6.5 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 5,178
   * - stream_mend_1
     - gso_stream
     - the mended RTL from synthesis, new outline and port budgets, tree, global and detailed route, three ECO rounds (a fourth stopped on GRT-0116), hand-off views, sign-off run with --record (SIGNOFF PASS); continued in stream_mend_2
     - +2.3 (sign-off, SS)
     - 0
     - +0.3 (sign-off, FF)
     - 0
     - 0 (router), pass (sign-off)
     - 6,611
   * - stream_mend_2
     - gso_stream
     - two more ECO rounds on stream_mend_1's database against the budgets by the stated rule (a long tree net split), a Vt swap, hand-off views, sign-off run with --record (SIGNOFF OPEN: slack, the stream outputs' hold); kept
     - +5.2 (sign-off, SS)
     - 0
     - -20.7 (sign-off, FF, outputs)
     - 0
     - 0 (router), pass (sign-off)
     - 6,603
   * - top_mend_1
     - gso_top
     - the mended RTL from synthesis around the mended partition, tree, global route with its repair session (the levelling skipped there after EST-0104), detailed route (one M2 spacing violation), final report, GDS, sign-off run with --record (SIGNOFF FAIL: routing; open: slack, electrical; setup -178.8 ps, hold -20.8 ps); two ECO rounds stopped on their global route (-858.3 and -597.8 ps); three ECO rounds on placement estimates for the changed nets (eco3, eco5, eco6; eco4 tried from the start and dropped), each routed from its guides, sign-off run with --record (SIGNOFF OPEN: slack, electrical); continued in top_mend_2
     - -49.0 (sign-off, SS)
     - -2,048 (sign-off, SS)
     - +1.0 (sign-off, FF)
     - 0
     - 0 (router), pass (sign-off DRC and routing)
     - 5,216
   * - top_mend_2
     - gso_top
     - three more ECO rounds on top_mend_1's database against the partition of stream_mend_2 (eco7 to eco9, ring_clk levelled, the last without hold-buffer recovery), each routed from its guides, a Vt swap on the ready paths, sign-off run with --record (SIGNOFF OPEN: slack, electrical, levels); kept
     - -16.3 (sign-off, SS)
     - -192 (sign-off, SS)
     - +4.7 (sign-off, FF)
     - 0
     - 0 (router), pass (sign-off DRC and routing)
     - 5,202
