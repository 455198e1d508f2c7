Run r12: control flip-flops behind clock gates
==============================================

Run r11 met the idle limit at the clock tree (11.9%) but missed the quarter-load limit by 0.4 points (40.4%). Of the idle power, 1.9 mW was the clock pins of the 325 flip-flops on the free-running clock, and the tree builder reached those flip-flops from the root with a tree of their own. Commit 0073b15 puts all but ten of them behind clock gates, each open in every cycle in which its registers can change (see the clock gating paragraph of the specification). Bench, coverage (100% of lines and branches), mutants (93.3%, 100% in control logic) and latency (11 cycles) were run on that RTL before the flow.

Run r12 takes that RTL (merge e7ca4fd) through synthesis, floorplan, placement and the clock tree with the flow of commit c43011b (``WORK_HOME=build/orfs_r12``, 4 threads up to placement).

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - Cells without synthesis buffers
     - 39,123
     - 39,248
   * - Flip-flops behind gates (synthesized netlist)
     - 97.0%
     - 99.9% (10 of 10,943 free)
   * - Setup WNS after placement repair
     - +0.06 ns (r08)
     - 0.00 ns
   * - Setup and hold after the clock tree (placement parasitics)
     - +0.30 ns, +0.05 ns
     - +0.30 ns, +0.05 ns
   * - Idle, share of full load (``make check-power``, placement parasitics)
     - 11.9%
     - 5.2%
   * - Quarter load, share of full load
     - 40.4%
     - 37.3%

Global routing then left 2,084 overflows, 1,801 of them on Metal4. Almost all sat in gcells of zero capacity over the east SRAM pair, on two gated clock nets of the selector (``u_selector.best_clk`` and its first branch) that still carried the tree builder's non-default spacing rule. The selector's registers lie on both sides of the pair, its gates had been moved to the middle of their loads, which is on the SRAMs, and legalization put each gate and its buffer on opposite sides. The run was stopped there, and its fixes went into run r13: cells of the clock-tree stage are placed clear of the SRAMs and their halos, and the clock nets lose the non-default rule before global routing.
