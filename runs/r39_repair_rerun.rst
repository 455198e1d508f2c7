Run r39: the RTL of run r38 with the changed routed repair
==========================================================

Run r39 lays out the RTL of run r38 (the three fault repairs of release 1.1) again, with the routed repair of commit a9c91b8 (``runs/r38_fault_repairs.rst`` gives the steps and why). Run r38's databases were lost when the machine was replaced. It is ``make gds NUM_CORES=12`` in a fresh clone of the repository at commit a9c91b8 with an empty ``build/``, at the thread count of run r38, so that every stage up to the routed repair can be compared with run r38's.

Stages
------

Every stage up to the routed repair gives run r38's figures: synthesis 1,474,739 um2 with the SRAMs; after the tree -0.53 ns, TNS -0.74 ns, hold +0.05 ns, with the same ``clock_port_balance`` result (812 port registers, 19 delay cells, -0.279 to +0.451 ns from the mean); global route 0 overflow and 7.94 m of wire, stage report -0.602 ns; detailed routing 0 violations after 21 optimization iterations and three antenna rounds (315, 19 and 3 nets), 6.47 m of wire and 557,497 vias, and -0.592 ns setup and +0.036 ns hold on the extracted wires before the repair. The tree stage took 16 min 45 s, the global-route stage 19 min 26 s and detailed routing 2 h 3 min (run r38: 28 min, 35 min and 2 h 9 min).

Routed repair
-------------

``make eco`` ran all four rounds. The slack before each, from ``scripts/eco_slack.tcl`` on the extracted wires (margins 0.05 and 0.01 ns, clock slew 0.15 ns at the slow corner)::

    round 1: setup -0.592 ns, hold  0.036 ns, 1 clock pins over 0.15 ns of slew
    round 2: setup -0.074 ns, hold -0.547 ns, 2 clock pins over 0.15 ns of slew
    round 3: setup  0.070 ns, hold  0.000 ns, 1 clock pins over 0.15 ns of slew
    round 4: setup  0.112 ns, hold  0.036 ns, 1 clock pins over 0.15 ns of slew

Round 1 took out one rebuffer chain of four, buffered four SRAM inputs, three output-port branches and seven slow nets, split six long slow wires (slowest loads 1.61 to 2.72 ns), drove ``u_tp_bus.stage_1_valid/CLK`` (0.158 ns) from a clone of its leaf driver, with the driver above made a ``sg13g2_buf_16``, put a buffer at the clock pin of 21 registers that missed setup (the ``deviation_select`` registers of slice 2 and ``u_flash_index.tail_part``), and inserted six hold buffers: 53 cells and 48 nets. The hold miss after it is ``u_vis_table.read_pending[1]``, whose clock pin rose to 0.442 ns on the leaf that lost the clone. Round 2 moved that pin to a clone of its own, split one more wire, delayed 13 more registers and inserted four hold buffers (19 cells). Round 3 delayed one register and inserted one hold buffer (2 cells); round 4 changed nothing. The antenna sessions found 2 nets after round 1 and none later. ``clock_port_mend`` left one late port register, ``u_scorer.g_stage[6].g_register.g_flash.flash_time[19]``, because the net above its leaf is driven 322 um away. The clock pin still over 0.15 ns at the slow corner is ``g_slice[2].u_slice.deviation_select[7]`` (0.161 ns), the only load of its ``clock_setup_mend`` cell (a ``sg13g2_dlygate4sd3_1``), which stands 72 um from it (Manhattan, cell origins). The loop then stopped after its fourth round, and fill, finish and GDS followed.

First sign-off and one more repair round
----------------------------------------

``signoff run signoff/inconnu_fm.toml --record -j 8`` from the repository (commit bfcfcfd) on run r39's final database passed 26 checks (lock, design, size, placement, structure, antenna, crossings, equiv, grid, bench, parasitics, corners, slack, macros, coverage, power, exceptions, clocks, constrained, sdc, routing, gatesim, lvs, rtl, ir and mutants) and failed one::

    FAIL  electrical   15 of 19 items passed, 251 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_flash_store.u_bank_1.u_sram/A_DOUT[11] 71.53 fF (at most 64)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_flash_store.u_bank_1.u_sram/A_DOUT[11] 64.39 fF (at most 64)

(the same two lines for ``shift``). The pin drives a capture register 58 um from the pin and the pin's antenna diode, which the legalizer had put 190 um from the register (Manhattan, cell origins). The run was stopped during DRC, once the fix was clear, so DRC, goals and the record were not reached and ``runs/signoff.csv`` was not written by it.

Commit efc2ce5 added a step to the routed repair: each SRAM output loaded over 80% of its 64 fF limit at the slow corner gets a ``sg13g2_buf_4`` in front of its pin, beyond the pin keep-out. ``make eco-round NUM_CORES=7`` with it, on a copy of run r39's folder, buffered five outputs of flash-store bank 1 (``A_DOUT[9]``, 11, 12, 13 and 15, 52.7 to 71.5 fF) and changed nothing else. Sign-off on that database (``-j 11``, stopped during DRC) read the electrical check worse::

    FAIL  electrical   13 of 19 items passed, 159 s
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_flash_store.u_bank_1.u_sram/A_DOUT[12] 88.99 fF (at most 64), u_flash_store.u_bank_1.u_sram/A_DOUT[9] 86.37 fF (at most 64)

since each net still ran to its far diode, now from a buffer that the legalizer had put beside the pin. Its other 26 checks that ended (all but DRC, goals and the record) passed.

Commit e4f2add replaces the buffer: the antenna diode of each such output moves beside its nearest load, the gate that it protects, when it stands more than 20 um from it. ``make eco-round NUM_CORES=4`` with it, on a fresh copy of run r39's folder (the route stage's input hash set by hand to the changed ``flow/eco.tcl``, so that ``make`` kept the earlier stages), moved the five diodes of bank 1 and changed nothing else; its reroute ended at 0 violations and its antenna session found no violation. ``make gds NUM_CORES=4`` then rebuilt fill, finish and GDS. This is run r39's final database: run r39's flow up to its routed repair, and one round of commit e4f2add's. A ``make`` of commit e4f2add from an empty folder moves the diodes inside its own rounds and was not run, so it is not known to give this database bit for bit.

Sign-off
--------

``signoff run signoff/inconnu_fm.toml --record -j 11`` from the repository (commit e4f2add) on the final database passed 27 checks: lock, design, size, placement, structure, antenna, crossings, equiv, grid, parasitics, electrical, corners, slack, macros, bench, coverage, rtl, power, gatesim, routing, ir, exceptions, clocks, constrained, sdc, mutants and goals. DRC and LVS stopped on::

    ERROR drc          0 of 1 items passed, 32 s
            error run: .../6_final.gds is not a readable layout: Unexpected end-of-file (position=26861568, record number=2809677, cell=inconnu_fm)

because ``make views``, started beside it in the run's folder, reran the flow's GDS merge (``6_1_merged.gds`` and ``6_final.gds`` were rewritten at 04:11, after sign-off had started at 04:10) and sign-off read the file half written. The whole sign-off was run again on the same database (``-j 12``, commit e4f2add, with nothing else writing to the run's folder)::

    PASS  lvs          11 of 11 items passed, 747 s
    PASS  drc          3 of 3 items passed, 1994 s
    SIGNOFF PASS inconnu_fm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the same figures as the first run, and the same ``runs/signoff.csv``. ``signoff run --release`` was not run.

Figures of the sign-off (its own, the slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Item
     - Run r39
   * - Setup slack
     - +0.112 ns (``g_slice[2].u_slice.expected[1]`` to ``deviation_select[7]``); +1.76 ns typical, +2.34 ns fast
   * - Hold slack
     - +0.029 ns fast, +0.066 ns typical, +0.124 ns slow
   * - Clock slew
     - 94.5 ps at the typical corner (``deviation_select[7]/CLK``), 0 of 10,809 pins over 150 ps
   * - Port registers against the mean arrival
     - 0.457 ns slow (``flash_time[19]``, the register that ``clock_port_mend`` left), 0.278 ns typical, 0.233 ns fast; 0.5 allowed
   * - Worst SRAM output load
     - 52.0 fF (``u_flash_store.u_bank_1.u_sram/A_DOUT[13]``) at the slow corner, 64 allowed
   * - IR drop
     - 0.65% (7.84 mV) on VDD, 0.24% (2.91 mV) on VSS
   * - Cells
     - 51,804 after synthesis, 64,654 placed, cell area 1,269,196 um2
   * - Wire
     - 6.45 m, 558,097 vias, 0 router violations
   * - Power (``workload`` run, typical)
     - 63.3 mW with the SRAMs (clock 17.2, registers 18.1, logic 11.0, SRAMs 17.1 mW)
   * - Mutants
     - 30 of 30 over all modules, 20 of 20 in control logic (mutants 6 and 97 set aside by sign-off's rule and redrawn)
   * - Coverage
     - 100% of 1,247 lines and 470 branches
   * - Pair rate at 32-slice scale
     - 994 (497 measured at 16 slices)

``make views`` passed: every model within 20 ps of flat timing (34 slacks each, all within 1 ps), mean clock arrival 2.955 ns slow and 1.292 ns fast, on-chip variation up to 0.274 and 0.122 ns on the input checks.

Own checks and power
--------------------

``make own-checks`` in the run's folder (commit a9c91b8's scripts, the same as at e4f2add) passed every check: scoring latency 11 cycles; 99.9% of flip-flops behind a clock gate (10,793 of 10,809) in the synthesized and the final netlist; idle 6.7% and quarter load 35.8% of full load; starting utilization 52.47% and aspect 1.6000:1; all eight scan chains shift intact (1,350 to 1,351 cycles, 10,806 scan flops); no control output unknown in 406 cycles after reset; short-walk pair rates 477 and 488 at 16 slices; and the overflow race. ``make power`` gave, at the typical corner on the routed netlist with the extracted wires::

    power_reports: full     standard cells   57.749 mW, SRAMs 24.983 mW
    power_reports: quarter  standard cells   20.669 mW,  35.8% of full load (at most 40%, PASS), SRAMs 6.629 mW
    power_reports: idle     standard cells    3.892 mW,   6.7% of full load (at most 15%, PASS), SRAMs 0.314 mW

Its load windows, from the bench's ``workload``, ``quarter`` and ``idle`` runs::

    workload shares: hit words 100.0%, pairs 100.0%, bus words 100.0% (98% to 100% required)
    quarter shares: hit words 24.6%, pairs 24.5%, bus words 24.4% (22% to 28% required)
    idle shares: hit words 0.0%, pairs 0.0%, bus words 0.0% (0% to 0% required)

At full load the clock tree takes 22.3 mW, the registers 22.2 mW and the logic 13.2 mW. Run r35's full-load figure (51.0 mW) came from a window with a hit word in 44.1% of its cycles.
