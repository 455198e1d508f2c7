Runs
====

The RTL was frozen at commit e7ca4fd (the RTL of commit 0073b15), which runs r12 to r24 use. Design-review case B2 (the ``short_walks`` run) called for the walk-preparation redesign, tried in runs r25 to r30 on branches and laid out by run r31, whose RTL is on ``main`` from commit 59963c8. Run r34 lays out that RTL with the overwrite hold and two area reductions, on ``main`` from commit d19ef11. Run r35 reruns run r34's routed repair with a step for clock pins over the slew limit and is that RTL's first ``SIGNOFF PASS``; run r36 rebuilds it from an empty build folder, bit for bit. Its database is release 1.1 (:doc:`release_1_1`); release 1.0 is run r24. Run r39 lays out the RTL with the three fault repairs of release 1.1, and run r40 is ``make signoff`` of it at one commit from an empty build folder. A later RTL change needs a failing test or a report as its reason, named in its commit.

Each run that decided something has a record beside this table. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (RTL, flow)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`r01 <r01_first_placement>`
     - e395ad8, e395ad8
     - detailed placement, no timing repair
     - -15.53
     - -9,678
     - not run
     - not run
     - not run
     - 1,690,791 (61%)
   * - :doc:`r02 <r02_pipelined_rtl>`
     - c93a210, 94b5980
     - detailed placement with setup repair
     - -2.34
     - -2,006
     - not run
     - not run
     - not run
     - 1,706,227 (61%) before repair, +0.4% after
   * - :doc:`r03 <r03_global_route_trial>`
     - before c93a210, trial floorplans
     - global route only
     - not judged
     - not judged
     - not run
     - 74,741 planned, 31,366 trial
     - not run
     - as r01
   * - :doc:`r04 <r04_split_pipeline>`
     - 93f4380, 2000e7c
     - detailed placement with setup repair
     - -0.74
     - -55
     - not run
     - not run
     - not run
     - 1,748,436 (61%) before repair, +0.2% after
   * - :doc:`r05 <r05_edge_flash_rows>`
     - 93f4380, ee0b51b before the stagger
     - global route trial on the placement
     - -0.80
     - -188
     - not run
     - 11,214
     - not run
     - not measured
   * - :doc:`r06 <r06_capture_regions>`
     - 93f4380, ee0b51b
     - detailed placement stopped (failed)
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - not measured
   * - :doc:`r07 <r07_staggered_pairs>`
     - b67834a, 2fb0850
     - global route trials on the placement
     - -0.26
     - -3.0
     - not run
     - 18,522; 500 with less reserved on Metal2 and Metal3
     - not run
     - not measured
   * - :doc:`r08 <r08_staggered_full_flow>`
     - 9a2571c, 0ab8668 to 9b7b777
     - detailed routing, unfinished (20,903 violations after its second pass)
     - +0.02 after the clock tree; -2.88 at global route without repair
     - 0 after the clock tree; -224 at global route
     - +0.05 after the clock tree
     - 0
     - not judged
     - 1,720,434 with SRAMs (65%) after the clock tree
   * - :doc:`r09 <r09_clock_tree_trial>`
     - 93f4380, r04 placement with this flow's clock-tree stage
     - clock tree with two rounds of setup and hold repair
     - -3.75
     - -253
     - met
     - not run
     - not run
     - not measured
   * - :doc:`r10 <r10_clock_tree_route_trial>`
     - 93f4380, r05 placement with this flow
     - global route, stopped unconverged
     - -0.76 after the clock tree
     - -5.5
     - -0.10 at the fast corner (``scan_out[1]``)
     - 33,044 and falling slowly when stopped
     - not run
     - not measured
   * - :doc:`r11 <r11_quiet_tree>`
     - 9a2571c, c43011b and 55d9424
     - GDS without the routed repair, sign-off run
     - +0.30 after the clock tree; -0.04 at global route; -9.32 routed
     - -0.08 at global route; routed: 940 endpoints miss
     - +0.05 after the clock tree; -4.53 routed (slow corner)
     - 70
     - 0 router markers, 8 antenna nets
     - 1,765,747 with SRAMs (67%) at global route
   * - :doc:`r12 <r12_gated_control>`
     - e7ca4fd, c43011b
     - global route, stopped with 2,084 overflows
     - 0.00 after placement; +0.30 after the clock tree
     - 0
     - +0.05 after the clock tree
     - 2,084
     - not run
     - not measured
   * - :doc:`r13 <r13_frozen_rtl>`
     - e7ca4fd, e636314
     - GDS and full sign-off run (``make signoff``)
     - -1.54 routed (slow corner); +0.31 at global route
     - -68.9 routed
     - -0.013 at the fast corner (one endpoint)
     - 62
     - 0 router markers, 0 DRC, LVS clean, 29 antenna nets
     - 1,218,146 without SRAMs (67.7% with SRAMs)
   * - :doc:`r14 <r14_second_repair_trial>`
     - e7ca4fd, e636314 with a second routed repair by hand
     - GDS, partial sign-off (slack, electrical, clocks, antenna, routing)
     - -0.83 routed (slow corner)
     - -15.3 routed
     - +0.005
     - as r13
     - 0 router markers, 31 antenna nets; DRC not run
     - as r13
   * - :doc:`r15 <r15_wall_buffers>`
     - e7ca4fd, 56e67fa
     - GDS and full sign-off run (``make signoff``)
     - -0.64 routed (slow corner); -0.12 at global route
     - -12.6 routed
     - -0.055 at the fast corner (one endpoint)
     - 75
     - 0 router markers, 0 DRC, LVS clean, 0 antenna nets
     - 1,221,770 without SRAMs
   * - :doc:`r17 <r17_correlation>`
     - e7ca4fd, 54ebd94 (r15 with the locked outline)
     - routed database with two repair rounds; correlation study
     - -1.86 routed before repair (-2.62 with sign-off's parasitics); -0.12 at global route
     - -17.76 routed before repair
     - -0.03 before repair
     - 75
     - 0 router markers
     - as r15
   * - :doc:`r18 <r18_fitted_rc_trial>`
     - e7ca4fd, f0c9210 and a second attempt
     - global route, stopped
     - -3.97 at global route (fitted RC)
     - -161.2 at global route
     - +0.05 after the clock tree
     - 1,421, then 165
     - not run
     - 1,244,700 without SRAMs after the tree (first attempt)
   * - :doc:`r19 <r19_per_side_tree>`
     - e7ca4fd, 7cb61ad
     - GDS, partial sign-off (slack, clocks, electrical, antenna, routing)
     - -0.052 routed (slow corner, 1 endpoint); -0.59 routed before repair; -1.04 at global route
     - -0.05 routed
     - met at every corner (+0.0035)
     - 85
     - 0 router markers, 0 antenna nets; DRC and LVS not run; grid fails (F0 and F1 VDDARRAY!)
     - not measured
   * - :doc:`r20 <r20_bus_regions>`
     - e7ca4fd, 5194510
     - full sign-off
     - +0.015 routed (slow corner); -0.38 routed before repair; -0.23 at global route
     - 0 routed
     - met at every corner (+0.032)
     - 0
     - 0 DRC; 2 Metal5 shorts (LVS short) from the routed repair's reroute
     - 1,226,885 without SRAMs
   * - :doc:`r21 <r21_routed_repair>`
     - e7ca4fd, d3b54a4
     - full sign-off
     - -0.053 routed (slow corner, 4 endpoints); -0.14 routed before repair; -0.17 at global route
     - -0.12 routed
     - met at every corner (+0.019)
     - 0
     - 0 DRC, 0 router markers, LVS clean
     - 1,221,924 without SRAMs
   * - :doc:`r22 <r22_third_repair_round>`
     - e7ca4fd, 5703e02 (one more round on r21)
     - full sign-off
     - -0.075 routed (slow corner, 2 endpoints)
     - -0.13 routed
     - met at every corner (+0.013)
     - 0
     - 0 DRC, 0 router markers, LVS clean
     - 1,226,367 without SRAMs
   * - :doc:`r23 <r23_fourth_repair_round>`
     - e7ca4fd, 1d6f763 (one more round on r22)
     - full sign-off, SIGNOFF PASS
     - +0.090 routed (slow corner)
     - 0 routed
     - met at every corner (+0.020)
     - 0 (run r21)
     - 0 DRC, 0 router markers, LVS clean
     - 1,226,709 without SRAMs
   * - :doc:`r24 <r24_clean_checkout>`
     - e7ca4fd, 96d4184 (clean checkout, ``make signoff``)
     - full sign-off, SIGNOFF PASS
     - +0.101 routed (slow corner); -0.17 at global route
     - 0 routed
     - met at every corner (+0.023)
     - 0
     - 0 DRC, 0 router markers, LVS clean
     - 1,227,286 without SRAMs
   * - :doc:`r25 <r25_walk_redesign>`
     - 345b4b6 (branch ``b2-attempt-3``), d4f18a1
     - placement, stopped at the clock tree
     - -1.49 after the placement repair (ideal clock)
     - -1,174
     - not run
     - not run
     - not run
     - starting utilization 52.92%
   * - :doc:`r26 <r25_walk_redesign>`
     - e8abe7a (branch ``b2-attempt-4``), d8ac447
     - detailed route, stopped
     - -1.31 after the clock tree; -1.39 at global route
     - -134 after the clock tree
     - met after the clock tree (+0.04)
     - 0
     - not run
     - starting utilization 52.94%
   * - :doc:`r27 <r25_walk_redesign>`
     - b7fb034 (branch ``b2-attempt-5``)
     - detailed route, stopped
     - -1.22 after the clock tree; -1.61 at global route
     - -130.5 at global route
     - not run
     - 0
     - not run
     - starting utilization 53.01%
   * - :doc:`r28 <r25_walk_redesign>`
     - 013fd6d (branch ``b2-attempt-6``)
     - clock tree, stopped
     - -0.82 after the placement repair; -1.23 after the first tree repair pass
     - -3.63 placed
     - not run
     - not run
     - not run
     - starting utilization 52.98%
   * - :doc:`r29 <r25_walk_redesign>`
     - d4993ff (timing-driven placement)
     - routed repair, stopped by GRT-0703
     - -0.26 at global route; -0.33 routed before repair
     - -1.82 at global route
     - not run
     - 0
     - 0 router violations
     - starting utilization 52.98%
   * - :doc:`r30 <r25_walk_redesign>`
     - 218e283
     - routed repair, stopped in round 2
     - -0.33 routed before repair; -1.18 after round 1
     - -35.53 after round 1
     - +0.02 after round 1
     - 0
     - 0 router violations
     - starting utilization 52.98%
   * - :doc:`r31 <r31_grt_slew_limit>`
     - 59963c8 (RTL), a361dd8 (flow), signed off from 519eece
     - full sign-off, SIGNOFF PASS
     - +0.232 routed (slow corner); +0.267 at global route
     - 0 routed
     - met at every corner (+0.031)
     - 0
     - 0 DRC, 0 router violations, LVS clean
     - 1,277,030
   * - :doc:`r32 <r32_overflow_hold>`
     - d047325 (RTL), a361dd8 (flow)
     - global route, stopped
     - -0.474 at global route; -0.52 after the tree
     - -5.20 after the tree
     - +0.05 after the tree
     - 0
     - not run
     - starting utilization 53.01% (misses 52% within 1 point)
   * - :doc:`r33 <r32_overflow_hold>`
     - d047325 (RTL), e08317f (flow)
     - global route, from run r32's placement; stopped in detailed routing
     - -0.944 at global route, one endpoint behind a rebuffer chain; -0.98 after the tree
     - -0.9 at global route (endpoint TNS)
     - +0.05 after the tree
     - 0
     - not run
     - starting utilization 53.01%
   * - :doc:`r34 <r34_area_reduced>`
     - 906e9c6 (RTL), 5db9a80 (flow), signed off from 501e3bb
     - full sign-off, SIGNOFF FAIL on clock slew (987 ps at 2 pins)
     - +0.218 routed after one repair round; -0.542 at global route behind a rebuffer chain
     - 0 routed
     - met at every corner (+0.021)
     - 0
     - 0 DRC, 0 router violations, LVS clean
     - 1,243,890 (starting utilization 52.21%)
   * - :doc:`r35 <r35_clock_sink_clone>`
     - 906e9c6 (RTL), 5fc512f (flow), signed off from 5fc512f
     - routed repair again from run r34's detailed route; full sign-off, SIGNOFF PASS (clock slew 94 ps)
     - +0.218 routed after one repair round
     - 0 routed
     - met at every corner (+0.021)
     - 0
     - 0 DRC, 0 router violations, LVS clean
     - 1,243,895 (starting utilization 52.21%)
   * - :doc:`r36 <r36_clean_rebuild>`
     - 906e9c6 (RTL), 5fc512f (flow), from an empty build folder at 77f23f4
     - full flow and sign-off from an empty build folder; SIGNOFF PASS; final database bit for bit run r35's
     - +0.218 routed after one repair round (as run r35)
     - 0 routed
     - met at every corner (+0.021)
     - 0
     - 0 DRC, 0 router violations, LVS clean
     - 1,243,895 (starting utilization 52.21%)
   * - :doc:`r37 <r37_estimate_parting>`
     - 906e9c6 (RTL), run r34's databases; ``make correlation`` from this commit
     - measurement only: estimate's own worst paths timed on the routed database
     - as run r34
     - as run r34
     - as run r34
     - as run r34
     - as run r34
     - as run r34
   * - :doc:`r38 <r38_fault_repairs>`
     - 033a564 (RTL and flow), 12 threads
     - detailed route; the routed repair worsened it in round 1 and stopped on EST-0104 in round 2
     - -1.721 after repair round 1; -0.592 routed before it, -0.19 at global route, -0.53 after the tree
     - -0.74 after the tree
     - -0.377 after repair round 1, +0.036 before it
     - 0 at global route
     - 0 router violations
     - starting utilization 52.47%
   * - :doc:`r39 <r39_repair_rerun>`
     - 033a564 RTL, a9c91b8 flow, 12 threads; one more repair round of e4f2add
     - ``SIGNOFF PASS`` (29 checks)
     - +0.112 at sign-off; -0.592 routed before the repair, as run r38 up to there
     - -0.74 after the tree
     - +0.029 at sign-off (fast corner)
     - 0 at global route
     - 0 router violations
     - 1,269,196 after routing; starting utilization 52.47%
   * - :doc:`r40 <r40_one_commit_signoff>`
     - bd299f1 (RTL and flow), 12 threads; ``make signoff`` from an empty ``build/``
     - ``SIGNOFF PASS`` (28 checks; lock passed from the repository's checkout)
     - +0.112 at sign-off; -0.592 routed before the repair, as run r39 up to there
     - -0.74 after the tree
     - +0.029 at sign-off (fast corner)
     - 0 at global route
     - 0 DRC violations
     - 1,269,205 after routing; starting utilization 52.47%
