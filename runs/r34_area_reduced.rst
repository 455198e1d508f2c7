Run r34: the overwrite hold on the area-reduced RTL
===================================================

Run r34 lays out the RTL that ends the overflow-count miss (``make check-overflow-race``): the overwrite hold of commit 35c5b0c, which run r32 took to 53.01% starting utilization, and the two area reductions of branch ``b2-area`` that bring it back under 53% (``runs/r32_overflow_hold.rst``, Run r34). The flow is run r31's with the clock-gate delay (commit e08317f) and the rebuffer-chain removal after the tree (commit 540f797), both found on runs r32 and r33, and, from the routed repair on, two steps added during this run (below). It ran as ``make gds NUM_CORES=8`` in the clone ``/work/r34``, from commit 906e9c6 to the routed repair, and restarted once from the placed database after its make was stopped at the tree.

RTL and function
----------------

On the merge of branch ``b2-area`` into the records of ``main`` (commit 1bd990c), ``.ci/run`` with an empty home passes: lock, design (14 of 14), bench (15 of 15), coverage (4 of 4) and mutants (2 of 2), ``check-floorplan`` at 52.21% and ``check-place`` in every mode, and ``signoff --early`` on the placed database. On the placed netlist of this run, ``make check-scan`` shifts all eight chains intact (1,347 to 1,348 cycles, 10,781 scan flops) and ``make check-gating`` reads 99.9% of flip-flops behind a clock gate (10,768 of 10,783).

Layout
------

.. list-table::
   :header-rows: 1

   * - Slow corner, flow's own figures
     - Run r31 (main before the hold)
     - Run r32 (hold, 53.01%)
     - Run r34 (hold, area-reduced)
   * - Starting utilization (52% within 1 point)
     - 52.98%
     - 53.01%, ``check-floorplan`` fails
     - 52.21%
   * - After the placement repair
     - 0.00 ns
     - +0.09 ns
     - +0.04 ns
   * - After the clock tree
     - -0.24 ns, TNS -1.08 ns
     - -0.52 ns, TNS -5.20 ns
     - +0.28 ns, hold +0.05 ns
   * - Slew repair at global route
     - 2,101 misses, 1,453 buffers
     - 2,354 misses, 1,428 buffers
     - 2,073 misses, 1,476 buffers in 1,125 nets, +1.4% area (2,274 s)
   * - Before the timing repair at global route
     - -0.940 ns, 143 endpoints
     - -0.601 ns, 202 endpoints
     - -0.315 ns, 116 endpoints
   * - Global route after its repair (stage report)
     - +0.267 ns
     - -0.474 ns, 96 endpoints
     - -0.542 ns, TNS -0.604 ns, one path behind a 39-rebuffer chain (below); hold +0.018 ns
   * - Global-route overflow, wire
     - 0, 7.16 m
     - 0, 7.56 m
     - 0, 7.16 m
   * - Detailed route
     - 0 violations, 2 h 43 min
     - not run
     - 0 violations, 58 min (the route stage with its antenna repair 1 h 27 min), 5.70 m

The clock tree stage took 1 h 18 min, of which about 50 minutes went to ``clock_port_balance``: 47 port registers of ``u_flash_builder.spare_word`` stood at -0.301 to -0.302 ns from the mean against its 0.30 ns window, and each was tried alone for a delay cell and left without one. The step does what it should; its run time on registers that end within a few picoseconds of the window is a weakness of the flow, not changed here. The clock-gate delay moved the tail registers as on run r33 (``u_gate_open1``, 12 registers, -0.378 to -0.066 ns from the mean with one delay cell; ``u_gate``, 84 registers, -0.551 to -0.041 ns with two), and the chain removal after the tree found no chain.

The rebuffer chain of the global-route repair
---------------------------------------------

The stage report of global route read -0.54 ns on one path, although the setup repair's own last line read +0.045 ns:

::

    Startpoint: u_flash_builder.decide_time[1]$_DFF_PN0_
    Endpoint: u_flash_builder.flash_time[1]$_DFF_PN0_
      3.68 ^ u_flash_builder.decide_time[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      4.08 ^ u_flash_builder.decide_time[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      4.27 ^ rebuffer29540/X (sg13g2_buf_1)
      4.43 ^ rebuffer29539/X (sg13g2_buf_1)
      ...                                  (39 single-load rebuffers)
     -0.54   slack (VIOLATED)

Without the chain the path is a direct wire between two neighbouring registers with 5.77 ns of slack (read on the stage's database with the chain taken out, placement estimate; setup +0.27 ns and hold +0.03 ns over the design). The setup repair at global route had strung the chain: the removal after the tree (commit 540f797) does not run at that stage, and the routed repair does not take buffers out (``-skip_buffer_removal``, because of run r29's GRT-0703). Rerunning global route with a removal there would have cost the 1 h 22 min stage and detailed routing again, so the chain is taken out by the routed repair instead, as a scripted step of ``flow/eco.tcl`` (commit a41a461): each chain of four or more single-load rebuffers goes whole, its loads move to the net that feeds it, and its cells and nets are deleted rather than merged by ``remove_buffers``. On the global-route database, that step and the incremental reroute read -0.02 ns setup (three clock-gate enables of ``u_flash_builder``) and +0.02 ns hold.

The first repair round with that step stopped at its first buffer insertion after the removal:

::

    eco: 1 rebuffer chains of four or more taken out (39), 2 loads moved to their source nets
    [ERROR EST-0104] inconsistent parasitics state

The cells and nets deleted through the database pass the parasitics estimator by. Commit 5db9a80 estimates the parasitics again and reads the extracted wires again after a removal, and the round was started again from the routed database.

Routed repair
-------------

::

    eco_slack: setup -0.530 ns, hold -0.038 ns, margins 0.05 and 0.01 ns, unmet
    eco: routed, before repair
    worst slack max -0.53
    worst slack min -0.04
    eco: 1 rebuffer chains of four or more taken out (39), 2 loads moved to their source nets
    eco: after the rebuffer chains were taken out
    worst slack max 0.23
    worst slack min -0.04
    eco: 3 SRAM inputs buffered at their pins
    [INFO RSZ-0038] Inserted 25 buffers in 15 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 21 endpoints with hold violations.
    eco: 40 cells added, moved or resized, 31 nets rerouted

The round rerouted its 31 nets and repaired the antennas on them (5 nets before, 0 after), and the next slack check ended the repair:

::

    eco_slack: setup 0.218 ns, hold 0.021 ns, margins 0.05 and 0.01 ns, met
    eco: met before round 2, no further round

The round's fanout repair (25 buffers in 15 nets) is the step that cost run r30 0.85 ns; here the database after it met both margins.

Sign-off
--------

``signoff run signoff/inconnu_fm.toml -D work=/work/r34/build/orfs --record -j 8`` from ``main`` at commit 501e3bb (code as at commit d19ef11), 71 minutes:

::

    PASS  slack        39 of 39 items passed
    FAIL  clocks       8 of 10 items passed
            fail slew/func/typ_1p20V_25C: 987.11 ps (at most 150), u_vis_table.read_pending[1]$_DFF_PN0_/CLK; 2 of 10783 pins over
            fail slew/shift/typ_1p20V_25C: 987.11 ps (at most 150), u_vis_table.read_pending[1]$_DFF_PN0_/CLK; 2 of 10783 pins over
    PASS  drc          3 of 3 items passed, 4251 s
    SIGNOFF FAIL inconnu_fm (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.218 ns (slow), +1.87 ns (typical), +2.41 ns (fast); hold +0.122, +0.065 and +0.021 ns; recovery and removal met; IR drop 0.27% on VDD and 0.20% on VSS; 0 DRC markers, LVS clean; port skew within 0.5 ns at every corner (0.403 ns at the slow corner); pair rate 984 at 32-slice scale; 51,075 cells after synthesis, cell area 1,243,890 um2 (run r31: 51,500 and 1,277,030 um2); mutant survivors 6 and 97.

The clock-slew miss
-------------------

Read on the final database with its SPEF (``6_final.spef``, fast corner): the pin's clock comes from ``clkbuf_1_1__leaf_clock_entry_open2_net_regs`` (``sg13g2_buf_8`` at 1,923.8, 914.8 um), which drives two loads, ``u_tp_bus.tp_out_valid`` at (1,933, 1,166 um) and ``u_vis_table.read_pending[1]`` at (1,910, 708 um). The net carries 0.53 pF of wire and 0.01 pF of pins, and the far pin's clock arrives 0.49 ns after the driver's output with 0.93 ns of slew at the fast corner.

``clock_entry_open2_net_regs`` is the clock of four free-running registers at the east end of the pairs (``tp_out_valid``, ``stage_1_valid``, ``read_pending[1]`` and ``read_pending[3]``). The tree builder gave it a root at (1,912, 677 um) and two leaves, each taking a register north and one south of it, 460 um and 250 um apart. The straight line between the north leaf's pins runs in the channel east of the pairs (visibility bank 1 and bank 3 end at x 1,876.9 um), so the wall-buffer step counts no clock net crossing a pair (``wall_buffers: 276 nets crossed a visibility pair (0 clock nets)``), and the routed wire is several times the straight distance. The route of that net was not read. A fix has not been tried: the candidates are a leaf per register for these four, or a repeater by the routed repair on any clock net over the limit. The hold at the pin is met (+0.06 ns at the fast corner on the flow's SPEF).

Own checks and views
--------------------

``make own-checks`` on the final database: PASS (latency 11 cycles; gating 99.9%, 10,768 of 10,783, in the synthesized and the final netlist; power idle 7.5% and quarter 38.8% of 51.1 mW; outline 52.21% and 1.6000:1; scan 1,347 to 1,348 cycles, 10,781 of 10,781 flops; four-state reset; short walks 477 and 488 per 1,000 cycles at 16 slices; overflow race 0 against 0 at every release). ``make views``: every model within 20 ps of flat timing (34 slacks each), mean clock arrival 2.854 ns slow and 1.243 ns fast, on-chip variation 0.213 and 0.089 ns from the input checks. ``make power``: clock tree 20.19 mW, registers 19.84 mW, logic 11.06 mW at full load, SRAMs 24.59 mW (an estimate from their typical model). ``make correlation`` was not run on this database.

Layout picture: ``runs/routed.png`` (``make routed-image`` on ``6_final.odb``).
