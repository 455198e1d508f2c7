Run r32: the overwrite hold laid out
====================================

Run r32 is ``make gds`` at eight threads in a fresh clone of branch ``b2-overflow-fix`` (commit d047325). The branch adds one change to run r31's RTL: the flash index holds a forced overwrite while the horizon moves or a horizon check is owed or under way (``horizon_settling`` in ``rtl/fm_flash_index.sv``), which ends the overflow-count miss of ``make check-overflow-race``. The flow is run r31's (commit a361dd8).

Function
--------

``signoff run signoff/inconnu_fm.toml --only function -j 6`` on commit d047325: design (14 of 14), bench (15 of 15), coverage (4 of 4) and mutants (2 of 2) pass, and gate simulation could not run, since no netlist had been built yet. The mutant draw left four survivors: 6 and 99 (the two of earlier draws, argued in ``doc/verification.rst``), 4 (``below_clear[42]`` stuck at 0 in ``g_join[42].kept``) and 93 (``horizon_dirty & horizon_known`` stuck at 0 in ``horizon_settling``). The ``overflow_race`` attempts were not among the twelve runs, so the draw never ran them. Commits df6555a and 41ce275 end the ``windows`` run with those four attempts and with a full ring whose first slot retires in the cycle of a horizon check. Each of the two mutants fails that run on a mutated copy of the RTL, and the draw with that bench leaves only 6 and 99 (96.7% of all, 95% in control logic). Coverage passes with it in CI.

Layout
------

.. list-table::
   :header-rows: 1

   * - Slow corner, flow's own figures
     - Run r31 (7982ba3 netlist)
     - Run r32 (d047325)
   * - Standard cells for the die sizing (buffers left out)
     - 828,116 um2
     - 829,083 um2
   * - Starting utilization (52% within 1 point)
     - 52.98%
     - 53.01%, ``check-floorplan`` fails
   * - After the placement repair
     - 0.00 ns
     - +0.09 ns
   * - After the clock tree
     - -0.24 ns, TNS -1.08 ns
     - -0.52 ns, TNS -5.20 ns
   * - Slew repair at global route
     - 2,101 misses, 1,453 buffers
     - 2,354 misses, 1,428 buffers
   * - Before the timing repair at global route
     - -0.940 ns, 143 endpoints
     - -0.601 ns, 202 endpoints
   * - Global route after its repair
     - +0.267 ns
     - -0.474 ns, 96 endpoints
   * - Global-route overflow, wire
     - 0, 7.16 m
     - 0, 7.56 m

The run was stopped before detailed routing, because timing at global route was far from met and the starting utilization misses its target. CI on the branch (commit d63d820, ``.ci/run`` with an empty home) fails at the same check:

::

    check_floorplan: die and utilization
      ok    die 2086.56 x 1304.10 um, aspect 1.6000 (1.6 within 1%)
      FAIL  starting utilization 53.01% (52% within 1 point)

The flash index alone, synthesized on its own with the typical library, grows by 272 um2 with the hold, and the whole netlist by 967 um2, the rest being the spread of ABC's mapping over the design. The RTL must therefore lose area elsewhere before the hold can join ``main``.

Worst path
----------

Every repair stage ended on the tail lookup registers (``u_flash_index.tail_part``), as in run r31, where they were also the worst endpoints after the tree (-0.239 ns). At global route:

::

    Startpoint: u_scorer.entry_late[0]$_DFFE_PN0P_
    Endpoint: u_flash_index.tail_part[60]$_DFF_PN0_
                      0.06    0.00    3.94 ^ u_scorer.entry_late[0]$_DFFE_PN0P_/CLK
                      0.06    0.00    9.57 v u_flash_index.tail_part[60]$_DFF_PN0_/D
                      0.03    0.00    9.59 ^ u_flash_index.tail_part[60]$_DFF_PN0_/CLK
                                     -0.49   slack (VIOLATED)

The launching entry registers sit behind the scorer's unit and entry clock gates and arrive 0.8 ns after the mean register arrival, while the tree hangs the tail gate (``u_flash_index.u_tail_part_gate``, with its clone ``u_gate_open1``) 0.7 to 0.8 ns before the mean. With the placement estimate, the paths out of the tail registers had 1.9 ns of setup to spare at global route. Run r31's placement left the same path 0.82 ns of slack, and run r32's left none, so the path depends on placement.

Commit e08317f (branch ``b2-tail-skew``) adds ``clock_gate_delay`` to ``flow/clock_delay.tcl`` and calls it in ``flow/post_cts.tcl`` after the port registers are balanced. It puts delay cells in front of each tail gate until its registers reach the mean arrival. On run r32's tree database, before the repair that follows:

::

    clock_gate_delay: u_flash_index.u_tail_part_gate.u_gate_open1 (4 registers) 1 delay cells, earliest from -0.681 to -0.066 ns against the mean
    clock_gate_delay: u_flash_index.u_tail_part_gate.u_gate (92 registers) 2 delay cells, earliest from -0.780 to -0.064 ns against the mean

The worst setup slack there moves from -0.52 to +0.13 ns, and the paths out of the tail registers keep +0.44 ns. Fast-corner hold into them stays at +0.15 ns or more.

Run r33: the clock-gate delay on run r32's netlist
--------------------------------------------------

Run r33 is run r32's netlist with that flow (commit e08317f), restarted from the clock tree in run r32's clone at eight threads. The delay step moved the tail registers as on the probe (earliest -0.771 to -0.055 ns against the mean for the 92 registers of ``u_gate``, -0.675 to -0.060 ns for the four of ``u_gate_open1``), and the first setup round after the tree ended at +0.155 ns where run r32's ended at -0.581 ns. The second round, after the hold repair, then strung 48 single-load ``sg13g2_buf_1`` rebuffers (``rebuffer28274`` to ``rebuffer28320``) in front of ``u_scorer.looked_up_head``, adding ten buffers every ten iterations with its own slack estimate unchanged, and the stage ended on that path:

::

    worst slack max -0.98
    worst slack min 0.05
    tns max -0.98

    Startpoint: u_scorer.entry_late[0]$_DFFE_PN0P_
    Endpoint: u_scorer.looked_up_head$_DFF_PN0_
         1    0.008    0.068    0.166    5.280 ^ rebuffer28320/X (sg13g2_buf_1)
         ...
         1    0.006    0.051    0.110   10.761 ^ rebuffer28274/X (sg13g2_buf_1)
                                        -0.984   slack (VIOLATED)

Removing that chain on the stage's database gives +0.20 ns setup and +0.05 ns hold. Commit 540f797 removes every chain of four or more single-load rebuffers after the two repair rounds at the tree (``remove_rebuffer_chains`` in ``flow/repair_design.tcl``), which is the remedy the flow's own trap list gives for such chains. Run r33 goes on to global route from its tree database as it was, chain included, so that the clock-gate delay alone is judged against run r32.

At global route (0 overflow, 7.59 m of wire) the timing repair left one violating endpoint, ``u_scorer.looked_up_head`` behind the same chain at -0.944 ns, which the repair does not take out:

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
        final |       0 |     103 |       17 |      0 |    23 |    +0.0% |   -0.944 |     -146.8 |       -0.9 |      1 | u_scorer.looked_up_head$_DFF_PN0_/D

Every other endpoint met setup there, against 96 failing in run r32 with -0.474 ns. Run r33 was stopped in detailed routing, since its one failing path is the chain that commit 540f797 removes and run r34 carries both fixes.

Run r34: the area-reduced RTL
-----------------------------

Branch ``b2-area`` takes area out of two units of run r32's RTL, with the floorplan check's 53.01% as the reason. The flash index writes the store row straight from the builder's output register, which holds the flash until the write edge, so its 256-bit copy goes (commit 0f64802). The scorer registers the pair's sidebands (cluster identifier, empty, late and overflow flags, flash timestamp and saturation flag) at the even pipeline edges only, because a pair enters at most every second cycle and each register therefore holds its pair for two stages (commit e71a814). That takes out 411 flops and four clock gates. On that RTL, run outside sign-off: ``make floorplan`` reads ``standard cells 807689 um2``, starting utilization 52.21%; ``make ci-flow`` passes ``check-floorplan`` and ``check-place``; the twelve bench runs, ``short_walks`` (477 and 488), ``overflow_race``, ``check-latency`` (11 cycles) and ``check-four-state`` pass; ``signoff --only design,bench,coverage`` passes with 100% of lines and branches; and the mutant draw passes with survivors 6 and 97, the two argued in ``doc/verification.rst``. Gate-level simulation, equivalence, scan and power have not been run on it.

Run r34 is ``make gds`` at eight threads on commit 906e9c6 (that RTL with both flow steps above) in a fresh clone; its record is ``runs/r34_area_reduced.rst``.
