Run r03: global route trials on the planned floorplan
=====================================================

Two trial global routes were run outside the flow, on placed databases of the RTL before commit c93a210, to learn whether the planned floorplan can route. Both used the layer adjustments of ``flow/global_route.tcl`` and 8 threads. The second moved the flash-bank rows F0/F1 and F2/F3 flush to the north and south core edges, which removes the north and south strips of the plan. Neither trial is part of the committed flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned floorplan
     - Flash rows at the core edges
   * - Total overflow
     - 74,741
     - 31,366
   * - Overflow on Metal2, Metal3, Metal4, Metal5
     - 15,240, 12,269, 40,981, 6,251
     - 8,472, 3,513, 18,404, 977
   * - Routing usage
     - 78.78%
     - 60.65%
   * - Wirelength
     - 12,701,455 um
     - 9,538,200 um
   * - Global route time
     - 39 min 35 s
     - 18 min 5 s

The router's own lines, planned floorplan::

   Metal4          501299        347211           69.26%             3 / 81 / 40981
   Total          1663890       1310894           78.78%            122 / 141 / 74741
   [WARNING GRT-0115] Global routing finished with congestion.

Diagnosis
---------

The SRAM rows span 1,569 um of the 2,121 um core width and block Metal1 to Metal4, and Metal5 is horizontal. Every north-south net must therefore pass through the 410 um of width that is free of SRAMs, the west strip and the east corridor. About 2,100 nets cross the F2/F3 row (the cluster queue and configuration in the south strip talk to everything above) and 570 cross the F0/F1 row. Moving the flash rows to the core edges removes those crossings, and what remains is about 950 nets across the V0/V2 pair in the middle.

Next
----

The floorplan must change before routing: the south strip's units move into the west strip or between the bands, the flash rows sit at the core edges, and the visibility pair leaves a channel for the nets between the bands. That is an architecture change and gets its own review before it is built. Timing, hold and the clock tree were not judged in these trials.
