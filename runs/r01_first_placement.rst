Run r01: first synthesis and placement
======================================

The first full RTL (commit e395ad8) was taken through synthesis, floorplan, scan swap and placement with the flow of the same commit. The run decided the RTL timing work that followed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 105,914 (52,158 without buffers)
   * - Flip-flops and clock gates
     - 9,406 and 488
   * - Die and core
     - 2,140.80 x 1,338.12 um, core 2,120.64 x 1,315.44 um
   * - Starting utilization
     - 51.90% (cells without synthesis buffers, plus SRAMs)
   * - Utilization after placement and repair_design
     - 61%
   * - Setup WNS and TNS, slow corner, placement parasitics
     - -15.53 ns and -9,678 ns

The timing was read from ``3_5_place_dp.odb`` with ``estimate_parasitics -placement`` in mode ``func``, before any timing repair and with an ideal clock.

Worst path of each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Logic cells and buffers
     - Path
   * - ``g_slice[*]``
     - -15.53
     - 26 and 26
     - ``u_config.deviation_shift[0]`` to ``g_slice[3].u_slice.counted``
   * - ``u_config``
     - -10.17
     - 13 and 10
     - ``u_cluster_queue.packet[46]`` to ``u_config.response_value[9]``
   * - ``u_cluster_queue``
     - -5.02
     - 9 and 11
     - ``u_scorer.walk_active`` to ``u_cluster_queue.entry[997]``
   * - ``u_flash_builder``
     - -3.52
     - 16 and 12
     - ``u_flash_builder.active_bank`` to ``u_flash_builder.write_operand[8]``
   * - ``u_flash_index``
     - -3.43
     - 26 and 11
     - ``u_flash_builder.convert_valid`` to ``u_flash_index.g_reference[3].value[12]``
   * - ``u_selector``
     - -2.95
     - 14 and 5
     - ``u_scorer.pair_valid`` to ``u_selector.record[37]``
   * - ``u_scorer``
     - -0.47
     - 11 and 7
     - ``u_scorer.walk_active`` to ``u_scorer.walk_slot[4]``
   * - ``u_score_tree``, SRAM capture, bus
     - +0.24 or better
     -
     -

Diagnosis
---------

Two causes add up. The slice's edge-4 stage did the deviation index, the band, the 64-entry lookup and the count compare in one cycle, 26 logic levels, while its settings and the penalty table fan out to 16 or 32 slices. The other failing units each had one wide select in the same cycle as deep logic: the configuration read mux over 640 penalty bits, the queue's pop into 16 shift entries, the accumulator read mux over two banks, and the builder time feeding the index comparators. The placement buffers every large fanout with ``sg13g2_buf_1`` chains, and nothing repairs timing before the clock tree, so the chains add half of each path.

Fix
---

The lookup gets a stage of its own and each band gets registered copies of the settings. The configuration read, the queue pop, the accumulator read and the builder time are registered. Timing repair runs after detailed placement, so that the placed figure is judged after sizing.

Not checked in this run: hold, the clock tree, routing.
