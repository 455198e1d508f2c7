Run r11: a quieter clock tree above the gates
=============================================

Run r08's clock-tree database drew 16.5% of its full-load standard-cell power at idle and 43.5% at quarter load, against 15% and 40%. With every net of the tree switching at the clock rate, the 416 buffers above the clock gates drew 6.2 mW at the typical corner, and 201 of them were the tree builder's delay chains of ``sg13g2_buf_8``, which balance the shallow branches against the deepest gated branch. Those chains alone drew 2.8 mW, and the leaf buffers above the gates another 1.4 mW.

Run r11 starts from run r08's placed database (same RTL and placement, commit 9a2571c and flow 0ab8668 up to placement) and reruns the clock tree and routing with the flow of commit c43011b (``WORK_HOME=build/orfs_r11``, 8 threads, ORFS steps from ``do-4_1_cts``):

* ``flow/clock_delay.tcl`` rebuilds each delay chain from delay cells to the same slow-corner arrival and makes its last stage a ``sg13g2_buf_2`` where it drives one or two pins. It replaced 145 buffers of 38 chains with 50 delay cells and changed 37 last stages, with the worst arrival at a chain's end 0.09 ns from before.
* Leaf clusters take a ``sg13g2_buf_2`` in place of a ``sg13g2_buf_8``.
* Setup is repaired to a 0.3 ns margin after the tree, because the worst path of run r08 lost 0.39 ns from the placement estimate to global-route parasitics.

Clock tree
----------

.. list-table:: Part of the tree above the gates, typical corner, every net at the clock rate, placement parasitics
   :header-rows: 1

   * - Cells
     - r08 (mW)
     - r11 (mW)
   * - Delay chains (``delaybuf_*``, ``clock_delay_*``)
     - 2.78
     - 0.82
   * - Trunk
     - 1.83
     - 1.69
   * - Leaf buffers
     - 1.36
     - 0.76
   * - Port buffer, dummy loads, other
     - 0.22
     - 0.22
   * - Total
     - 6.19
     - 3.49

``make check-clock-tree`` on the clock-tree database: 4,279 buffers, 32 delay cells, 644 inverters and 497 gates, 114,821 um2. Register latency at the slow corner is 3.01 to 4.47 ns (mean 3.65 ns), at the fast corner 1.47 to 2.24 ns (mean 1.77 ns); the latest registers are again the selector's record registers behind two gates. Flash bank 2's clock found no ungated net near its target and arrives 0.28 ns after the register mean, the other seven SRAMs 0.43 to 0.81 ns before it. After the stage, setup slack is +0.30 ns and hold slack +0.05 ns (placement parasitics, both corners).

``make check-power`` on the same database (placement parasitics, typical corner):

.. list-table::
   :header-rows: 1

   * - Load
     - r08 (mW)
     - r11 (mW)
     - r11 share of full load
   * - Full
     - 50.72
     - 47.16
     -
   * - Quarter
     - 22.07
     - 19.07
     - 40.4% (limit 40%)
   * - Idle
     - 8.35
     - 5.60
     - 11.9% (limit 15%)

Global route
------------

The first global route ended with 70 overflows, 41 of them in one gcell at the trigger-primitive input pins in the south-east corner, where the input wires turn toward the bus stage's flops. The flow's incremental reroute after power recovery, which takes no ``-allow_congestion``, then stopped the stage (GRT-0116). ``flow/global_route.tcl`` now passes ``-allow_congestion`` to the incremental reroutes, and the rerun wrote its database with the same 70 overflows, which detailed routing is left to clear.

With global-route parasitics (guides read back, mode ``flow``), setup is -0.04 ns with -0.08 ns TNS, all in the flash builder's charge sums, against -0.37 ns in run r08. Hold at the fast corner is -0.64 ns at flash bank 2's address pins, whose clock is late, and -0.2 ns on SRAM data pins and a few shift paths; at the slow corner the same address pins need 1.51 ns more. These are left to the repair on the routed database.

Detailed routing
----------------

The first detailed route, started on the clock nets with the tree builder's non-default spacing rule, was stopped in its second pass, because run r08's route of the same kind had stalled at about 300 Metal2 spacing markers around those nets after ten passes (51,006, 20,903, 20,816, then 1,228 to 313 by the tenth pass). With the rule taken off every clock net before detailed routing (commit 55d9424), the route reached zero markers in its tenth pass. Antenna repair then ran four rounds (40, 10, 7 and 8 nets), each with a detailed route back to zero markers, and left 8 nets over the ratio. The stage took 86 minutes on 8 threads.

The repair on the routed database (``make eco``) stopped in its first iteration with RSZ-0074, because the global routes stored with the database do not reach the antenna diodes that detailed routing added. Fill, the final report and GDS were then run on the unrepaired database to learn what sign-off makes of it.

Sign-off of the unrepaired database
-----------------------------------

``signoff run signoff/inconnu_fm.toml -D work=build/orfs_r11`` was run on this layout. The function checks in that run read the RTL of the checkout (commit e7ca4fd, with the gated control flip-flops), not the RTL of this layout, so only the layout checks count here.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid, routing, corners, LVS
     - pass (LVS with the SRAMs as black boxes)
   * - antenna
     - 8 nets over, all trigger-primitive inputs at their hold buffers, ratio up to 365 against 200
   * - equiv, rtl, structure, crossings, gatesim, power, ir
     - not run: Yosys stops on the final netlist, where a net and an instance share the name ``clknet_0_u_cluster_queue.front_clk_split_0``
   * - parasitics
     - 1,583 nets without parasitics, the reset tree's and the split buffers' nets, whose names equal their drivers' names
   * - electrical
     - 1,447 pins over the slew limit and 358 over the load limit at the slow corner, worst 7.2 ns and 820 fF
   * - slack
     - setup -9.32 ns, hold -4.53 ns, removal -5.12 ns at the slow corner
   * - clocks
     - clock slew up to 1.68 ns at the typical corner against 150 ps (334 pins), port-register skew up to 2.0 ns against 0.5 ns

The worst setup path shows the cause of most of it. ``u_selector.busy`` drives a ``sg13g2_nor2_1`` whose output net carries 561 fF and a ``sg13g2_nand4_1`` with 257 fF, because both nets run from the selector, north of the east SRAM pair, to the match output below it. No vertical routing layer crosses an SRAM, so the router takes them round the pair, while every repair before routing saw a straight wire over it. The trigger-primitive bus's first-stage outputs (820 fF) and the SRAM data inputs (3.3 ns of slew at the typical corner) are of the same kind. The selector's record clock arrived 4.8 ns after the port, because its record gate and the gate's buffer stood 340 um apart on opposite sides of that pair (0.34 pF on the gate's output). The worst clock slew is a ``sg13g2_buf_2`` leaf of the bus's first stage driving 0.56 pF, in the corner where global routing had left its overflow.

The fixes went into run r13: repair with global-route parasitics before detailed routing, clock-tree cells placed clear of the SRAMs, ``sg13g2_buf_8`` leaves again, no net named after its driver, and placement parasitics for the nets that the routed repair changes.
