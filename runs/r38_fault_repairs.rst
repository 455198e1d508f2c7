Run r38: layout of the repaired RTL
===================================

Run r38 lays out the RTL that mends three faults of release 1.1: a read response lost behind a match stall (commit 47c3ec5), both streams drifting 2^23 ticks past a cluster that waits during a match stall (commit cc44cbe), and an untimed reset assertion at the outputs (commit b0c3be6). It is ``make gds NUM_CORES=12`` in a fresh clone of the repository (``/var/cache/inconnu_fm/r38``) with an empty ``build/``, at twelve threads rather than the eight of runs r34 to r36, to shorten detailed routing.

The first start, at commit daa3d60, stopped in the clock-tree stage::

    Error: cts.tcl, 6 pre_cts: expected one reset synchronizer hold stage, found 2

Each plain flop of the new synchronizer has a tie cell for its unused reset pin, and the tie cell carries the flop's name (``u_reset_sync.reset_hold$_DFF_P__1462``, ``sg13g2_tiehi``). ``flow/pre_cts.tcl`` now takes the hold stage by its clock pin (commit 033a564), and ``make gds`` went on from the placed database, since only the tree stage's inputs had changed. The reset tree was then built as before (1,734 placement buffers taken out, 10,483 loads, five levels).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r38
     - Run r34 (release 1.1's layout)
   * - Synthesis
     - 51,812 cells (1,474,739 um2 with the SRAMs), 2 min 36 s
     - 51,075 cells
   * - Starting utilization
     - 52.47%
     - 52.21%
   * - After the placement repair (flow's own report)
     - -0.03 ns, TNS -0.12 ns
     - +0.04 ns
   * - Clock tree stage
     - 28 min
     - 1 h 18 min (1 h 38 min in run r36)
   * - ``clock_port_balance``
     - 812 port registers, 192 early by more than 0.30 ns, 19 delay cells (6 registers alone), now -0.279 to +0.451 ns from the mean
     - 47 registers at -0.301 ns each tried five cells and got none
   * - After the tree (flow's own report, 5% OCV)
     - -0.53 ns, TNS -0.74 ns, hold +0.05 ns
     - +0.28 ns, hold +0.05 ns
   * - Global route
     - 0 overflow, 7.94 m of wire, 5 min 37 s
     - 0 overflow, 7.16 m
   * - Global-route stage (route, slew repair, timing repair)
     - 35 min; slew repair 1,733 buffers in 1,274 nets (16 min); 202 setup endpoints before the timing repair, -0.812 ns with its 0.3 ns margin
     - 1 h 22 min; 1,476 buffers in 1,125 nets (38 min); 116 endpoints, -0.315 ns
   * - After the global-route repair (5% OCV, global-route parasitics)
     - -0.19 ns, TNS -1.57 ns, hold -0.02 ns (flow's stage report -0.602 ns)
     - -0.542 ns (stage report), behind a 39-rebuffer chain

The tree stage took 28 minutes instead of 98. Its ``clock_port_balance`` step placed a cell for six of the early registers on their own pins, where runs r34 to r36 tried 41 to 47 registers that each missed the window by 1 or 2 ps, and spent most of the stage on them.

After the tree the worst path is the known one into ``u_flash_index.tail_part`` (from ``u_scorer.entry_empty[0]``, launched 0.73 ns later than it is captured, with a ``sg13g2_nand4_1`` driving 0.094 pF at 1.7 ns of slew). Without OCV it reads +0.14 ns on the tree-stage database (placement parasitics).

At global route the worst endpoints are ``g_slice[2].u_slice.deviation_select`` (-0.19 to -0.08 ns), a carry chain of the deviation index behind ``expected[1]``, twelve of them within 0.2 ns; the reset recovery paths keep 1.06 ns. With no overflow and about 0.2 ns to recover, against the 0.27 ns by which the estimate read worse than routed in run r37, detailed routing went ahead.

Detailed routing
----------------

Detailed routing reached 0 violations at its 22nd iteration (44,818 after the first, 23 Metal2 shorts and spacings from the 13th to the 15th), with 6.52 m of wire and 553,756 vias. The antenna repair then found 315 nets over an antenna rule, and three rounds of diodes and reroutes (315, 19 and 3 nets) ended at 0 violations. The stage took 2 h 9 min at twelve threads (run r34: 1 h 27 min at eight, run r36: 2 h 0 min), so the extra threads gained nothing here.

The routed database before its repair reads setup -0.592 ns and hold +0.036 ns with extracted parasitics (``scripts/eco_slack.tcl``; run r34: -0.530 ns), with one clock pin over 0.15 ns of slew. The first repair round buffered four SRAM inputs, three output ports and seven slow nets, drove the slow clock pin (``u_tp_bus.stage_1_valid``, 0.158 ns) from a clone of its driver, and repaired 54 setup endpoints (the worst again ``g_slice[2].u_slice.deviation_select``), in 142 changed cells and 152 rerouted nets. Its reroute and two antenna rounds (10 and 2 nets) followed.

Routed repair
-------------

The first round made the database worse. Its setup repair read -0.240 ns on its own estimate (the placement estimate for the 63 buffers it inserted, extracted wires elsewhere), but after the reroute the extraction reads::

    eco_slack: setup -1.721 ns, hold -0.377 ns, margins 0.05 and 0.01 ns, 1 clock pins over 0.15 ns of slew, unmet

The worst path is still ``g_slice[2].u_slice.expected[1]`` to ``deviation_select[14]``, now through a chain of six ``sg13g2_buf_1`` rebuffers that the round inserted (``rebuffer30978`` to ``rebuffer30983``, 1.3 ns together, one of them driving 0.089 pF at 0.57 ns of slew). The two hold misses (-0.38 ns at ``u_vis_table.read_pending[1]/D``, -0.31 ns at ``u_tp_bus.stage_1_valid/D``) are the two ends of the round's clock-pin clone: ``stage_1_valid/CLK`` (0.158 ns of slew) moved to ``clock_sink_clone_0``, and ``read_pending[1]`` stayed on the clone's source, ``clkbuf_1_0_0_clock_entry_open2_net_regs``. The round's hold repair, which ran after the clone on estimated wires, found no hold violation. A clock pin over 0.15 ns is still there after the reroute.

The second round took out five rebuffer chains (6, 4, 13, 4 and 30 cells, -1.72 to -1.19 ns) and then stopped::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 248 EST-0104

at the first buffer of its slow-net step, after the re-estimate and the second reading of the extracted wires that follow a removal (the reading warns of the deleted nets and instances). ``make`` stopped there, so the repaired database, GDS and sign-off were not made. The unrepaired routed database (``5_2_route.odb``) is kept in the run's folder, with the trial's round 1 below as ``5_2_route_eco_in.odb``.

One trial followed, not committed: the same repair from the unrepaired routed database with ``sg13g2_buf_1`` kept out of it (``set_dont_use`` before ``repair_design`` and ``repair_timing`` in ``flow/eco.tcl``). Round 1 read -0.250 ns on its estimate and, after its reroute and two antenna rounds (12 and 1 nets)::

    eco_slack: setup -1.279 ns, hold -0.461 ns, margins 0.05 and 0.01 ns, 1 clock pins over 0.15 ns of slew, unmet

and round 2 stopped on EST-0104 at the same line, after taking out six rebuffer chains. So the ``buf_1`` buffers are not the whole cause. On the trial's database the worst path is the same one, now with a ``sg13g2_o21ai_1`` (``_49648_``) driving 0.053 pF at 0.83 ns of slew and a ``sg13g2_nand4_1`` into a three-buffer wire, launched 0.56 ns later than it is captured, and the hold misses are the same two registers (-0.46 and -0.45 ns). The change was taken back.

Three faults of the routed repair, none fixed yet. Its setup repair decides on estimated wires for the cells that it adds or moves, and after the reroute the same paths are 0.7 to 1.1 ns slower than before the round, with or without ``sg13g2_buf_1`` (the weakness that run r30 showed with a fanout buffer). The clock-pin clone moves the clock of two registers by more than their hold margin once it is routed, which the estimate does not show. And the second round stops on EST-0104, which the estimator raises when an incremental step (here ``insert_buffer``) begins while nets that the script edited through the database are still marked for re-estimation. The next step is to rerun the routed repair from ``5_2_route.odb`` once these are fixed.

Repair steps tried on the unrepaired database
---------------------------------------------

The unrepaired routed database was then read with its extracted wires (``scripts/write_spef.tcl``) in probe sessions. Its worst setup endpoints are the fifteen ``g_slice[2].u_slice.deviation_select`` registers (-0.592 ns) and three of ``u_flash_index.tail_part``. Their launch, ``expected[1]``, is clocked at 3.389 ns through the north side of the first wall and two clock-delay cells, and their capture at 2.830 ns (early, derated) through its south side; the two paths part at the clock root, so the path carries 0.26 ns of skew and 0.30 ns of on-chip variation. The 35 fanout misses that ``repair_design`` split in round 1 were nets over 8 loads only with their antenna diodes, and the slowest load pin of the database (2.72 ns) sits at the end of a 0.77 pF wire from a ``sg13g2_buf_8`` whose output sees 0.14 ns, which ``repair_design`` does not see on its straight estimate.

The repair was changed in a clone of the repository, with these steps: setup repaired by sizing and pin swaps only and hold by buffers at the register inputs, diode-only fanout nets left out of ``repair_design``, wires of 200 um or more whose slowest load is over 1.5 ns split by a ``sg13g2_buf_8`` halfway, and a buffer or delay cell at the clock pin of each register that misses setup, as long as the paths that it launches keep the margin (``clock_setup_mend`` in ``flow/eco_clock.tcl``). From the unrepaired database, round 1 read::

    eco_slack: setup -0.074 ns, hold -0.578 ns

with two clock pins over 0.15 ns. The hold misses (``u_vis_table.read_pending[1]``, ``u_tp_bus.stage_1_valid``) came from the clock-pin clone, whose 490 um branch put 0.44 pF on the ``sg13g2_buf_8`` of the net above. With clone names kept unique over rounds (round 2 had stopped on a name that round 1 had taken) and the driver above each clone made a ``sg13g2_buf_16``, ``make eco-round`` read::

    eco_slack: setup +0.069 ns, hold +0.001 ns

with three clock pins over 0.15 ns at the slow corner: ``deviation_select[7]`` (0.161 ns, its delay cell legalized 56 um away) and ``u_tp_bus.stage_1_valid`` and ``tp_out_valid`` (0.325 and 0.210 ns), which ``clock_port_mend`` had moved to a net whose driver stands about 520 um away. A third round on a copy, with a step that deleted buffers without loads, stopped on EST-0104 at its next buffer insertion; the step deleted the tree's load-balancing cells and was dropped. The machine was then replaced, and the run's databases were lost before the third round was run again. The steps went to ``main`` in commit a9c91b8, with two more: ``clock_port_mend`` moves a late port register only to a net driven within 150 um, and a clock pin more than 200 um from its driver is cloned even when its net has already lost a load in the round. Run r39 lays the same RTL out again with them.

Not run: GDS, ``signoff``, the own checks, ``make views`` and ``make power``.
