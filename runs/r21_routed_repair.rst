Run r21: sized bus flops, scan-chain ends balanced, routed repair at SRAM and port pins
=====================================================================================

Run r21 takes the frozen RTL (commit e7ca4fd) through ``make signoff`` in a fresh clone (8 threads). The clone started at commit 047f2ab and was brought to commit d3b54a4 before the routed repair began. The files that changed between the two (``flow/eco.tcl``, and ``flow/clock_delay.tcl``, whose new procedure only the routed repair calls) had not been used by then, so the run is that of commit d3b54a4. It carries the fixes of run r20: ``sg13g2_sdfrbpq_2`` for the 257 bus stage-1 flops from placement, the scan-chain heads and ends among the port registers, and the routed repair's new steps (buffers in front of slow SRAM inputs, at the registers of slow output port buffers and beside the drivers of nets slower than 2.0 ns, and ``clock_port_mend`` on the extracted wires), with the repair margins back at zero.

Flow
----

::

    global_place: 257 bus stage-1 flops made sg13g2_sdfrbpq_2
    clock_port_balance: mean 2.994 ns, 808 port registers, 223 early by more than 0.30 ns before,
        15 delay cells added (6 registers alone), now -0.300 to +0.524 ns from the mean
    Total          1821797        765655           42.03%             0 /  0 /  0
    eco: 151 SRAM inputs buffered at their pins
    eco: 7 output port buffers driven from a buffer at their registers
    eco: 56 slow nets driven from a buffer beside their driver
    clock_port_mend: mean 2.955 ns, 0 early port registers delayed, 2 late ones sped up, 2 still beyond 0.40 ns

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - Run r20
     - Run r21
   * - After the placement repair
     - -0.09 ns
     - -0.02 ns
   * - Global route after its repair (overflow)
     - -0.23 ns, TNS -0.44 ns (0)
     - -0.17 ns, TNS -0.30 ns (0)
   * - Routed, before repair
     - -0.38 ns, TNS -0.40 ns
     - -0.14 ns, TNS -0.32 ns
   * - Before the second repair round
     - -1.12 ns, TNS -12.31 ns
     - -0.40 ns, TNS -4.74 ns
   * - Sign-off
     - +0.015 ns
     - -0.053 ns (4 endpoints, TNS -0.12 ns)

On the worst 100 routed endpoints before repair the global-route estimate now reads the worst one right (-0.13 ns against -0.14 ns routed), but the mean of routed less estimated is -0.245 ns and its magnitude 0.283 ns, with 76 endpoints beyond 0.15 ns (run r20: -0.18, 0.20 and 49).

Sign-off
--------

``SIGNOFF FAIL``, 25 checks passed, among them routing (0 shorts, 0 router markers), LVS, DRC (0 markers), grid, IR drop (VDD 0.49%, 5.90 mV; VSS 0.28%, 3.37 mV), antenna, bench, coverage, mutants, equivalence, gate simulation and power. The lock was not compared, since the clone has no lock beside it.

.. list-table::
   :header-rows: 1

   * - Item
     - Run r20
     - Run r21
   * - Setup, slow corner
     - +0.015 ns
     - -0.053 ns on 4 of 23,468 endpoints, ``hit_valid`` to the enables of ``u_flash_builder.u_control_gate`` and its copies
   * - Hold
     - +0.032 ns
     - +0.019 ns (fast corner)
   * - Port-register skew, func, slow corner
     - 0.57 ns, 4 registers over 0.5 ns
     - 0.37 ns, none over (the clocks check fails only on its pending row, which has no miss left)
   * - Clock slew, typical corner
     - 94 ps
     - 84 ps
   * - Slew and load pins over the limit, slow corner
     - 22 and 3
     - 1 and 3 (``tp_out_data[6]`` D at 2.57 ns against 2.51 ns; ``rebuffer12186`` at 332 fF and ``u_config.response_valid`` at 316 fF against 300 fF, ``stage_1_data[6]`` at 606 fF against 600 fF)
   * - Routing and LVS
     - 2 Metal5 shorts, 1 LVS short
     - clean

The setup misses are input paths from ``hit_valid`` (2.9 ns of input delay) through a ``nand3_1`` that drives 133 fF with 1.8 ns of slew, below the 2.0 ns at which the routed repair drives a net from a buffer.

``make views``: 33 of the 34 slacks of each model agree with flat timing within 20 ps, ``hit_ready`` and ``scan_out[0]`` among them (run r20: 28 to 32 ps). ``match_ready`` setup differs by 64 ps at the slow corner and 24 ps at the fast corner, the model on the pessimistic side, so the check fails.

The model was right and flat timing was optimistic. ``match_ready`` ends at the enable of ``u_match_output.u_output_gate`` through the net ``u_match_output.load`` and its fanout buffer, which carry three and five antenna diodes. The hand-off netlist was the flow's ``6_final.v``, which leaves out every physical-only cell, the 3,302 antenna diodes included. OpenSTA then dropped the diode pins of the SPEF with 25,534 warnings, and with them their load. The path in flat timing on that netlist and on one with the diodes, which gives the same lines as the OpenROAD session that writes the model:

.. code-block:: text

   flat, without diodes   0.1186  0.7829  0.6311  7.4788 ^ _72568_/Y (sg13g2_a21oi_2)
                          0.1095  0.6942  0.7463  8.2306 ^ fanout12503/X (sg13g2_buf_1)
                                                  0.8133   slack (MET)
   with diodes            0.1224  0.8067  0.6473  7.4950 ^ _72568_/Y (sg13g2_a21oi_2)
                          0.1175  0.7403  0.7839  8.2846 ^ fanout12503/X (sg13g2_buf_1)
                                                  0.7492   slack (MET)

``make netlist`` now writes the netlist from the final database with ``scripts/views_netlist.tcl``, which leaves out only the cells without a signal pin (fill and decap). With the diodes removed again it is the same file as run r21's netlist. The flat side of ``scripts/check_views.tcl`` now fails on any warning while it reads the SPEF, and ``make check-views-bad`` shows that on a netlist without its diodes (``tests/cases/views_bad_netlist.sed``). Largest difference between model and flat timing over the 34 slacks of each model, on this database with its own models and SPEF:

.. list-table::
   :header-rows: 1

   * - Model
     - Before
     - After
   * - ``inconnu_fm_slow.lib``, ``inconnu_fm_shift_slow.lib``
     - 64 ps (``match_ready`` setup), FAIL
     - 1 ps, PASS
   * - ``inconnu_fm_fast.lib``, ``inconnu_fm_shift_fast.lib``
     - 24 ps (``match_ready`` setup), FAIL
     - 1 ps, PASS

``hit_ready`` moved from 13 ps to 0 ps as well. The models and the SPEF were not written again, and ``make views`` as a whole was not run, so the GDS, LEF and SDC of this database are those of the first run.

The project's own checks ran after sign-off in the same ``make signoff``: latency (11 cycles), gating (99.9% of flip-flops behind a gate on the synthesized and final netlists), power (idle 7.1%, quarter 39.4% of full load), outline (52.03%, 1.6000:1), scan (eight chains of 1,367 to 1,368 flops) and four-state pass, and ``check-short-walks`` fails as listed (152 and 300 pairs per 1,000 cycles against 950). ``make power`` on this database: 51.3 mW of standard cells at full load, 24.6 mW of SRAMs (an estimate from their typical model).

Next
----

Commit 5703e02 lowers the routed repair's threshold to 1.5 ns and makes slow buffers two sizes larger, and adds ``make eco-round``, one more repair round on a repaired database. Run r22 applies that round to this database.

.. image:: routed.png
   :width: 520
