Run r13: frozen RTL to GDS
==========================

Run r13 takes the frozen RTL (commit e7ca4fd) from run r12's placement through the clock tree, routing, the repair on the routed database and GDS, with the flow of commit b76ecdf (``WORK_HOME=build/orfs_r13``, 8 threads from the clock tree on). It carries the fixes that runs r11 and r12 called for:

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
