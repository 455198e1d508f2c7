Run r04: split lookup, tree and comparators
===========================================

The RTL of commit 93f4380 was placed with the flow of commit 2000e7c (``WORK_HOME=build/orfs_r03``, 6 threads). Compared with r02, the count compare and the adder tree have stages of their own, the index comparators are split over two cycles, the engine's idle flag and the configuration reads are registered, and the builder reads its accumulators through registered one-hot selects.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r04
   * - Synthesized cells (without buffers)
     - 105,215 (52,361)
     - 107,451 (53,268)
   * - Flip-flops, clock gates, share behind a gate
     - 9,985, 528, 97.0%
     - 10,605, 535, 97.0%
   * - Die and starting utilization
     - 2,140.80 x 1,338.12 um, 51.98%
     - 2,165.28 x 1,353.24 um, 51.96%
   * - WNS before setup repair
     - -5.59 ns
     - -3.79 ns
   * - WNS and TNS after placement (mode ``func``)
     - -2.34 ns and -2,006 ns
     - -0.74 ns and -55 ns
   * - Violating endpoints after repair (flow mode)
     - 5,182
     - 385

The repair ends with ``RSZ-0062 Unable to repair all setup violations`` at -0.689 ns, and the final legalization leaves -0.74 ns.

Worst path of each failing unit, mode ``func``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Logic cells and buffers
     - Path
   * - ``u_flash_index``
     - -0.74
     - 8 and 2
     - ``tail_mark[51]`` to ``overwritten_time[12]``
   * - ``g_slice[*]``
     - -0.69
     - 11 and 6
     - ``g_slice[24].u_slice.entry[2]`` to ``penalty[4]``
   * - ``u_config``
     - -0.68
     - 9 and 2
     - ``half_select[6]`` to ``response_value[16]``
   * - ``u_flash_builder``
     - -0.52
     - 27 and 7
     - ``convert_first`` to ``total[20]``
   * - reset recovery
     - -0.47
     - buffer tree
     - ``u_reset_sync.stage_2`` to ``u_match_output.g_entry[0].word[10]/RESET_B``

Every other unit has at least 0.46 ns of slack (SRAM capture 0.46 ns, queue 0.56 ns, scorer 0.85 ns, tree 1.26 ns).

Diagnosis
---------

The worst slack is now within 0.38 ns of the issue's bar of -0.36 ns at placement. Three of the five paths are 64-way selections (the overwritten timestamp picked by the one-hot tail mark, the penalty lookup, the visibility half read), where the select reaches hundreds of inputs. The builder's total is a 21-bit accumulation after the log2 conversion in one cycle, and the reset net still reaches 10,600 reset pins through repair_design's buffers.

Next
----

The overwritten timestamp can be captured from the flash row that the store reads anyway, or one cycle after the mark. The builder's total and the configuration read each take one more register. The reset net gets a buffer tree of its own before placement. Hold, the clock tree and routing were not run, and the floorplan change of run r03 is still to come.
