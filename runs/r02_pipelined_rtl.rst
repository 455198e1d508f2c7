Run r02: pipelined RTL with setup repair at placement
=====================================================

The RTL of commit c93a210, with the lookup in its own stage and the wide selects registered, was placed with the flow of commit 94b5980, which repairs setup after detailed placement. The flow ran in its own work folder (``WORK_HOME=build/orfs_lead``, 6 threads).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Synthesized cells (without buffers)
     - 105,914 (52,158)
     - 105,215 (52,361)
   * - Flip-flops and clock gates
     - 9,406 and 488
     - 9,981 and 528
   * - Starting utilization
     - 51.90%
     - 51.98%
   * - WNS before setup repair
     - -15.53 ns
     - -5.59 ns
   * - WNS and TNS after placement
     - not repaired
     - -2.34 ns and -2,006 ns
   * - Violating endpoints after repair
     -
     - 5,182

The repair log ends with ``RSZ-0062 Unable to repair all setup violations`` after 1,264 resizes and 214 buffers. The figures are from ``3_5_place_dp.odb`` with placement parasitics at the slow corner, in the flow's mode (``test_mode`` held at 0, ``scan_en`` timed with 2.9 ns).

Worst path of each unit after repair, in mode ``func``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Logic cells and buffers
     - Path
   * - ``u_flash_index``
     - -2.34
     - 21 and 3
     - ``g_reference[1].closed`` to ``below_horizon[22]``
   * - ``g_slice[*]``
     - -2.33
     - 17 and 7
     - ``g_slice[10].u_slice.entry[2]`` to ``counted``
   * - ``u_flash_builder``
     - -2.10
     - 12 and 8
     - ``issue_valid`` to ``drain_value[10]``
   * - ``u_config``
     - -1.68
     - 17 and 8
     - ``u_scorer.walk_active`` to ``register_read_valid``
   * - ``u_score_tree``
     - -1.53
     - 16 and 3
     - ``partial_sum[9]`` to ``sum[5]``
   * - reset recovery
     - -0.92
     - buffer tree
     - ``u_reset_sync.stage_2`` to ``u_config.g_penalty[34].entry_a[3]/RESET_B``
   * - ``u_scorer``
     - -0.48
     - 11 and 5
     - ``walk_active`` to ``stage_last[0]``
   * - ``u_cluster_queue``
     - -0.20
     - 10 and 4
     - ``read_mark[4]`` to ``head_cluster[64]``
   * - selector, bus, SRAM capture
     - +0.32 or better
     -
     -

Diagnosis
---------

The logic depth fell from 26 to at most 21 levels and the worst slack from -15.5 to -2.3 ns, but five units are still 1.5 to 2.3 ns short. Each remaining path is either a comparator bank (the index's 64 horizon comparisons), a 64-entry mux whose 6-bit select fans out to 320 inputs (the slice lookup and the builder's accumulator read), or an adder chain that the area-mapped synthesis builds as a ripple (the tree's second stage). The reset net drives about 10,000 reset pins through ``sg13g2_buf_1`` chains from repair_design, and its recovery check misses by 0.9 ns.

Next
----

The lookup's count compare and the tree's second adder move to stages of their own (the latency limit of 12 leaves 4 cycles), the index comparisons and the builder's read enable are split, the engine's idle flag comes from registers, and the reset net gets a buffer tree built for its fanout. This run does not meet the issue's bar of -0.36 ns at placement.

Not checked in this run: hold, the clock tree, routing, power.
