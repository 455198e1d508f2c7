Run r25: redesign of the walk preparation for short walks
=========================================================

Design review case B2 found that walks of one or two flashes run far below the pair rate. On the frozen RTL (commit e7ca4fd) the ``short_walks`` run measures 76 and 150 pairs per 1,000 cycles, 152 and 300 at 32-slice scale against 950. A walk starts, the head is popped a cycle later, the next head is captured and checked against the builder time, and only then does the index search it in five passes through its comparator bank (effective start, window end, and the window end less one, two and three drift-bin widths), followed by the mask, encode and count stages. The next walk therefore starts 11 to 13 cycles after the previous one, and at most two record credits are ever in use.

Three RTL changes were tried, each on a branch of its own and measured with the RTL bench (``make check-short-walks``, the twelve bench runs) and with synthesis and floorplan for the starting utilization, whose limit is 52% within one point. The third was then taken through placement.

.. list-table::
   :header-rows: 1

   * - Attempt (branch, commit)
     - Change
     - Short walks, 32-slice scale
     - Starting utilization
     - Result
   * - frozen RTL (main, e7ca4fd)
     -
     - 152 and 300
     - 52.03%
     - misses the rate
   * - 1 (``b2-attempt-1``, 2c119a4)
     - match output and record credits at eight, as the review suggested
     - 152 and 300
     - 52.69%
     - misses the rate, since the credits were never the limit
   * - 2 (``b2-attempt-2``, 25eb52d)
     - the cluster behind the head captured and searched while the head waits, two result entries
     - 304 and 590
     - 52.17%
     - misses the rate, since the five bank passes keep searches at least five cycles apart
   * - 3 (``b2-attempt-3``, 345b4b6, 910d8e7, b855bc8)
     - a two-pass search, the drift bin formed from the flash timestamp looked up through the index's tail-timestamp selection, six clusters prepared ahead through a look-ahead port on the cluster queue, eight match-output entries, and a forced horizon check when the horizon moves into another 2^20-tick block or a flash waits on a full store
     - 954 and 976
     - 52.92%
     - meets the rate and the utilization, misses timing at placement

Attempt 3 keeps every record bit-exact against the model, and the bench's twelve runs, coverage and mutants pass on it (``signoff run --only design,bench,coverage,mutants`` on commit 910d8e7). One new control-logic mutant survived (``~force_horizon`` held at 1 in ``search_ready``), and commit b855bc8 adds a last phase to the ``wrap`` run that kills it by hand: 64 clusters 2^18 ticks apart keep the searches back to back while the horizon passes a stored flash by more than 2^23. The mutant draw was not run again after that commit. Commit 910d8e7 also corrects the ``short_walks`` stimulus, whose second part sent its clusters before its hits because the count of taken hits ran on from the first part, so that the first walk waited about 180 cycles for the builder. Before the correction attempt 3 measured 928 for two-flash windows, and the frozen RTL measures 152 and 306 with it.

A trial ``make signoff`` of attempt 3 (commits 345b4b6 and 910d8e7, seven threads) was stopped at the clock-tree stage, because placement had already shown that the RTL does not meet the clock:

::

    die_size: ... starting utilization 52.92%
    [INFO RSZ-0038] Inserted 8441 buffers in 1597 nets.

.. list-table:: Setup after the placement repair, slow corner, ideal clock
   :header-rows: 1

   * - Endpoints
     - Frozen RTL (run r24)
     - Attempt 3
   * - worst slack
     - -0.02 ns
     - -1.49 ns (``u_scorer.prepare_start``)
   * - total negative slack (the flow's report)
     - -0.05 ns
     - -1,174 ns
   * - violating endpoints in ``clk``
     - not counted
     - 16 ``prepare_start``, 16 ``search_end``, 129 flash-builder ``charge_sum``, 28 ``match_data``, 26 ``tail_part`` and others

The worst path runs from ``u_scorer.entry_state`` through about 40 levels of logic, the choice among the six prepared entries, to the prepare registers (6.6 ns of logic before the repair added a chain of 13 buffers to it). The lookup into the tail-timestamp selection and the drift-bin subtract in front of the voxel address follow. Paths in units that the change did not touch, such as the flash builder's accumulators, also got worse, and it was not settled whether the repair gave up after spending itself on the scorer or the new wires pulled the placement apart.

B2 therefore stays open on the design that is signed off. The redesign needs its new paths pipelined (the entry choice, the look-ahead port, the lookup decode and the drift-bin subtract), within the 0.08 points of utilization that attempt 3 leaves, and then a full flow run with sign-off. Not run on attempt 3: clock tree, routing, gate-level simulation, power and the own checks other than outline and short walks.

Attempt 4 and run r26
---------------------

Branch ``b2-attempt-4`` (commits eca2214 to 4436aed) pipelines the capture of attempt 3: the timestamp and late flag of the next cluster are registered a cycle ahead of the capture, the window, builder and horizon comparisons take their terms in carry-save form, the drift bin is one carry-save subtraction from the looked-up flash time, and the match output steps its head register on each load. At placement the clk group read +0.07 ns with placement parasitics and -0.17 ns in the flow's report (against -1.93 ns for attempt 3), at 52.94% starting utilization, with short walks still at 954 and 976 and the scoring latency at 11 cycles. A variant that also looked up late and empty heads placed worse (-0.25 ns, with the misses in the flash builder and the cluster queue, which it does not touch) and was taken back.

Run r26 took the RTL of commit e8abe7a (that of eca2214) through ``make signoff`` on the flow of commit d8ac447 (eight threads). Timing fell away after placement, so the run was stopped in detailed routing:

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - Run r24 (frozen RTL)
     - Run r26 (attempt 4)
   * - After the clock tree
     - -0.22 ns, TNS -0.39 ns
     - -1.31 ns, TNS -134 ns
   * - Global route after its repair (overflow)
     - -0.17 ns (0)
     - -1.39 ns (0), 7.22 m of wire against 7.02 m

The failing paths after the clock tree were not read. On attempt 4 (commit 4436aed) ``signoff run --only design,bench,coverage,mutants`` passes design and bench (15 of 15) and fails coverage, because the coverage build of the bench stops in the compiler with 558 duplicate symbols from commit b855bc8 on (the wrap run's new phase; commit 910d8e7 builds). One mutant survives without a new test (``below_clear[42]`` held at 0 in ``g_join[42].kept`` of ``fm_flash_index.sv``), which needs a full-store overwrite of that slot in the cycle of a forced horizon check. The branch's own run record is named ``r24_walk_preparation.rst``, a number that main gives to the clean-checkout run. The next step is to read those paths (the clock-gate enables of the new registers and the look-ahead port are the first suspects), since the design places at the clock but loses 1.2 ns more than the frozen RTL between placement and the clock tree.

Attempt 5 and run r27
---------------------

The failing paths of run r26 after the clock tree were read on its ``4_cts.odb`` with placement parasitics (-0.93 ns, 194 endpoints). Every one but the flash builder's gate enables started at ``u_scorer.entry_count[3]``:

::

    u_scorer.entry_count[3]/Q  clock 3.654 ns (unit gate, then entry gate)
      or2, nor4, nor2b, nor2, a21oi          empty test of the first entry, start
      24 repeaters, 2.8 ns                   to the credit counter in the match output
      xnor2, xnor2                           u_match_output.credits[0]/D, clock 2.202 ns
    slack -0.926 ns; 80 endpoints of u_flash_index.tail_part through the head lookup at -0.72 ns

Attempt 5 (commit b7fb034) counts the record credits in the scorer, from its own start and the match output's registered ``credit_return``, and keeps each entry's empty and single-flash tests in registers written with its count. Records, the twelve runs and ``short_walks`` (954 and 976) are unchanged. Run r27 (``make signoff`` on commit b7fb034, eight threads, 53.01% starting utilization) removed those paths but lost as much elsewhere, and was stopped in detailed routing. After the tree the worst were the flash builder's issue select from ``head_word`` (-1.06 ns, 64 endpoints, its launch clock 0.6 ns late behind the port-register delay cells) and the scorer's fetch gates from ``entry_state`` (-0.92 ns). Both paths carry repeater chains of buf_1 cells of up to 3 ns between logic of one cone, which wirelength-driven global placement had pulled apart.

Attempt 6, runs r28 and r29
---------------------------

Commit 013fd6d keeps the count of entries in use (the used entries are always the lowest, so the count is the first free entry) and the queue depth of the next fetch in registers, and moves the one-bit fetch flag to the free clock in place of its own gate. Commit d4993ff makes global placement timing-driven (``GPL_TIMING_DRIVEN = 1``). Both runs are ``make signoff`` in fresh clones, six threads each, side by side.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - Run r24 (frozen RTL)
     - Run r27 (attempt 5)
     - Run r28 (013fd6d)
     - Run r29 (d4993ff, timing-driven)
   * - After the placement repair (flow report)
     - -0.02 ns, TNS -0.05 ns
     - -0.63 ns, TNS -2.98 ns
     - -0.82 ns, TNS -3.63 ns
     - 0.00 ns, TNS 0.00 ns
   * - After the clock tree
     - -0.22 ns, TNS -0.39 ns
     - -1.22 ns, TNS -88.5 ns
     - -1.23 ns after the first repair pass, stopped
     - -0.24 ns, TNS -1.08 ns
   * - Global route after its repair (overflow, wire)
     - -0.17 ns (0, 7.02 m)
     - -1.61 ns, TNS -130.5 ns (0, 7.17 m)
     - not run
     - -0.26 ns, TNS -1.82 ns (0, 7.16 m)

Run r29 detailed-routed with 0 violations and read -0.33 ns (TNS -0.95 ns) before its routed repair, whose first round stopped in the incremental global route after a buffer removal (``GRT-0703`` at ``flow/eco.tcl`` line 179). Commit 218e283 runs that repair with ``-skip_buffer_removal``. The machine that held run r29 was then replaced, and its databases were lost.

Run r30 is ``make signoff`` on commit 218e283 in a fresh clone, six threads. It repeats run r29 to the routed database exactly (placement 0.00 ns, -0.24 ns after the tree, -0.258 ns at global route, 0 routing violations, -0.33 ns and TNS -0.95 ns before the repair). Its first repair round buffered 146 SRAM inputs at their pins and 110 slow nets beside their drivers and rerouted 398 nets, and the routed result read worse:

::

    eco: routed, before repair         (round 2)
    worst slack max -1.18
    worst slack min 0.02
    tns max -35.53

The run was stopped in the second round, because run r31 (``runs/r31_grt_slew_limit.rst``) had already routed the same RTL at +0.29 ns. Why the first round lost 0.85 ns was not found. Run r24 showed the same pattern, from -0.14 ns before its first round to -2.57 ns after it, and recovered over the next three rounds. The round's own estimate read -0.217 ns after its repair, so the rerouted nets part from it by far more than the global-route estimate parts from routing, and the many new buffers at the SRAM pin edges are the first suspect.
