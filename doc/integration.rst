Integration
===========

Inconnu-FM is a flat hard macro in IHP SG13G2 with one clock, ``clk``, at 137.5 MHz, one supply pair and eight SRAMs inside. It sits in the trigger processor between the clustering block to the south and the trigger-decision block to the north, and its 256-bit trigger-primitive bus passes from one to the other through two register stages of the block. This guide gives what you need to place, supply, clock and test the block at the chip level. Port functions and word layouts are in :doc:`interface`, and the floorplan and clocking inside the block are in :doc:`specification`.

Each figure below names the run that made it.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (block outline)
     - 2,086.56 x 1,304.10 um, origin at the south-west corner
   * - Core
     - 10.08 to 2,076.48 um in x, 11.34 to 1,292.76 um in y
   * - Orientation
     - R0, long edges north and south
   * - Pins
     - west, south and north edges, none on the east edge

Place the block in R0. The pins of the cluster stream and of ``tp_in`` face the clustering block on the south edge, and those of the match stream and of ``tp_out`` face the trigger-decision block on the north edge. A mirrored or rotated block puts them on the wrong side of the corridor that the bus uses inside.

Pins
----

Signal pins are rectangles 1.0 um deep from the die edge and 0.2 um wide, on whole routing tracks. Positions are the pin centres along the edge, from the die origin, as ``flow/pins.tcl`` places them on this die. The abstract (``inconnu_fm.lef``) is the reference for the exact shapes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Pitch
     - Position (um)
   * - west
     - ``test_mode``, ``scan_en``, ``rst_n``, ``clk``, ``hit_ready``, ``hit_valid``, ``hit_data[0]`` to ``[63]``
     - Metal3
     - 2.52 um
     - y 788.34 to 962.22 (``clk`` at 795.90)
   * - west
     - ``scan_in[k]`` and ``scan_out[k]``, k from 0 to 7 from the south
     - Metal3
     - 2.52 um within a pair
     - see the scan table
   * - south
     - ``clu_ready``, ``clu_valid``, ``clu_data[0]`` to ``[63]``
     - Metal2
     - 1.92 um
     - x 824.64 to 949.44
   * - north
     - ``match_ready``, ``match_valid``, ``match_data[0]`` to ``[63]``
     - Metal2
     - 1.92 um
     - x 824.64 to 949.44
   * - south
     - ``tp_in_data[0]`` to ``[127]``, ``tp_in_valid``, ``tp_in_data[128]`` to ``[255]``
     - Metal2 and Metal4, alternating
     - 0.72 um (1.44 um on each layer)
     - x 1,885.44 to 2,069.76 (``tp_in_valid`` at 1,977.60)
   * - north
     - ``tp_out_data[0]`` to ``[127]``, ``tp_out_valid``, ``tp_out_data[128]`` to ``[255]``
     - Metal2 and Metal4, alternating
     - 0.72 um (1.44 um on each layer)
     - x 1,885.44 to 2,069.76 (``tp_out_valid`` at 1,977.60)

In each bus group the ports alternate from the west end, the even places on Metal2 and the odd places on Metal4. Bit i of ``tp_out_data`` stands exactly above bit i of ``tp_in_data``, so you can route the two neighbours' buses straight in and out.

Supply and power grid
---------------------

The block has one supply, ``VDD`` at 1.2 V and ``VSS``. The SRAMs' array supply is joined to ``VDD`` inside. The supply pins are the block's TopMetal1 straps, which run north to south over the whole core.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - Centres (um)
     - Extent (um)
   * - ``VSS``
     - 21
     - 2.2 um
     - 100.8 um
     - x 35.28 to 2,051.28
     - y 11.12 to 1,293.39
   * - ``VDD``
     - 20
     - 2.2 um
     - 100.8 um
     - x 85.68 to 2,000.88
     - y 11.12 to 1,293.39

TopMetal2 is left to the chip. Run the chip's TopMetal2 straps across the block and connect them to the block's TopMetal1 pins with TopVia2 where they cross. In OpenROAD this is a macro grid for the block's instance that holds only ``add_pdn_connect -layers {TopMetal1 TopMetal2}``.

Routing blockages
-----------------

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline, with the signal pins on Metal2 to Metal4 and the supply pins on TopMetal1 left open. Chip signals must not cross the block below TopMetal2. Route to the pins from outside the outline.

Clock
-----

``clk`` enters on the west edge (Metal3, y 795.90 um) and is buffered at its pin by an ``sg13g2_buf_16``. The tree inside drives about 10,800 flip-flops, 743 clock gates (each gate copied once for every side of a visibility pair that its loads stand on) and the eight SRAMs, whose clocks lead the registers (see the clock tree section of :doc:`specification`).

.. list-table::
   :header-rows: 1

   * - Clock insertion delay, pin to registers (mean)
     - Slow corner (1.08 V, 125 C)
     - Fast corner (1.32 V, -40 C)
   * - run r13, clock-tree stage, placement parasitics
     - 3.75 ns (3.01 to 4.33 ns)
     - 1.46 to 2.11 ns
   * - run r24, routed database, extracted (``make views``)
     - 2.84 ns
     - 1.24 ns
   * - run r31, routed database, extracted (``make views``)
     - 3.04 ns
     - 1.33 ns
   * - run r34, routed database, extracted (``make views``)
     - 2.85 ns
     - 1.24 ns
   * - run r35, routed database, extracted (``make views``)
     - 2.86 ns
     - 1.24 ns
   * - run r39, routed database, extracted (``make views``)
     - 2.96 ns
     - 1.29 ns
   * - run r40, routed database, extracted (``make views``)
     - 2.96 ns
     - 1.29 ns

Clock slew at every register clock pin is within the specification's 150 ps at the typical corner: 94 ps at the worst pin in run r40 (run r34: 987 ps at two pins of one leaf net that the global router had taken round visibility banks 1 and 3; the routed repair now drives such a pin from a clone of its leaf driver). The mean arrival at the typical corner is 1.89 ns, and the registers on port paths stand within 0.46 ns of the mean at the slow corner, 0.28 ns at typical and 0.23 ns at fast (run r40 sign-off).

The Liberty models give the earliest and latest arrival inside the block as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, and the capacitance that ``clk`` presents to the chip's tree.

The port budgets of the hand-off constraints (``inconnu_fm_func.sdc`` and ``inconnu_fm_shift.sdc``) count from the clock edge at the parent's registers, and they assume that the parent's registers see the edge at the same time as the block's registers do. The constraints model the parent's clock as ``clk_parent``, a clock without a source whose latency is the mean register arrival of the block at the slow corner, measured on the routed database by ``make views``. Every port budget therefore assumes the slow corner. At the fast corner the block's arrival is shorter (see the table), so time hold at the fast corner with the fast model, whose arcs carry the fast arrival, rather than with the slow figure in the constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, max
     - Output delay, max
   * - ``hit_valid``, ``hit_data``, ``scan_in``, ``clu_valid``, ``clu_data``
     - 2.9 ns
     -
   * - ``tp_in_valid``, ``tp_in_data``, ``match_ready``
     - 3.6 ns
     -
   * - ``hit_ready``, ``scan_out``, ``clu_ready``, ``match_valid``, ``match_data``
     -
     - 2.9 ns
   * - ``tp_out_valid``, ``tp_out_data``
     -
     - 3.6 ns
   * - every port in scan shift (40 ns)
     - 16.0 ns
     - 16.0 ns

Minimum delays are 0 ns. The input delays are arrival times at the block's pins, so your driver and wire to each pin count against them. Every input, ``clk`` included, switches in 0.15 ns at the pin and has no driving cell, because ``write_timing_model`` would count a driving cell's delay into every arc of the models. Outputs load 10 fF. The flow's own constraints (``constraints/inconnu_fm.sdc``) drive the inputs with an ``sg13g2_buf_2`` instead, which leaves the block a little more margin than these budgets need.

The timing models (``write_timing_model``) hold no on-chip variation derate. Your tool derates their clock-to-output arcs like those of any cell, but not their setup and hold values, so the block's input checks are optimistic by the derate of the paths inside. ``make check-views`` reports the largest such difference at each corner: 0.27 ns at the slow corner and 0.12 ns at the fast corner in run r40 (run r35: 0.21 and 0.09 ns). Keep that much margin on the block's inputs, for example as extra uncertainty on the paths into the block. On run r40's database the models match flat timing within 20 ps on every compared port (34 slacks per model, most within 1 ps).

Reset
-----

``rst_n`` is asserted low and may change at any time. ``fm_reset_sync`` samples it with two plain flip-flops on ``clk`` and starts and ends the reset of the block from their output, so every output of the block changes only at a rising edge of ``clk``, a reset included. You must hold ``rst_n`` low for at least three rising edges with ``clk`` running. The outputs go low at the third rising edge after ``rst_n`` falls, the reset ends at the second rising edge after it rises, and the first edge that takes a word on each port is given in the reset section of :doc:`interface`.

In functional mode ``rst_n`` reaches only the D pin of the first synchronizer stage. The hand-off constraints bound that wire with ``set_max_delay 7.272 -ignore_clock_latency`` and remove its hold check, and you should carry both exceptions into the chip's constraints, because the models give ``rst_n`` a setup and hold arc against ``clk`` that a reset source on another clock cannot meet. In ``test_mode`` the synchronizer is bypassed, and ``rst_n`` drives every reset pin and clears the port registers at the next edge.

Scan
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1``, or ``sg13g2_sdfrbpq_2`` in the first trigger-primitive stage) on one of eight chains, stitched by location, except the three flip-flops of the reset synchronizer, which stay plain and are on no chain. The trigger-primitive stages are on the chains too. The final netlist of run r40 has 10,806 scan flip-flops of 10,809.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 8, ``scan_in[k]`` to ``scan_out[k]``
   * - Length
     - 1,350 to 1,351 flip-flops (run r40, final netlist)
   * - Shift clock
     - 25 MHz (40 ns) on ``clk``
   * - ``test_mode``
     - 1 for the whole test, bypasses the reset synchronizer
   * - ``scan_en``
     - 1 to shift. It also opens every clock gate and holds every SRAM idle.
   * - Functional mode
     - ``test_mode`` and ``scan_en`` at 0

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` at y (um)
     - ``scan_out`` at y (um)
   * - 0
     - 143.64
     - 146.16
   * - 1
     - 202.02
     - 204.54
   * - 2
     - 600.18
     - 602.70
   * - 3
     - 672.84
     - 675.36
   * - 4
     - 745.92
     - 748.44
   * - 5
     - 1,005.06
     - 1,007.58
   * - 6
     - 1,077.72
     - 1,080.24
   * - 7
     - 1,150.80
     - 1,153.32

Shift-mode timing uses ``inconnu_fm_shift.sdc`` and the shift models ``inconnu_fm_shift_slow.lib`` and ``inconnu_fm_shift_fast.lib``. The functional models have no arcs on ``scan_en`` and ``test_mode``, which are constants there.

Trigger-primitive bus
---------------------

``tp_out_valid`` and ``tp_out_data`` follow ``tp_in_valid`` and ``tp_in_data`` by exactly two cycles (see :doc:`interface`). The first stage stands at the south pins and the second at the north pins of the block's east corridor, 1,300 um apart, and each is clock-gated by its own valid. The clustering block must deliver ``tp_in`` within 3.6 ns of the clock edge, and the block delivers ``tp_out`` with 3.6 ns of the period left for the trigger-decision block. The crossing adds two cycles of latency to the bus and nothing else. A bus word offered before the third rising edge after a reset is dropped.

After a reset
-------------

The configuration registers and the penalty table reset to the values in :doc:`interface`, but the visibility table does not. It holds undefined values after power-up and after every reset. Before the first cluster, write every voxel that a cluster can address, which in practice is all 256 voxels: 2,048 configuration writes of 32 bits to addresses 0x800 to 0xFFF, sent on the cluster stream. The layout of a visibility word is in the configuration registers section of :doc:`interface`.

SRAM test pins
--------------

The SRAMs' BIST pins (``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM``) are tied inactive inside the block, and ``A_DLY`` is tied high, so the block offers no memory BIST port. The visibility table can be written and read back through configuration packets. The flash banks can be reached only through the function.

Static IR drop
--------------

The specification's limit is 3% of 1.2 V (36 mV) per rail, and it covers the drop from the chip's supply to the block's cells. The block's own static drop, fed at its TopMetal1 pins with ideal supplies, was 0.65% (7.84 mV) on VDD and 0.24% (2.91 mV) on VSS in run r40 (run r35: 0.27% and 0.20%), with the Metal5 straps over the logic and the SRAMs. The two drops add, so your grid must hold its own drop at the block's TopMetal1 pins within the remainder, 28.2 mV on VDD with the figure of run r40.

Power
-----

The figures are standard-cell and SRAM power at the typical corner (1.20 V, 25 C) on the routed netlist with extracted parasitics and the switching activity of the testbench's ``workload``, ``quarter`` and ``idle`` runs. Full load is a hit and a bus word every cycle with a pair every second cycle, quarter load a quarter of each, and idle the clock alone (see the sizing section of :doc:`specification`). The SRAM power comes from the SRAMs' Liberty model and is an estimate.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Against full load
     - SRAMs (estimate)
     - Source
   * - full
     - 57.8 mW
     -
     - 25.0 mW
     - run r40, ``make power``
   * - quarter
     - 20.7 mW
     - 35.8% (limit 40%)
     - 6.6 mW
     - run r40, ``make power``
   * - idle
     - 3.9 mW
     - 6.7% (limit 15%)
     - 0.3 mW
     - run r40, ``make power``

``make power`` writes one report per load with the split into clock tree, registers, logic and SRAMs. At full load in run r40 the clock tree takes 22.3 mW, the registers 22.2 mW and the logic 13.2 mW. Its full-load window carries a hit word, a pair and a bus word in every one of its 5,056 cycles, and the quarter-load window each in 24.4 to 24.6% of its 4,963 cycles. The figures are at the typical corner (1.20 V, 25 C) with the flow's extraction of the routed database, and every SRAM figure rests on the SRAMs' typical Liberty model, so it is an estimate. The clock tree group holds the clock buffers and gates, and the registers' own clock pins count with the registers.

Hand-off files
--------------

``make views`` builds the flow to GDS where needed and writes the views into ``build/views`` (set ``VIEWS`` to move them). ``make power`` writes the power reports into ``build/power`` (``POWER_DIR``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Command
   * - ``inconnu_fm.gds``
     - layout with fill
     - ``make views``
   * - ``inconnu_fm.lef``
     - abstract: outline, pins with their layers, obstructions, TopMetal1 supply pins
     - ``make views``
   * - ``inconnu_fm_slow.lib``, ``inconnu_fm_fast.lib``
     - functional timing models at 1.08 V, 125 C and 1.32 V, -40 C, with port timing and input capacitances
     - ``make views``
   * - ``inconnu_fm_shift_slow.lib``, ``inconnu_fm_shift_fast.lib``
     - the same in scan shift
     - ``make views``
   * - ``inconnu_fm.v``
     - routed netlist with its antenna diodes (``sg13g2_antennanp``), whose pins the SPEF names. Fill and decap cells are left out.
     - ``make views``
   * - ``inconnu_fm_slow.spef``, ``inconnu_fm_fast.spef``
     - parasitics of the routed database. The kit has one set of extraction rules, so both hold the same nominal values.
     - ``make views``
   * - ``inconnu_fm_func.sdc``, ``inconnu_fm_shift.sdc``
     - constraints of each mode, from ``constraints/handoff/`` with the measured clock latency written in
     - ``make views``
   * - ``inconnu_fm_full.power.rpt``, ``inconnu_fm_quarter.power.rpt``, ``inconnu_fm_idle.power.rpt``
     - power by group at each load
     - ``make power``

Each model is written in an OpenROAD session that loads only its own corner, from the routed database and its parasitics (``scripts/views_model.tcl``). ``make views`` ends with ``make check-views``, which times a few ports of every edge in OpenSTA twice at each corner, once on the routed netlist with its parasitics and once on the model, and fails when a setup or hold slack differs by more than 20 ps. It also fails when OpenSTA gives any warning while it reads the SPEF onto the netlist, because a pin or net that the netlist lacks is dropped with its capacitance and makes flat timing optimistic. ``make check-views-bad`` shows that it fails on a model whose ``hit_data[0]`` hold arc has been changed (``tests/cases/views_bad.sed``) and on a netlist without its antenna diodes (``tests/cases/views_bad_netlist.sed``). ``rst_n`` is not compared, for the reason given under Reset.
