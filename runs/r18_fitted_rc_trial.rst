Run r18: fitted wire RC, per-side clock tree and Metal5 straps, stopped at global route
=======================================================================================

Run r18 took the frozen RTL through the flow of commit f0c9210 (``build/orfs_r18``, 8 threads) to judge the closure changes at global route before any detailed routing:

- wire RC fitted to run r17's extraction, with sign-off's corner scaling of the capacitance (1.12 slow, 0.88 fast), in every estimate from placement on (run r17 record);
- a clock tree that crosses no visibility pair: gates copied per side, an entry buffer for each band, SRAM clocks hung on their own side with a 1.1 ns lead after the wall buffers;
- Metal5 straps over the logic between the rails, and the SRAM straps 36 um apart;
- ``repair_design`` 15% inside the slew and load limits and with a 500 um wire-length limit from the clock tree on.

First attempt
-------------

The clock-tree stage ended with 59,124 cells (1,244,700 um2 without SRAMs), against 56,488 cells and 1,186,311 um2 for the same placement with the stock repair: the length limit and the margins added about 2,900 buffers. The first global route overflowed by 1,421 (Metal2 298, Metal3 402, Metal4 491, Metal5 230), two thirds of it at x 1,600 to 2,000 um and y 600 to 1,000 um, the corridor beside the east end of the east pair. The repair that followed made no progress for 12 minutes and the run was stopped. ``repair_design`` itself warned that a limit under 2,868 um lengthens wire delays::

    [WARNING RSZ-0065] max wire length less than 2868u increases wire delays.

Second attempt
--------------

Without the length limit, with 10% margins and with a ``buf_4`` half way along each of the 257 wires between the bus stages (``flow/bus_repeaters.tcl``), the tree stage ended at -0.31 ns of setup and +0.05 ns of hold with the fitted estimates, with 309 data nets and no clock net buffered at a wall end. The first global route overflowed by 165, and after the stage's repair the flow's report read:

::

    wns max -3.97
    tns max -161.19
    clk period_min = 11.25 fmax = 88.92

The worst register path, ``g_slice[14].u_slice.candidate_band[1]`` to ``penalty[4]`` (-3.29 ns), runs through an ``a21oi_1`` at (2,074, 427) um that takes 5.08 ns on a net of two pins: slice 14's logic stands in the corridor beside the bus, where the repeaters stood at mid-height and the detours round the east pair's end meet. The worst endpoint overall is a recovery check at a bus stage-1 register, reached through a reset tree net of 0.68 pF.

.. list-table::
   :header-rows: 1

   * - Item
     - Run r17
     - Run r18, second attempt
   * - Clock nets across a pair before the wall buffers
     - 37
     - 0
   * - Data nets buffered at a wall end
     - 189
     - 309
   * - Overflow of the first global route
     - 75
     - 165
   * - Setup after the global-route repair (flow report)
     - -0.12 ns (platform RC)
     - -3.97 ns (fitted RC)

Decision
--------

The bus repeaters and the margins were taken out again (commit 7cb61ad): the repeaters sat in the one place that the floorplan already crowds, and the estimates carry sign-off's corner scaling, so a margin on top only adds buffers. The fitted RC, the per-side tree and the grid stay. The -3.97 ns is not comparable with run r17's -0.12 ns: with the fitted values, run r17's own global route reads -2.06 ns (run r17 record).

Not run: detailed routing, the routed repair and sign-off.
