Run r40: make signoff of main at one commit
===========================================

Run r40 is ``make signoff NUM_CORES=12`` in a fresh clone of the repository at commit bd299f1 with an empty ``build/``: the flow from synthesis to GDS with the routed repair of ``flow/eco.tcl`` as committed there (the diode step of commit e4f2add inside its own rounds), then ``make views``, ``signoff run signoff/inconnu_fm.toml --record -j 8`` and every own check, in one command. The RTL, constraints and flow are those of run r39; only the routed repair's diode step now runs inside the flow's rounds instead of in one extra round.

Stages
------

Every stage up to the routed repair gives run r39's figures: synthesis 1,474,739 um2 with the SRAMs (``1_synth.odb`` and ``4_cts.odb`` equal run r39's byte for byte); global route 0 overflow; detailed routing 0 violations, 6.47 m of wire and 557,497 vias; -0.592 ns setup and +0.036 ns hold on the extracted wires before the repair. Synthesis to placement took 12 min, the tree stage 23 min, the global-route stage 29 min and detailed routing 2 h 11 min (run r39: 16 min 45 s, 19 min 26 s and 2 h 3 min); run r40 shared the machine with the three-thread rehearsal below.

Routed repair
-------------

``make eco`` ran all four rounds in 38 minutes. The slack before each, from ``scripts/eco_slack.tcl`` on the extracted wires::

    round 1: setup -0.592 ns, hold  0.036 ns, 1 clock pins over 0.15 ns of slew
    round 2: setup -0.074 ns, hold -0.547 ns, 2 clock pins over 0.15 ns of slew
    round 3: setup  0.070 ns, hold  0.000 ns, 1 clock pins over 0.15 ns of slew
    round 4: setup  0.112 ns, hold  0.036 ns, 1 clock pins over 0.15 ns of slew

the same figures as run r39's rounds. Round 1 moved the antenna diodes of four outputs of flash-store bank 1 beside their capture registers (``A_DOUT[9]``, 11, 12 and 13, 52.8 to 71.5 fF before the move) and made run r39's other repairs (57 cells added, moved or resized, 52 nets rerouted); round 2 moved the diode of ``A_DOUT[15]`` (55.7 fF) and made 20 changes; round 3 made 3 and round 4 none. The antenna sessions found 2 nets after round 1 and none later.

Weakness seen in the log: in rounds 3 and 4 the diode step reports ``A_DOUT[15]`` again (56.1 fF, its diode at (1121, 1153) um, more than 20 um from its capture register), so the legalization after the move put the diode back beyond 20 um of the register each time, and the step repeats without lowering the load. The pin stays under its limit (56.15 fF at the slow corner, 64 fF allowed), so nothing fails; the step does not check where the legalizer left the diode.

A rehearsal of the same rounds, ``make gds NUM_CORES=3`` at commit bd299f1 on a copy of run r39's folder before its repair (the route stage's input hash set by hand, the other stages kept), gave the same four slack lines and a ``6_final.def`` equal to run r40's byte for byte. It is not part of run r40 and gave no figure below. Run r40's ``6_final.def`` differs from that of run r39's final database (128,929 components against 128,932, and 1,859 differing lines, among them fill cells and the place of one ``clock_setup_mend`` buffer), since run r39 moved the diodes in a fifth round of its own.

Sign-off
--------

``signoff run signoff/inconnu_fm.toml --record -j 8`` inside ``make signoff``::

    PASS  lvs          11 of 11 items passed, 679 s
    PASS  drc          3 of 3 items passed, 1866 s
    SIGNOFF PASS inconnu_fm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which has no locked copy beside it; ``signoff run signoff/inconnu_fm.toml --only lock`` from the repository's own checkout, with the same limits file (unchanged since before commit bd299f1), passes it (2 of 2 items). Figures of the sign-off (its own, the slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Item
     - Run r40
   * - Setup slack
     - +0.112 ns (``g_slice[2].u_slice.expected[1]`` to ``deviation_select[7]``); +1.76 ns typical, +2.34 ns fast
   * - Hold slack
     - +0.029 ns fast (output ``scan_out[4]``), +0.066 ns typical, +0.124 ns slow
   * - Clock slew
     - 94.4 ps at the typical corner (``deviation_select[7]/CLK``), 0 of 10,809 pins over 150 ps
   * - Port registers against the mean arrival
     - 0.457 ns slow (``flash_time[19]``), 0.279 ns typical, 0.233 ns fast; 0.5 allowed
   * - Worst SRAM output load
     - 56.15 fF (``u_flash_store.u_bank_1.u_sram/A_DOUT[15]``) at the slow corner, 64 allowed
   * - IR drop
     - 0.65% (7.84 mV) on VDD, 0.24% (2.91 mV) on VSS
   * - Cells
     - 51,804 after synthesis (41,077 logic cells by sign-off's count), 64,655 placed, cell area 1,269,205 um2
   * - Wire
     - 6.45 m, 558,120 vias, 0 router violations, 0 opens, 0 shorts
   * - Power (``workload`` run, typical)
     - 63.3 mW with the SRAMs
   * - Mutants
     - 30 of 30 over all modules, 20 of 20 in control logic; mutants 6 and 97 set aside by sign-off's rule and redrawn
   * - Coverage
     - 100% of 1,247 lines and 470 branches
   * - Pair rate at 32-slice scale
     - 994 (497 measured at 16 slices)

``runs/signoff.csv`` is the one that this run wrote. ``signoff run --release`` was not run.

``make views`` passed inside the same command: every model within 20 ps of flat timing (34 slacks each), mean clock arrival 2.956 ns slow and 1.292 ns fast, on-chip variation up to 0.274 and 0.122 ns on the input checks.

Own checks and power
--------------------

The own checks ran inside ``make signoff`` after sign-off, each passing: scoring latency 11 cycles; 99.9% of flip-flops behind a clock gate (10,793 of 10,809) in the synthesized and the final netlist; idle 6.7% and quarter load 35.8% of full load; starting utilization 52.47% and aspect 1.6000:1; all eight scan chains shift intact (1,350 to 1,351 cycles, 10,806 of 10,806 scan flops); no control output unknown in 406 cycles after reset; short-walk pair rates 477 and 488 at 16 slices; and the overflow race (0 against the model's 0, and 1 against 1 with slot 42 kept). ``make`` ended the command without an error. ``make check-power`` gave, at the typical corner on the routed netlist with the extracted wires::

    check_power: full     standard cells   57.752 mW (sequential 22.246, combinational 13.189, clock 22.317), SRAMs 24.983 mW
    check_power: quarter  standard cells   20.670 mW (sequential 6.877, combinational 4.077, clock 9.716), SRAMs 6.629 mW
    check_power: idle     standard cells    3.892 mW (sequential 0.108, combinational 0.024, clock 3.760), SRAMs 0.314 mW

``make power`` after the command, in the run's folder, gave the same figures and wrote its reports::

    power_reports: full     standard cells   57.752 mW, SRAMs 24.983 mW
    power_reports: quarter  standard cells   20.670 mW,  35.8% of full load (at most 40%, PASS), SRAMs 6.629 mW
    power_reports: idle     standard cells    3.892 mW,   6.7% of full load (at most 15%, PASS), SRAMs 0.314 mW

with its load windows, from the bench's ``workload``, ``quarter`` and ``idle`` runs::

    workload shares: hit words 100.0%, pairs 100.0%, bus words 100.0% (98% to 100% required)
    quarter shares: hit words 24.6%, pairs 24.5%, bus words 24.4% (22% to 28% required)
    idle shares: hit words 0.0%, pairs 0.0%, bus words 0.0% (0% to 0% required)

``make routed-image`` drew ``runs/routed.png`` from the final database.
