Inconnu-FM specification
========================

Inconnu-FM matches optical flashes to TPC charge clusters in one detector module of a liquid-argon trigger processor. Photosensor hits from the west are summed over time windows into flashes, which are kept in a flash store. Clusters from the south wait in a queue. For each cluster the block walks the stored flashes inside the cluster's drift window and scores one cluster-flash pair every two cycles in 16 channel slices, each of which scores two channels. The best flash leaves north as a 64-bit match record. A 256-bit trigger-primitive bus passes from south to north through two register stages that are otherwise unrelated to the matcher.

The scoring follows the pattern matching of "Implementation of OMTF trigger algorithm with High-Level Synthesis", section 2: for every channel a lookup table gives a log-likelihood penalty, the penalties are summed over channels, and the channels that contribute are counted.

The block is a flat hard macro in IHP SG13G2, top module ``inconnu_fm``, clocked at 137.5 MHz (7.272 ns). Ports, word layouts and registers are in :doc:`interface`.

Flash builder
-------------

The builder sums hits into flash windows. A window opens at the timestamp S of a hit that arrives while no window is open, and covers the ticks S to S + W - 1, where W is ``window_ticks``. A hit inside the open window adds its charge to the 16-bit accumulator of its channel, which saturates at 65535. A hit or marker with a timestamp of S + W or later closes the window, and such a hit then opens the next one. With W = 0 every hit closes the window before it and opens one of its own.

Two accumulator banks alternate. When a window closes its bank becomes pending, and the other bank takes the next window. The pending bank is drained one channel per cycle through a shared converter, which forms the 7-bit log2 charge of every channel and the 21-bit total charge (the sum of the 32 saturated accumulators). A flash whose total is at least ``charge_threshold`` is written to the store with timestamp S. A flash below the threshold, or one whose timestamp is before the horizon, is dropped. The bank is then cleared and free. If a window must close while the other bank is still pending, the builder waits and ``hit_ready`` stays low.

The log2 charge of an accumulator value x is in 4.3 fixed point and truncated. For x = 0 it is 0. Otherwise, with e the position of the leading one (0 to 15) and f the three bits below it (zero-filled when e < 3), it is 8e + f. Both 0 and 1 map to 0, and 65535 maps to 127. A flash's saturation flag is set when any of its accumulators reached 65535.

The builder time B is the time up to which every flash has been written or dropped. With a pending bank, B is the pending window's start. Otherwise, with an open window, B is its start. Otherwise B is the hit-stream time. B is unknown while the hit-stream time is unknown.

Flash store and index
---------------------

The store has 64 slots in a ring. Flashes are written at the head in the order in which their windows closed, so ring order from the tail is timestamp order. The index keeps every slot's timestamp and a valid bit in registers. The SRAM rows are read only for slots that the index marks valid.

The horizon is the time below which no flash can be needed. It is unknown until the cluster time is known, and after that it never moves back. Each cycle the candidate is the acceptance time of the oldest cluster that has not finished its walk (the cluster time itself when there is none) less ``allowance`` and less ``drift_max``, and the horizon moves to the candidate when the candidate is later. The acceptance time of a cluster is the cluster time just before it was accepted (its own timestamp for the first cluster after reset). The tail slot is retired once the index has found its timestamp before the horizon, one slot per cycle.

The index compares all 64 timestamps with one reference in a column of comparators. A window search takes two passes, one for the effective start and one for the window end, so a search can start every second cycle. In the other cycles the column compares the slots with the horizon and marks those before it for retirement. Searches that follow each other closely can hold that check off, so it goes ahead of the next search when the horizon has moved into another block of 2^20 ticks since the last check, or when a flash waits on a full store. A slot is therefore never left unmarked more than about 2^22 ticks behind the horizon, where a comparison modulo 2^24 would still see it as ahead. Retirement can lag the horizon while searches run, which changes no record, because every queued cluster's effective start is at or after the horizon. A forced overwrite waits while the horizon moves or a check is owed or under way. The end of a walk moves the horizon about three cycles later, and the check marks the tail about three cycles after that, so a flash that the walk end has put before the horizon is retired rather than overwritten and counted.

Because a configuration packet waits until the queue is empty, the horizon at that moment equals the cluster time less the old ``allowance`` and ``drift_max``. Raising either setting therefore never brings back a flash that was already below the horizon, and flashes committed later below that horizon are dropped too.

Cluster queue
-------------

The queue holds 16 clusters in acceptance order. A cluster is accepted when the queue has a free entry. It is late when the cluster time is known and the cluster's timestamp is before the cluster time less ``allowance``. A late cluster takes a queue entry and gets a record with the late flag and no walk. The cluster time then moves to the cluster's timestamp if that is later.

A cluster at time t has the drift window from t - ``drift_max`` to t - ``drift_min``. Its effective start is the later of the window start and the horizon. When the effective start is after the window end, the window is empty.

Walks
-----

The oldest queued cluster starts its walk when the builder time is known and the window end is before the builder time, a record credit is free, and the previous walk has issued its last pair. A late cluster needs only the credit. The walk issues one pair every two cycles for every valid slot whose timestamp lies from the effective start to the window end, in ring order, and marks the last one. A cluster with an empty window issues one empty pair, which gives a record with the no-flash flag. Empty pairs and the first pair of the next walk keep the same two-cycle spacing. A flash write takes the banks for one cycle. A write in the cycle after an issue costs the walk nothing, and a write in a cycle where a pair could issue delays that pair by one cycle.

Each pair carries its drift bin, min(3, (dt - ``drift_min``) >> ``drift_shift``), where dt is the cluster's timestamp minus the flash time modulo 2^24. The voxel address of the pair is y x 32 + z x 4 + drift bin.

Walks follow each other without a gap. The scorer takes up to six clusters from the queue head on, in queue order, checks each window end against the builder time and searches the index for it while the walks ahead of it run. The timestamp and late flag of the next cluster that it takes are read from the queue one cycle ahead and held until the cluster is taken, so that the queue's select and the window arithmetic fall in different cycles. The read follows each take by one cycle, which is no later than the next search could start, so it costs a walk nothing. Late clusters, which need no search, are therefore taken at most every second cycle. The scorer keeps the first slot, the pair count and the overflow flag of each search until the cluster reaches the head. The flash timestamp of every pair is looked up in the index's registers, in the cycle after the previous issue of the same walk, or for the first pair of a walk in a cycle in which no walk runs, and the drift bin is formed from it in the following cycle. With one flash in every window, a walk therefore starts every second cycle.

The record's overflow flag is set when a forced overwrite has happened and the newest overwritten timestamp is not before the cluster's effective start (see :doc:`interface`).

Scoring
-------

Every pair is scored across 32 channels. For channel c, with q the flash's log2 charge, v the visibility byte of the pair's voxel, l the cluster's log2 charge and g the signed ``gain``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Range
   * - expected charge E
     - l + g - v, saturated to 0 and 127
     - 0 to 127
   * - deviation D
     - q - E
     - -127 to 127
   * - deviation index d
     - (D >> ``deviation_shift``) + 8, with an arithmetic shift that rounds down, saturated to 0 and 15
     - 0 to 15
   * - band b
     - the number of band edges that E is at or above
     - 0 to 3
   * - penalty p
     - ``penalty`` entry b x 16 + d
     - 0 to 31
   * - flag
     - p < ``count_threshold``
     - 0 or 1

The pair's sum is the total of the 32 penalties (0 to 992) and its count is the number of flags (0 to 32). No other saturation or rounding occurs.

The selector keeps, for each cluster, the pair with the lowest sum, then with the larger count, then the older flash, which is the one scored first. The record carries the chosen flash's timestamp, sum, count and saturation flag, the cluster's identifier, and the number of pairs scored.

Configuration packets
---------------------

A configuration packet runs only when the queue is empty, no walk or pair is in flight and every record and every earlier read response has left the match port. Until then it waits at the head of the cluster input, and the words behind it wait too. A write takes effect in the cycle after it runs, and a write to the penalty table one cycle later, which is still before any walk or read can use the entry. A read puts its response on the match port. Reads and writes of the visibility table use the SRAMs directly, which is safe because no walk can be running.

Pipeline
--------

A pair enters the pipeline at most every second cycle, and each stage boundary is a register. The flash and visibility rows are read once for each pair, and the capture registers at the bank edges hold them until the next read, which is at least two cycles later. Slice s scores channel 2s in phase 0 and channel 2s+1 in phase 1, one cycle apart, so every slice stage and the quarter sums run twice for a pair. Each band sum adds the two phases of its eight slices, and the pair sum adds the two bands.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pair and phase 0 (channels 2s)
     - Phase 1 (channels 2s+1)
   * - 0
     - slot, drift bin and voxel address registered by the scorer
     -
   * - 1
     - flash banks F0 to F3 and visibility banks V0 to V3 sample their addresses, and the cluster charge plus gain is registered
     -
   * - 2
     - flash and visibility rows captured at the bank edges, and the cluster charge plus gain copied to the register that the slices read in both phases
     -
   * - 3
     - expected charge, saturated, in each slice
     -
   * - 4
     - deviation index (one-hot) and band
     - expected charge
   * - 5
     - table entries of the deviation index in all four bands
     - deviation index and band
   * - 6
     - penalty, the entry of the band
     - table entries
   * - 7
     - count flags, and penalty sums and counts per group of four slices
     - penalty
   * - 8
     - band sums and counts started
     - count flags and group sums
   * - 9
     -
     - band sums and counts completed
   * - 10
     - pair sum and count, the two bands added
     -
   * - 11
     - selector compares and updates
     -
   * - 12
     - record formed
     -

The scoring latency, from the flash-store read address (edge 0) to the selector (edge 11), is 11 cycles, against a limit of 12. The slices read the cluster charge plus gain at edges 3 and 4. The next pair registers its own value at its edge 1, which is this pair's edge 3, so the value is carried to a second register at edge 2, and the next pair overwrites that one only at this pair's edge 4.

The cluster identifier and the empty, late and overflow flags travel beside the pair in registers at edges 0, 2, 4, 6, 8 and 10 only, and the flash timestamp and saturation flag in registers at edges 4, 6, 8 and 10. Each of these registers holds its pair for two cycles, until the next pair reaches it, so it serves its own stage and the one after it. The timestamp is taken from the capture registers at edge 4, which still hold the row then.

A record enters the match output at edge 13, two cycles after its last pair reaches the selector. The match output holds eight records, and a walk takes a credit for its record when it starts, so a walk never stalls the pipeline once it has begun. A credit stands for an entry of the match output's queue, so it comes back when its record moves on to the output register, and it can be taken again 2n + 14 cycles after a walk of n pairs started. The scorer keeps the credit count, which a start lowers and a registered return signal from the match output raises, so that the start decision stays within the scorer. Eight credits cover that loop of 16 cycles when a walk of one pair starts every second cycle (run ``short_walks``).

Each band of eight slices has its own registered copy of the penalty table and the scoring settings, loaded while no pair is in flight, and its own register for the phase select. None of these fans out from one register to all 16 slices. The phase select is used only at the slice input, ahead of the expected charge. The table lookup takes two cycles, because the wires from a table copy to the slices of its band take most of a cycle on their own. The two bands are added in a stage of their own, because their group sums lie on either side of the visibility banks.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Banks
     - Macro
     - Contents
   * - F0 to F3
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - one flash per address. Bank k holds the 7-bit charges of channels 8k to 8k+7, channel 8k+i at bits 7i+6:7i. The top byte holds timestamp bits 7:0 (F0), 15:8 (F1), 23:16 (F2) and the saturation flag in bit 56 (F3).
   * - V0 to V3
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - one voxel per address. Bank k holds the visibility bytes of channels 8k to 8k+7, channel 8k+i in bits 8i+7:8i.

Slice s reads channels 2s and 2s+1 from flash bank s/4 and visibility bank s/4, so each slice sits between its own two banks. Band A (slices 0 to 7) reads only F0, F1, V0 and V1, and band B (slices 8 to 15) only F2, F3, V2 and V3. Flash writes use the whole row with the bit mask high. The row comes straight from the builder's output register, which loads the next flash no earlier than the edge at which the banks write this one. Visibility writes come as 32-bit halves, and the bit mask selects the half. Memory enable is high only in a cycle that reads or writes, and low during scan shift. ``A_DLY`` is tied high and the BIST pins are tied inactive.

The SRAM clock-to-output time is 5.22 ns at the slow corner, which leaves about 1.1 ns of the cycle after derating, setup and uncertainty. Every SRAM output therefore goes straight into a register placed at the macro's pin edge. Address, data and mask inputs need up to about 1 ns of hold at the slow corner, which the flow repairs at the pins.

Floorplan
---------

The die is sized from the synthesized netlist: the standard-cell area without synthesis buffers plus the eight SRAMs, over a starting utilization of 52%, as a 1.6:1 rectangle with its long edges north and south. The core sits 21 sites (10.08 um) inside the die in x and three rows (11.34 um) in y, so that rows and cell pins stay on the routing grid. The die is recomputed at every synthesis until RTL freeze.

The SRAMs block Metal1 to Metal4 over their whole area, and Metal5 runs east-west, so a row of banks is a wall for every north-south net. The banks stand in two columns: the west column on the west core edge, the east column 200 um short of the east edge, which leaves the bus corridor, and the central channel between them. The flash banks stand on the north and south core edges, where no net has to cross them. Each column's two visibility banks stand back to back between its two bands, the west pair low and the east pair high, with no height in common. At either pair the other column, the channel and the corridor stay open, so about 1,200 um of the core width carries the nets between the north and south halves.

.. list-table::
   :header-rows: 1

   * - Bank
     - Place
     - Orientation
     - Pins face
   * - F0, F1
     - west and east column, on the north core edge
     - R0
     - south
   * - V0, V2
     - west column, back to back, 22% of the free height above the south flash row
     - MX, R0
     - north, south
   * - V1, V3
     - east column, back to back, 22% of the free height below the north flash row
     - MX, R0
     - north, south
   * - F2, F3
     - west and east column, on the south core edge
     - MX
     - north

The slices of channel c sit between flash bank c/8 and visibility bank c/8, which face each other across a band: channels 0 to 7 between F0 and V0, 8 to 15 between F1 and V1, 16 to 23 between V2 and F2, and 24 to 31 between V3 and F3. The free height of a column is its core height less the two flash banks, the visibility pair and the 15.12 um gap between the pair. The capture flops of each bank are held in a strip 30 um deep just outside its pin keep-out, because the read data has only about 1.1 ns of the cycle after the SRAM's clock-to-output time. The rest of the logic (flash builder, flash index, cluster queue, configuration, scorer control, selector and match output) is placed by the tool, mostly in the channel and the tall bands next to it.

The sizes of run r08 are:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 2,086.56 x 1,304.10 um
   * - Core
     - 2,066.40 x 1,281.42 um
   * - Central channel
     - 297.4 um wide, full core height
   * - Bus corridor
     - 200 um wide, full core height
   * - West visibility pair
     - 272.3 to 525.0 um from the die's south edge
   * - East visibility pair
     - 779.2 to 1,031.9 um, 254.2 um above the west pair
   * - Short bands (west south, east north)
     - 196.6 um between the banks
   * - Tall bands (west north, east south)
     - 703.4 um between the banks

Rows stop 20 um short of a bank's short edges and 10 um short of its long edges. In front of a bank's pin edge 40 um are kept free of rows for the 340 signal wires of the bank. A hold buffer on an SRAM input, where the repair needs one, stands in the first rows beyond the keep-out, beside the capture flops, and only its wire to the pin crosses the keep-out.

Pins are placed as follows. The hit input, clock, reset and test controls sit on the west edge in the middle of the west column's north band, at a pitch of 2.52 um on Metal3. The eight scan pairs sit on the west edge in order from the south, two in the south band and three on each side of the hit group. The cluster stream (south) and match stream (north) sit at a pitch of 1.92 um on Metal2 in the west part of the central channel, the only stretch of those edges that no flash bank covers. The trigger-primitive bus sits in the corridor, tp_in_data bit i on the south edge right below tp_out_data bit i on the north edge, alternately on Metal2 and Metal4 at a step of 0.72 um, so that each layer uses one track in three at the pins.

The bus stages are held in regions at the foot and head of the corridor, 200 um deep, each with its 257 flops and clock gate (about 18,000 um2 of cells, half of the region). The wires between them run the full core height (about 1,300 um) in the corridor, which leaves the whole cycle for that run. The 257 wires take about half of the corridor's vertical tracks. Packed this densely they extract at about twice the average capacitance per micron (325 fF on a stage-1 output in run r20), so the stage-1 flops are ``sg13g2_sdfrbpq_2`` from placement on.

The legalizer keeps every cell outside a region's group out of the region. Before each legalization, ``flow/regions.tcl`` therefore adds to a region's group every cell within 150 um of it whose loads all belong to the group (or, for an output port buffer, whose drivers do): the port buffers, the clock, reset and scan-enable buffers of the stage, and its repair and hold buffers. In run r19, before this, they all stood beyond the regions' edges, the ``tp_in`` port buffers 100 to 300 um from their pins, and the band round the regions held most of the 85 global-route overflows. Run r20 routed with none.

Power grid
----------

The grid is Metal1 rails along the rows, TopMetal1 straps 2.2 um wide at a pitch of 100.8 um, which are the block's supply pins, and Metal5 straps 1.0 um wide that tie the TopMetal1 straps of each net together, one for each net every 105.84 um (14 row pairs). TopMetal2 is left to the chip. Each rail is fed by a via stack at every TopMetal1 strap of its net. Because Metal5 runs along the rails, each Metal5 strap lies between the two rails of a row, where it blocks no stack, and connects to TopMetal1 only. Over each bank, Metal5 straps 12 um apart cross the SRAMs' Metal4 supply pins (VDD!, VDDARRAY! and VSS!).

The static drop limit is 3% of 1.2 V (36 mV) on each rail. At 0.4 W/mm2 in the densest logic, a Metal1 rail fed from via stacks 100.8 um apart drops about 1.0 mV and each stack about 4.3 mV, or 0.45% of the supply together. Where the chip's TopMetal2 misses a TopMetal1 strap, the Metal5 straps of that net bring its current in from the neighbouring straps, 1.8 mA each with about 18 mV of drop. The Metal5 straps of the logic take 2.4% of the Metal5 tracks over it.

Clocks, reset and test
----------------------

There is one clock, ``clk``, in two modes. In functional mode (7.272 ns) ``scan_en`` and ``test_mode`` are 0. In scan shift (40 ns) ``test_mode`` is 1 and ``scan_en`` is a timed input. The setup uncertainty is 0.22 ns and the hold uncertainty 0.05 ns, with 5% on-chip variation.

Clock gating has two levels. Each unit has a gate whose enable is local and early, and below it each pipeline stage, accumulator bank, queue entry and index entry has a group gate. The trigger-primitive stages have one level, each gate beside its flops. Every gate is an ``sg13g2_slgcp_1`` behind the ``fm_clock_gate`` wrapper, and ``scan_en`` opens every gate. At least 90% of the flip-flops sit behind a gate.

A gate must be open in every cycle in which any register behind it can change value. Its enable is the OR of the events that write those registers and of the set state of every register that clears itself. A valid bit v that follows an incoming valid is therefore clocked when ``valid_in | v`` is high, so it always clears. A valid bit behind a gate that only its own incoming valid opens could never clear, and that form is not used. The valid bits, markers, pointers and counters of every unit are gated by this rule, so every gate is closed while no traffic comes in. Enables are ORs of a few registered signals where possible, because each must meet setup at the gate's latch, whose clock arrives ahead of the flops'. Reset reaches every flip-flop directly, whatever its gate.

Only the following flip-flops run on the free clock.

.. list-table::
   :header-rows: 1

   * - Flip-flops
     - Count
     - Reason
   * - ``u_reset_sync.stage_1``, ``reset_request``, ``reset_hold``
     - 3
     - The synchronizer must see every edge.
   * - ``u_tp_bus.stage_1_valid``, ``stage_2_valid``
     - 2
     - The two stages stand 1,300 um apart, so each valid would need a gate of its own beside it. A gate's clock pin (5.0 fF) loads the tree more than the flip-flop it would gate (2.9 fF), and the stage 1 gate would take ``tp_in_valid``, which arrives 3.6 ns into the cycle.
   * - ``u_flash_store.read_pending``, ``u_vis_table.read_pending``
     - 1, 4
     - Each marks a read for the capture gates of its banks, which stand far apart in the core. A gate would clock one flip-flop, or four far apart, and save less than it loads.
   * - ``u_match_output.idle``
     - 1
     - It falls on ``horizon_busy``, a compare of wide values in the flash index. A gate for it would need that compare at its enable, with less time than the register's input has.

``fm_reset_sync`` samples ``rst_n`` in two plain flip-flops (``stage_1`` and ``reset_request``) and delays the request once more in ``reset_hold``. The asynchronous clears see ``reset_request`` and ``reset_hold`` both high, so the reset starts one edge after the request and ends with it, and both of its edges leave flip-flops on ``clk``. The port registers (``hit_ready``, ``clu_ready``, ``match_valid``, ``tp_out_valid``) have no asynchronous clear. ``reset_request`` clears them synchronously, so they fall at the edge after which the reset starts, and their clock gates are open while it is high. ``match_data`` and ``tp_out_data`` have no reset. In ``test_mode`` the synchronizer is bypassed so that scan shift and capture control the reset directly, and ``rst_n`` low clears the port registers at the next edge. Scan uses ``sg13g2_sdfrbpq_1`` flip-flops (``sg13g2_sdfrbpq_2`` in the first trigger-primitive stage) in eight chains of equal length, stitched by location. The flip-flops of the reset synchronizer stay plain and are on no chain.

Clock tree
~~~~~~~~~~

``clk`` enters at the west edge and is buffered at its pin by a ``sg13g2_buf_16``. The tree is built by the tree builder of the clock-tree stage, with latency balancing across the gates, and ``flow/pre_cts.tcl`` and ``flow/post_cts.tcl`` prepare and complete it. Below the port buffer the tree uses ``sg13g2_buf_8`` alone, because a tree of ``sg13g2_buf_16`` took 180,000 um2 and could not be legalized in the crowded corners of run r09. Leaf clusters of ``sg13g2_buf_2`` (run r11) drew less power, but where the router detoured a leaf net a ``sg13g2_buf_2`` drove 0.56 pF with 1.7 ns of slew, and 334 clock pins broke the 150 ps limit of the typical corner.

The part of the tree above the gates switches every cycle, even at idle, so its power sets the idle power. The tree builder balances the shallow branches against the deepest gated branch with chains of ``sg13g2_buf_8``, and in run r08 these chains were 201 of the 416 buffers above the gates. After the tree is built, ``flow/clock_delay.tcl`` rebuilds each chain from delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``) to the same arrival at the slow corner, and makes its last stage a ``sg13g2_buf_2`` where it drives one or two pins. With the chains rebuilt and ``sg13g2_buf_2`` leaves, the tree above the gates drew 3.5 mW at the typical corner with every net switching at the clock rate, against 6.2 mW in run r08 (run r11, placement parasitics). The chains account for 2.0 mW of the difference.

The gates keep the two levels of the RTL, unit gates feeding group gates. Before the tree is built, every gate except the two bus gates is moved to the middle of its loads, and every gate drives its gated net through a ``sg13g2_buf_8`` beside it, because a ``_1`` gate driving a few hundred microns of wire took 0.6 to 1 ns in run r09. The bus gates stay in their regions beside their flops, ``tp_stage_1`` at the south pins and ``tp_stage_2`` at the north pins of the east corridor.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Loads on any clock net
     - at most 8, the Liberty fanout limit (``CTS_CLUSTER_SIZE``, and nets left wider are split after the tree)
   * - Leaf cluster diameter
     - 60 um (``CTS_CLUSTER_DIAMETER``)
   * - Distance between trunk buffers
     - 200 um (``CTS_BUF_DISTANCE``)
   * - SRAM clock lead
     - 1.1 ns before the registers' mean arrival at the slow corner

The SRAM clocks lead the registers. With a lead L, the read path has about 0.95 ns + L of slack at the slow corner (7.272 ns less the derated clock-to-output of 5.48 ns, 0.35 ns of setup, 0.22 ns of uncertainty and about 0.25 ns of wire). The address, data and mask inputs need hold against a clock that arrives L early. At the slow corner they need up to about 1.0 ns of hold, of which the launching register's clock-to-output covers about 0.35 ns, and the 0.05 ns of hold uncertainty and 5% OCV on two branches that share little of the tree (about 3.65 and 2.85 ns) add about 0.38 ns, so L must be at least 1.03 ns. At the fast corner the same tree position keeps about 0.48 of the slow lead, against 0.40 ns of SRAM hold less 0.17 ns of clock-to-output, plus 0.05 ns and 0.16 ns of OCV, so the slow lead must be at least 0.92 ns. A lead of 1.1 ns leaves about 0.07 ns at the slow corner and 0.09 ns at the fast corner, while the input setup paths keep several nanoseconds. The SRAM clock pins are therefore taken off the clock net before the tree is built, and afterwards each is hung on the ungated part of the tree on its own side of the visibility pairs, on the net within 250 um whose driver switches nearest 1.1 ns before the mean.

No clock net crosses a visibility pair (``flow/clock_sides.tcl``). Before the tree is built, each clock gate whose loads lie on more than one side of a pair (north or south of the west pair, north or south of the east pair, or the open channel and corridor) is copied once for each side, with the same enable and test inputs, and the copy stands at the middle of its loads. Every load of the clock root then moves behind a ``sg13g2_buf_16`` of its own side: the four bands behind the pairs have theirs 26 um beyond the end of their pair that faces the clock port, and the channel and corridor have theirs at the middle of their loads. The tree builder therefore balances the real distance into each band, where it had balanced a straight line across a pair and the wall buffers added up to 0.3 ns after it. After the tree, a clock buffer whose loads see more than 0.12 ns of slew at the slow corner becomes a ``sg13g2_buf_16``, and the flow stops if any clock net crosses a pair.

Data nets that cross a visibility pair then get a buffer at the end of the pair that their route takes (``flow/wall_buffers.tcl``, see Routing), and the SRAM clocks are hung only after that, so that no later buffer changes their lead. Port delays count from the registers' mean clock arrival, so the constraints are read again once the tree is built, with ``::clock_tree_built`` set. Slew and load are then repaired, and setup and hold at both corners.

Sign-off holds every register on a port path within 0.5 ns of the registers' mean clock arrival at every corner, the first and last flops of the scan chains included. The registers near the clock port's entries arrive early (the flash builder's hit registers 0.68 ns before the mean in run r19). After the tree, ``clock_port_balance`` (``flow/clock_delay.tcl``) puts delay cells at the clock input of the nearest gate above each early port register, or at the register's own clock pin, until it lies within 0.3 ns of the mean on placement estimates. The routed repair then measures again on the extracted wires and moves any port register still beyond 0.4 ns, early ones behind a buffer or delay cell at their clock pin and late ones up to the net above their leaf, below the same gate, where that net's driver stands within 150 um (``clock_port_mend``).

The synchronized reset reaches its 10,600 reset pins through a tree of its own, built at the start of the clock-tree stage in place of the fanout buffers of placement: groups of eight pins by location, five levels of buffers, and a ``sg13g2_buf_16`` beside the bypass mux.

Routing
~~~~~~~

Signals and clocks are routed on Metal2 to Metal5. The global router keeps 35% of Metal2 and Metal3 and 15% of Metal4 and Metal5 in reserve for pin access (``flow/global_route.tcl``), since the SRAMs leave Metal2 and Metal4 as the only vertical layers beside them. Before global routing, each SRAM input gets an antenna diode (``flow/sram_antenna.tcl``), because the SRAM abstracts carry no antenna values. The clock nets lose the tree builder's non-default spacing rule before global routing. In run r08 the detailed router kept about 300 Metal2 spacing markers at those nets after ten passes, and in run r12 the global router found no room for two of them across the east SRAM pair.

No vertical routing layer crosses an SRAM, so a net between the logic north and south of an SRAM pair is routed round the pair's end, while the placement estimate draws it straight across. In run r11, which repaired only from placement estimates, such nets carried up to 0.56 pF on ``_1`` gates and setup missed by 9.3 ns. Slew, load and timing are therefore repaired with global-route parasitics before detailed routing. That was not enough in run r13: 218 nets still crossed a visibility pair after the tree (38 of them clock nets), and their detours left a ``nor2_2`` driving 378 fF, clock leaves with 1.8 ns of slew and the selector's record clock 1.6 ns late. Since then each net whose driver stands north of a pair and some of whose sinks stand south of it, or the other way, gets a buffer (``buf_4``, or ``buf_8`` on a clock net) 26 um beyond the end of the pair that costs the least wire, and the sinks beyond the pair move to its output. The buffers of one end are spread over the pair's height. The estimates of both halves then follow the route, and the repairs size them from it.

Vias are estimated and extracted at the resistance that the kit's technology LEF gives each cut (20 ohms on Via1 to Via4, 4 and 2.2 ohms on TopVia1 and TopVia2), in place of the 2 ohms of the flow's platform settings (``flow/via_rc.tcl``). The estimates from placement on take each routing layer's resistance and capacitance from a fit to this design's own extraction (Metal2 to Metal5 at 0.154, 0.183, 0.173 and 0.181 fF/um and 0.44 ohm/um), because the platform's values gave Metal5 half its extracted capacitance and Metal2 and Metal3 several times their resistance, and the global-route estimate read the worst routed paths 1.25 ns too optimistic (run r17). Each corner's capacitance is scaled as sign-off's extraction corners are, by 1.12 at the slow corner and 0.88 at the fast corner, in the estimates and in the flow's SPEF alike.

Slew and load are repaired at the Liberty limits, since the estimates already carry the corner scaling. A 500 um wire-length limit and repeaters half way along the bus wires were tried in run r18 and left the corridor beside the east pair's end overflowing, so the bus wires get repeaters only where the repair finds a slew or load miss.

Timing is repaired on the routed database in up to four rounds, before fill (``make eco``, ``flow/eco.tcl``). A round starts only while the database misses setup by 0.05 ns or hold by 0.01 ns, or a register clock pin is slower than 0.15 ns at the slow corner. In each, the wires are extracted in a session of their own, because extraction drops the router's patches from the database that it reads. Four kinds of net get a buffer first, because the repair estimates its new wires straight and the reroute does not follow them: each SRAM input slower than 0.4 ns gets a ``sg13g2_buf_4`` in the first row beyond the pin keep-out in front of its pin (a write-data net round a visibility pair and along the 784 um pin edge left 1.1 ns of slew at the pin in run r20), each output port buffer whose input is slower than 0.5 ns gets a ``sg13g2_buf_4`` at its register, each net whose driver output is slower than 1.5 ns gets a ``sg13g2_buf_8`` beside the driver, or a driver that is itself a buffer is made two sizes larger, and each net of 200 um or more between its pins whose slowest load is over 1.5 ns gets a ``sg13g2_buf_8`` halfway between its driver and its loads (a buffer's 0.77 pF wire gave 2.72 ns at its loads and 0.14 ns at its output in run r38). The antenna diode of each SRAM output loaded over 80% of its 64 fF limit at the slow corner moves beside the output's nearest load, the gate that it protects (a diode legalized 190 um from its register put 71.5 fF on its pin in run r39). Before that, each chain of four or more single-load rebuffers that the global-route repair strung is taken out (39 on a path with 5.8 ns of slack without them in run r34). Each register clock pin slower than 0.15 ns at the slow corner is taken off its net and driven by a clone of its driver placed beside it and fed from the driver's own inputs, so that its new wire is a short branch of the net above (a leaf that the global router took 2.73 mm round visibility banks 1 and 3 gave 0.99 ns of clock slew at the typical corner in run r34, and 94 ps was the worst after the clone in run r35). A pin within 200 um of its driver on a net that has already lost a pin in the round is left to the reroute, and a buffer that drives a clone's input is made a ``sg13g2_buf_16``. Each register that misses setup by 0.1 ns then gets a buffer or delay cell at its clock pin, the smallest that reaches the margin, as long as every path that it launches keeps 0.1 ns and every hold check at its inputs keeps -0.15 ns at the fast corner (``clock_setup_mend``, ``flow/eco_clock.tcl``): a launch and capture clock that part at the root carried 0.26 ns of skew and 0.30 ns of on-chip variation into the worst path of run r38. Slew and load are then repaired at both corners with the extracted wires, leaving out the nets over the fanout limit of 8 only with their antenna diodes, setup by sizing and pin swaps only, and hold with buffers at the register inputs (in run r38, setup buffers strung on estimated wires routed 1.5 ns slower than estimated). Then the new and resized cells are legalized with every other cell locked, and every net whose pins changed or moved is routed again. The antennas on the new wires are repaired afterwards in a session of their own (``flow/eco_antenna.tcl``, up to three rounds of diodes and detailed routing), because a repair in the same session stopped the detailed router on the congested guides of the incremental route (DRT-0352 in run r13). The repair keeps 0.1 ns of setup margin, because the reroute of its nets took 0.05 to 0.10 ns of the repaired slack in runs r20 to r22. In run r24 the first round's reroute of 440 nets cost 2.4 ns on one clock-gate enable, and the next three rounds repaired it to +0.101 ns at sign-off. ``make eco-round`` applies one more round to a repaired database for the last few misses, and the next ``make`` rebuilds fill, finish and GDS after it.

Sizing
------

``CHANNEL_SLICES`` in ``fm_pkg`` is 16 because that count comes nearest the estimate of 32,000 standard cells. With 32 slices, one per channel, synthesis gave 53,268 logic cells without synthesis buffers (run r04). With 16 slices, synthesis gives 39,123 logic cells without synthesis buffers, 48,932 standard cells in all (run r08). Gating the control registers after that run adds 125 logic cells, and synthesis alone of that RTL gives 39,248 and 49,046. That is still 23% above the estimate, and no logic was added or removed to close the gap.

Each slice scores two channels, so a pair takes two cycles and the pair rate is half that of 32 slices, at most 500 pairs per 1,000 cycles. The requirements accept this. The workload run of the testbench reports the rate together with ``CHANNEL_SLICES``, and sign-off scales the rate by 32 / ``CHANNEL_SLICES`` before it compares it with 950. The workload run measures 497 pairs per 1,000 cycles, which scales to 994. The power loads scale the same way. Full load is a hit and a bus word every cycle with a pair every second cycle, and quarter load is a quarter of each: a hit and a bus word in four cycles and a pair in eight. The testbench holds each load window to these shares (see :doc:`verification`).

Verification
------------

The reference model (``model/``) follows this specification at transaction level: it reads the two input streams and gives the records and read responses in order, bit for bit. Records with the overflow flag set are compared only in their identifier and flags, because their contents depend on cycle timing. The testbench drives the same streams into the block under random stalls and compares every match-stream word with the model.
