Run r13: frozen RTL to GDS
==========================

Run r13 takes the frozen RTL (commit e7ca4fd) from run r12's placement through the clock tree, routing, the repair on the routed database and GDS, with the flow of commit e636314 (``WORK_HOME=build/orfs_r13``, 8 threads from the clock tree on). It carries the fixes that runs r11 and r12 called for:

* Cells that the clock-tree stage adds (gates moved to their loads, gate buffers, the reset tree) are placed clear of the SRAMs and their halos, so that no gate and its buffer end up on opposite sides of an SRAM pair.
* The clock tree uses ``sg13g2_buf_8`` alone again, and a delay chain's last stage becomes a ``sg13g2_buf_2`` only where it drives one or two pins within 50 um.
* The clock nets lose the non-default spacing rule before global routing.
* Slew, load and timing are repaired with global-route parasitics, which see the detours round the SRAM pairs.
* No net is named after its driver, so the extracted SPEF reads back whole and Yosys reads the final netlist.
* The routed repair estimates the nets it changes from the placement and runs ``repair_design`` before ``repair_timing``.

Clock tree
----------

The delay chains of 38 branches (181 ``sg13g2_buf_8``) became 60 delay cells, and 20 last stages became ``sg13g2_buf_2``. ``make check-clock-tree``: 4,280 buffers, 44 delay cells, 678 inverters and 502 gates, 121,037 um2; register latency 3.01 to 4.33 ns at the slow corner (mean 3.75 ns) and 1.46 to 2.11 ns at the fast corner. The selector's record registers are no longer the latest; the latest is the cluster queue's ``cluster_time``. Against the register mean after repair, the SRAM clocks lead by 0.49 to 0.86 ns, except flash bank 3 and visibility bank 1, which found no net nearer their target than about 0.8 ns earlier and lead by 1.59 and 1.63 ns. After the stage, setup slack is +0.29 ns and hold slack +0.05 ns (placement parasitics).

``make check-power`` on the clock-tree database (typical corner, placement parasitics): full load 47.48 mW, quarter load 17.88 mW (37.7%), idle 2.73 mW (5.7%).

Global route
------------

The route left 62 overflows (45.4% of the resources used). The repair with global-route parasitics then fixed 233 slew, 67 fanout and 85 load violations (631 buffers in 289 nets, 93 cells resized), met setup to its 0.3 ns margin with 15 buffers and 98 resized cells, and inserted 22 hold buffers, leaving hold at -0.23 ns (``u_selector.close_late``, a shift path). The flow's own report then gave -0.31 ns for the clock (r11: -4.27 ns).

Detailed routing and the routed repair
--------------------------------------

Detailed routing reached zero markers in its eighth pass, 26 minutes in. Antenna repair then ran its rounds, each routed back to zero markers, and left 6 nets over the ratio; the stage took 70 minutes on 8 threads.

With the extracted wires, the routed database had -0.92 ns of setup (TNS -8.1 ns) and -0.28 ns of hold (TNS -5.5 ns) before ``make eco``, against -9.32 ns and -4.53 ns for run r11. The SPEF read back without a missing pin. The repair fixed 49 slew, 34 fanout and 51 load violations (112 buffers, 12 cells resized), then setup to +0.01 ns (10 buffers, 28 cells resized) and hold to +0.03 ns (45 hold buffers), as the repair itself estimates it, and 285 nets were routed again. The first attempt stopped after that route, when its antenna repair sent the router back onto the congested guides of the incremental global route (DRT-0352); the repair stage now only reports antennas.

Sign-off
--------

``make signoff WORK_HOME=build/orfs_r13`` found every stage up to date, rebuilt the GDS merge and the views, and ran ``signoff run --record`` on every check in both modes and all three corners (``build/signoff/full``), then the project's own checks. It took 25 minutes for sign-off, of which DRC was the longest check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, sdc, constrained, exceptions, goals
     - pass
   * - gatesim, equiv, rtl, crossings, structure
     - pass (structure after listing the 23 input bits that the word layouts leave unused)
   * - placement, macros, grid, routing, corners, parasitics, LVS, DRC
     - pass; 0 router markers, 0 DRC violations
   * - power, IR drop
     - pass; 68.5 mW at the typical corner over the workload (19.9 mW of it in the SRAMs), static drop 0.41% (4.9 mV)
   * - antenna
     - 29 nets over the ratio, worst 288 against 200
   * - slack
     - setup -1.54 ns at the slow corner (205 endpoints), +1.24 ns typical, +2.07 ns fast; hold -0.013 ns at the fast corner (one SRAM data pin), +0.11 ns slow, +0.07 ns typical
   * - electrical
     - 111 slew and 90 load misses at the slow corner, worst 1.77 ns at an SRAM address pin and 512 fF
   * - clocks
     - clock slew up to 1.80 ns against 150 ps on 72 pins at the typical corner; shift-mode port-register skew 1.62 ns against 1.2 ns

Compared with run r11 the failures shrank from 1,447 slew misses and -9.32 ns to 111 and -1.54 ns. What is left has one cause: the routed repair buffers from placement estimates, so the nets it creates can still be taken round an SRAM pair by the router. The worst setup path runs through ``fanout13266``, a ``sg13g2_buf_1`` that the repair inserted and that drives 512 fF after routing, and a ``sg13g2_nor2_2`` driving 378 fF. The slow corner also reads the extraction with 12% more capacitance than the nominal figures the repair used. A second round of the routed repair on its own result, with the slow corner's capacitance, is the next step, and the reroute of the changed nets needs an antenna repair that does not run into the incremental route's congested guides.

The clock slew misses are leaves whose nets the router lengthened. The worst, ``u_scorer.g_stage[10].g_flash.time_next[9]``, sees 1.80 ns.

The project's own checks, run by ``make signoff`` after sign-off, all passed on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-latency``
     - 11 cycles from the flash-store read to the selector (at most 12), frozen RTL
   * - ``check-gating``
     - 99.9% (10,933 of 10,943) of flip-flops behind a gate, in the synthesized and the final netlist
   * - ``check-power``
     - routed netlist with ``6_final.spef``, typical corner: full load 53.83 mW (clock 20.75 mW), quarter load 19.88 mW (36.9%), idle 2.97 mW (5.5%)
   * - ``check-outline``
     - 52.03% starting utilization, 1.6000:1 with the long edges north and south
   * - ``check-scan``
     - all eight chains shifted intact in ``shift`` mode on the final netlist, 1,367 to 1,368 flops each
   * - ``check-four-state``
     - no control output unknown in 406 cycles after reset (Icarus, RTL)

The layout picture of this run is ``runs/routed.png``.
