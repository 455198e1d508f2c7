Run r19: per-side clock tree, fitted wire RC and Metal5 straps, routed
=====================================================================

Run r19 takes the frozen RTL (commit e7ca4fd) through the flow of commit 7cb61ad from an empty build folder (``build/orfs_r19``, 8 threads): wire RC fitted to the extraction with sign-off's corner scaling, a clock tree that crosses no visibility pair with the SRAM clocks 1.1 ns ahead, Metal5 straps over the logic, and the stock repair margins.

Clock tree
----------

``pre_cts`` copied 241 clock gates for the far sides of the pairs (743 gates in all) and put the clock root's loads behind six entry buffers, four of them 26 um beyond the pair ends that face the clock port::

    pre_cts: clock entry for wall0_south at (821.0, 178.0) um drives 23 loads
    pre_cts: clock entry for wall1_south at (1054.4, 404.7) um drives 71 loads
    post_cts: 0 clock nets cross a visibility pair

``wall_buffers`` then buffered 220 data nets and no clock net (run r17: 189 and 37). The SRAM clocks hang 0.74 to 1.30 ns ahead of the registers' mean arrival of 3.128 ns, each on its own side. The stage ended at -0.36 ns of setup and +0.05 ns of hold with the fitted estimates.

Global and detailed routing
---------------------------

The first global route overflowed by 85 (run r17: 75), at the south-east bus pins and the corridor beside the east pair's end. After the stage's repair the flow's report read -1.04 ns of setup (TNS -3.65 ns) and no hold miss. Detailed routing ended with 0 markers.

With the flow's SPEF now scaled as sign-off's corners are, the routed database read -0.59 ns (TNS -1.93 ns) and -0.01 ns of hold before its repair, where run r17 had read -2.62 ns with sign-off's parasitics. Global routing now predicts the routed design on the safe side:

.. list-table:: Worst 100 routed endpoints before the repair, slow corner
   :header-rows: 1

   * - Run
     - Worst slack, estimate
     - Worst slack, routed
     - Mean of routed less estimated
     - Mean of the magnitude
     - Endpoints beyond 0.15 ns
   * - r17 (platform RC)
     - -0.46 ns
     - -2.62 ns
     - -1.77 ns
     - 1.77 ns
     - 99
   * - r19 (fitted RC)
     - -1.03 ns
     - -0.59 ns
     - -0.28 ns
     - 0.33 ns
     - 93

Only four endpoints missed before the repair: two bus stage-1 inputs (``tp_in_data`` at 3.6 ns of input delay) and two configuration read registers (``u_config.response_value[4]``, ``visibility_part[38]``).

Routed repair
-------------

The first round changed 92 cells and rerouted 109 nets; the second read -0.28 ns (TNS -0.54 ns) and no hold miss before it, changed 18 cells and rerouted 30 nets. The antenna sessions left no antenna net. The flow's final report stopped on the grid defect below (``PSM-0069`` in ``final_report.tcl``), so fill and GDS were written by ``do-gds`` alone.

Sign-off
--------

``signoff run --only slack,clocks,electrical,antenna,routing`` (``build/signoff/r19``, 8 threads) on the final database:

.. list-table::
   :header-rows: 1

   * - Item
     - Run r15
     - Run r19
   * - Setup at the slow corner
     - -0.64 ns, 81 endpoints, TNS -12.6 ns
     - -0.052 ns, 1 of 23,468 endpoints (``u_scorer.slice_expected_base[1]`` to ``g_slice[4].u_slice.expected[5]``)
   * - Hold, every corner
     - -0.055 ns at the fast corner (``u_flash_store.u_bank_2`` A_DIN[54])
     - met (+0.0035 ns)
   * - Clock slew over 150 ps at the typical corner
     - 33 pins, worst 1.18 ns
     - 3 pins, worst 249 ps (``u_tp_bus.stage_1_valid``)
   * - Port-register skew, func, slow corner
     - met
     - 0.68 ns against 0.5 ns, 104 of 808 port registers
   * - Slew and load pins over the limit, slow corner
     - 52 and 59
     - 26 and 21 (worst a bus stage-1 ``SCE`` pin at 3.19 ns, the input buffer ``input1608`` at 391 fF)
   * - Antenna, routing
     - pass
     - pass

The new port-skew miss comes from the per-side tree: registers on ports in the bands behind a pair now sit on their own entry buffer, and ``u_flash_builder.spare_word[40]`` is clocked at 2.17 ns against a mean of 2.84 ns. The slew and load misses are the scan enable's fanout to the bus stage-1 registers and the port buffers of the bus, which the repair leaves to the limits without margin.

Not run on this database: DRC, LVS, grid, IR drop, power and the function and logic checks, because the session ended and the grid of this database is known to fail (below).

Views and power
---------------

``make view-files check-views`` on the final database wrote the LEF, the four Liberty models, SPEF, netlist, GDS and SDCs, and every model matched flat timing within 20 ps (34 slacks each). The mean clock arrival at the registers is 2.83 ns at the slow corner and 1.24 ns at the fast corner. ``make power`` (typical corner, the flow's extraction, SRAMs from their typical model and so estimates):

::

    power_reports: full     standard cells   57.181 mW, SRAMs 24.581 mW
    power_reports: quarter  standard cells   21.733 mW,  38.0% of full load (at most 40%, PASS), SRAMs 6.703 mW
    power_reports: idle     standard cells    3.678 mW,   6.4% of full load (at most 15%, PASS), SRAMs 0.314 mW

The 743 clock gates and their buffers raise the clock tree to 22.2 mW at full load, and the quarter-load ratio from 36.7% (run r15) to 38.0%.

Known defect
------------

Run r19 built its grid with the SRAM straps 36 um apart, which misses ``VDDARRAY!`` of flash banks F0 and F1 (it spans only 18.9 um of a 64x64 bank). CI's placement check found it (``PSM-0069``) and the straps are back at 12 um since commit 9c929c0, so the grid check of this database fails and its IR-drop figure is not that of the flow as committed.
