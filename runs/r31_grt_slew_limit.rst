Run r31: slew limit at the global-route repair
==============================================

On run r24 the worst 100 routed endpoints parted from the global-route estimate by 0.206 ns on average, and each of the 51 endpoints beyond 0.15 ns had a driver on its path with a routed slew over 0.8 ns (``runs/r24_clean_checkout.rst``, Correlation). Those drivers were buf_1 and inv_1 chains left by the repairs, whose stage delay follows the wire's capacitance steeply at such a slew, so an 11 to 24% capacitance error on a crowded net became a large delay error.

Commit 2507d87 (branch ``b2-grt-slew``, on the walk-preparation RTL of commit 218e283) makes the slew repair at global route stop 68% below the Liberty limit, 0.80 ns at the slow corner (``GRT_SLEW_MARGIN`` in ``flow/config.mk``, ``flow/global_route.tcl``). The other stages keep the limit. Run r31 is ``make signoff`` on that commit in a fresh clone, eight threads, beside run r30 (commit 218e283, six threads). Both ran identically to the clock tree, so the thread count did not change placement or the tree.

.. list-table::
   :header-rows: 1

   * - Slow corner, flow's own figures
     - Run r30 (218e283)
     - Run r31 (2507d87)
   * - After the placement repair
     - 0.00 ns, TNS 0.00 ns
     - 0.00 ns, TNS 0.00 ns
   * - After the clock tree
     - -0.24 ns, TNS -1.08 ns
     - -0.24 ns, TNS -1.08 ns
   * - Slew repair at global route
     - 91 slew misses, 145 buffers in 108 nets, 23 cells resized (171 s)
     - 2,101 slew misses, 1,453 buffers in 1,084 nets, 1,133 cells resized, +1.4% area (2,007 s)
   * - Before the timing repair at global route
     - -1.234 ns (with the 0.3 ns setup margin at work, 229 endpoints)
     - -0.940 ns (143 endpoints)
   * - Global route after its repair
     - -0.258 ns, 97 hold buffers
     - +0.267 ns, 4 hold buffers
   * - Global-route overflow, wire
     - 0, 7.16 m
     - 0, 7.16 m
   * - Detailed route
     - 0 violations, 2 h 23 min
     - 0 violations, 2 h 43 min
   * - Routed, before the repair
     - -0.33 ns, TNS -0.95 ns, hold -0.01 ns
     - +0.29 ns, TNS 0.00 ns, hold -0.01 ns
   * - After the first repair round
     - -1.18 ns, TNS -35.53 ns, hold +0.02 ns
     - +0.232 ns, hold +0.031 ns

The limit costs 1,300 more buffers and half an hour of repair, and pays for them in timing. The timing repair after it starts 0.3 ns better and ends 0.5 ns better, and the routed database meets setup before any routed repair.

Correlation
-----------

``make correlation`` on run r31's routed database before its repair (a copy of ``5_2_route.odb`` taken before the repair, under the name the target reads):

::

    correlation: routed from 0.2855 ns, estimated from 0.2669 ns
    correlation: mean of routed less estimated 0.114 ns
    correlation: mean magnitude 0.149 ns
    correlation: beyond 0.15 ns 44 of 100
    correlation: routed worse most -0.1930 ns at u_scorer.u_entry_gate.u_gate_open1/GATE
    correlation: routed better most 0.3485 ns at u_flash_builder.u_head_gate.u_gate_open1/GATE

.. list-table::
   :header-rows: 1

   * - Worst 100 routed endpoints
     - Run r24
     - Run r31
   * - Mean of routed less estimated
     - -0.104 ns
     - +0.114 ns
   * - Mean magnitude
     - 0.206 ns
     - 0.149 ns
   * - Beyond 0.15 ns
     - 51 of 100
     - 44 of 100
   * - Worst slack, estimated and routed
     - -0.174 and -0.14 ns
     - +0.267 and +0.286 ns

The mean magnitude now meets the aim of about 0.15 ns, and the estimate errs on the safe side: on average the routed endpoints are 0.11 ns better than estimated, and the worst routed endpoint lies 0.02 ns from the estimate's worst. 44 endpoints still part by more than 0.15 ns, most of them better routed than estimated, and the largest partings are at clock-gate enables (``GATE`` pins), whose clock arrival the estimate and the extraction see differently. That was not followed further.

Routed repair
-------------

The first repair round on run r31 buffered 3 SRAM inputs at their pins, added 29 buffers on 24 nets for fanout, resized one cell for setup and added 4 hold buffers (45 cells, 41 nets rerouted). With four fixed rounds each rerunning the detailed router's first passes (about 30 minutes a round here), commit a361dd8 makes the loop of ``make eco`` time the routed database before each round (``scripts/eco_slack.tcl``) and stop once setup is met by 0.05 ns and hold by 0.01 ns in the flow's own timing at both corners. The script fails and stops the loop without a verdict when a SPEF is missing, and did so on a missing folder. On run r30's database after its first round it read the round's own figures (setup -1.176 ns, hold +0.016 ns, ``unmet``).

Run r31's ``make signoff`` was stopped at the start of its second round, and that round's steps were run by hand as the loop of commit a361dd8 runs them (extraction, ``scripts/eco_slack.tcl``):

::

    eco_slack: setup 0.232 ns, hold 0.031 ns, margins 0.05 and 0.01 ns, met

The loop then ends, so the repaired database is the one that ``make`` builds from commit a361dd8, and ``make gds`` and ``make views`` went on from it. Commit 7982ba3 rewrites one expression of the cluster queue that Icarus 13.0 could not compile. Synthesis of that RTL gives run r31's netlist byte for byte (``1_2_yosys.v``, ``1_synth.odb``), so run r31 stands for the RTL of the merged branch.

Sign-off
--------

``make gds`` and ``make views`` then ran in the clone (the views check passes on all four models, every slack within 20 ps of flat timing), and ``signoff run signoff/inconnu_fm.toml -D work=<clone>/build/orfs --record -j 8`` ran from the repository at commit 519eece (59 minutes, most of it DRC):

::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 6 (all): rtl/fm_selector.sv:45: u_scorer.pair_valid stuck at 1 ...
            note: survivor 98 (control): rtl/fm_flash_builder.sv:231: u_flash_builder.head_valid stuck at 1 ...
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS inconnu_fm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r24 (release 1.0)
     - Run r31
   * - Setup, slow corner
     - +0.101 ns
     - +0.232 ns
   * - Hold, fast corner
     - +0.023 ns
     - +0.031 ns
   * - Cells after synthesis (with its buffers)
     - 49,046
     - 51,500
   * - Cell area after routing
     - 1,227,286 um2
     - 1,277,030 um2
   * - Static IR drop, VDD and VSS
     - 0.49% and 0.28%
     - 0.28% and 0.16%
   * - Short walks at 32 slices
     - 152 and 300
     - 954 and 976

The project's own checks ran from the repository on run r31's final database (``make own-checks WORK_HOME=<clone>/build/orfs``). Latency (11 cycles), gating (99.9%, 11,172 of 11,187), power (idle 6.8%, quarter 38.4% of full load), outline (52.98%, 1.6000:1), scan (eight chains of 1,398 to 1,399 cycles), four-state and short walks (477 and 488 per 1,000 cycles at 16 slices) pass. The overflow race fails as listed (1 against 0 at releases 150 and 153). Mutant survivor 98 is the fault that the draw on commit 013fd6d numbered 97 (the same signal stuck at 1 in the same logic), which ``doc/verification.rst`` argues equivalent. ``signoff run --release`` was not run, since ``signoff/pending`` still holds the overflow race. ``make power`` on this database afterwards:

::

    power_reports: full     standard cells   52.544 mW, SRAMs 24.590 mW
    power_reports: quarter  standard cells   20.176 mW,  38.4% of full load (at most 40%, PASS), SRAMs 6.708 mW
    power_reports: idle     standard cells    3.584 mW,   6.8% of full load (at most 15%, PASS), SRAMs 0.314 mW
