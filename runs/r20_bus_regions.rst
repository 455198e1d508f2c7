Run r20: bus helpers in their regions, port-register clock balance
=================================================================

Run r20 takes the frozen RTL (commit e7ca4fd) through the flow of commit 5194510 with ``make signoff`` in a fresh clone (8 threads). It is the first routed run with the SRAM straps 12 um apart.

Cause found in run r19
----------------------

The bus stages stand in placement regions at the foot and head of the east corridor. The legalizer keeps every cell outside a region's group out of the region, so in run r19 all the helpers of the 516 bus flops stood beyond the regions' edges, none inside::

    region tp_stage_1 type INCLUSIVE box 1896.96 11.34 2076.48 207.9
      members 258 (outside 0), non-members inside 1677: fill and antenna cells only

The ``tp_in`` port buffers sat 100 to 300 um north of their pins and flops (``input1608``, a buf_1, drove 391 fF), the scan-enable fanout of stage 1 stood west of the region (3.19 ns of slew at the ``SCE`` pins), and the band around the regions held most of the 85 global-route overflows. ``flow/regions.tcl`` now adds to a region's group every cell whose loads all belong to it (or, for an output buffer, whose drivers do), within 150 um, before each legalization. Port-register skew (0.68 ns) got ``clock_port_balance`` in ``post_cts``: delay cells at the clock input of the nearest gate, or of a register alone, to within 0.3 ns of the mean arrival.

Results
-------

::

    regions: 514 cells joined a bus region, 108 of them moved into it      (after global placement)
    clock_port_balance: mean 2.986 ns, 796 port registers, 219 early by more than 0.30 ns before,
        13 delay cells added (3 registers alone), now -0.299 to +0.300 ns from the mean
    Metal2 ... Metal5  Total overflow 0
    [INFO GRT-0018] Total wirelength: 7022692 um

.. list-table::
   :header-rows: 1

   * - Item
     - Run r19
     - Run r20
   * - Global-route overflow, wire length, time
     - 85, 7.84 m, 599 s
     - 0, 7.02 m, 132 s
   * - Setup after the global-route repair
     - -1.04 ns, TNS -3.65 ns
     - -0.23 ns, TNS -0.44 ns (2 endpoints)
   * - Routed, before repair
     - -0.59 ns, TNS -1.93 ns
     - -0.38 ns, TNS -0.40 ns
   * - Worst 100 routed endpoints: mean of routed less estimated, mean magnitude, beyond 0.15 ns
     - -0.28, 0.33, 93
     - -0.18, 0.20, 49
   * - Sign-off setup, slow corner
     - -0.052 ns
     - +0.015 ns
   * - Sign-off hold
     - +0.0035 ns
     - +0.032 ns (fast corner)
   * - Clock slew, typical corner
     - 3 pins over 150 ps
     - met, worst 93.8 ps
   * - Port-register skew, func, slow corner
     - 0.68 ns, 104 registers
     - 0.57 ns, 4 registers
   * - Slew and load pins over the limit, slow corner
     - 26 and 21
     - 22 and 3

The worst routed endpoint before repair (``g_slice[0].u_slice.candidate[8]``, +0.44 ns estimated, -0.38 ns routed) is a ``nand4_1`` driving 163 fF of detoured wire with 2.9 ns of slew. The rest of the worst 100 are within 0.4 ns.

Sign-off
--------

``signoff run`` on every check (``build/signoff/full`` of the clone; the lock was not compared there, since the clone has no lock beside it): ``SIGNOFF FAIL``, 23 checks passed, among them DRC (0 markers), grid, IR drop (VDD 0.44%, 5.32 mV; VSS 0.22%, 2.66 mV), antenna, bench, coverage, mutants, equivalence and gate simulation. Setup and hold are met at every corner. The slack check fails only because its pending row no longer has a miss.

Misses:

- Routing and LVS: two nets of the bus (``tp_out_data[135]`` and ``[213]``) short to ``VSS`` on Metal5 over visibility bank V3. The routed repair had resized their 325 fF stage-1 drivers (limit 300 fF) and rerouted them; the incremental global route took them 600 um west over the SRAM, the detailed router left the two shorts after 64 iterations, and the repair stage did not stop on them.
- Clocks: port-register skew 0.57 ns on four scan-chain heads and ends (``u_config.vis_cfg_write_data[25]`` at 2.26 ns against a mean of 2.83 ns). Sign-off counts them as port registers because ``scan_in`` reaches their ``SCD`` pins in both modes, and ``clock_port_balance`` did not.
- Electrical: 22 slew pins at the slow corner, most of them write-data inputs of visibility banks V1 and V3 (``A_DIN[44]`` 1.11 ns against 0.595 ns), whose nets run from the pair's end round the wall and 600 um along the pin edge (350 fF). Three bus stage-1 outputs carry up to 630 fF against 600 fF after the reroute above.
- ``make views``: the slow models of ``hit_ready`` and ``scan_out[0]`` part from flat timing by 28 to 32 ps against the check's 20 ps. Both registers drive their port buffer through about 600 um with 0.9 ns of slew. ``make signoff`` stopped at this failure before sign-off ran, so sign-off was started by hand on the same database.
- Own checks were not run on this database.

Fixes for the next run (commit 047f2ab and after): the stage-1 flops are ``sdfrbpq_2`` from placement, so the routed repair leaves the corridor alone; ``clock_port_registers`` includes the scan-chain ends; the routed repair puts a buf_4 in front of each SRAM input slower than 0.4 ns and at the register of each port buffer whose input is slower than 0.5 ns, and a buf_8 beside the driver of each net slower than 2.0 ns; its 20% margins are off again, since the 309 buffers they added in round 1 took setup from -0.38 to -1.12 ns through the reroute. ``make signoff`` now runs sign-off even when ``make views`` fails.

.. image:: r20_routed.png
   :width: 520
