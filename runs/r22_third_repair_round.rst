Run r22: a third routed repair round on run r21
===============================================

Run r22 applies ``make eco-round`` (flow of commit 5703e02) to run r21's repaired routed database, then rebuilds fill, finish and GDS and runs sign-off with ``--record`` (8 threads). The round drives every net slower than 1.5 ns at the slow corner hard, where r21's rounds used 2.0 ns and left buffers out::

    eco: routed, before repair      worst slack max -0.03 (flow's report, with derates)
    eco: 1 SRAM inputs buffered at their pins
    eco: 161 slow nets driven from a buffer beside their driver, 25 slow buffers made larger
    eco: 191 cells added, moved or resized, 216 nets rerouted
    eco_antenna: 25 nets break an antenna rule after the timing repair ... 0 after round 2

The copied build folder lay one level deeper than run r21's, and the flow's ``klayout.lyt`` counts its LEF paths from the DEF's folder, so the first GDS was streamed with dummy cells (``Macro not found in LEF file`` in ``6_1_merge.log``) and sign-off's LVS found every cell out of place. The ``klayout.lyt`` was rebuilt and the GDS streamed again before the sign-off reported here.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Run r21
     - Run r22
   * - Setup, slow corner
     - -0.053 ns, 4 endpoints (``hit_valid`` to clock-gate enables)
     - -0.075 ns, 2 endpoints (``u_scorer.slice_expected_base[7]`` to ``g_slice[4].u_slice.expected[3]``), TNS -0.13 ns
   * - Slew and load pins over the limit
     - 1 and 3 at the slow corner
     - none at any corner
   * - Clocks (slew, port-register skew)
     - met
     - met

``SIGNOFF FAIL``: 26 checks passed, among them routing, LVS, DRC, grid, IR drop (VDD 0.49%, 5.89 mV), clocks (slew 85 ps at most), bench, coverage and mutants. Hold is met at every corner (+0.013 ns). Electrical failed only because its pending row no longer had a miss, and slack stayed open under its row. The lock was not compared (clone without the lock beside it).

The reroute of the 216 changed nets took the repaired estimate of +0.024 ns to -0.075 ns at sign-off on the fan-out of ``slice_expected_base`` to the 16 slices. In runs r20 and r21 the reroute had taken 0.05 and 0.07 ns, so commit 1d6f763 repairs setup in the routed repair with 0.1 ns of margin.

The project's own checks on this database: latency, gating, power (idle 7.1%, quarter 39.4%), outline, scan and four-state pass, and ``check-short-walks`` fails as listed.
