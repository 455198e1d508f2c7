Run r23: a fourth routed repair round with setup margin
=======================================================

Run r23 applies ``make eco-round`` with the routed repair of commit 1d6f763 (0.1 ns of setup margin) to run r22's database, then rebuilds fill, finish and GDS (6 threads) and runs sign-off with ``--record`` from the repository itself, so that the lock is compared too (8 threads). The database therefore carries the flow of commit d3b54a4 to the second repair round (run r21), a third round of commit 5703e02 (run r22) and this fourth round. A ``make signoff`` of commit 1d6f763 from a clean checkout, whose first two rounds would already use the 1.5 ns threshold and the margin, has not been run.

::

    eco: routed, before repair      worst slack max -0.08, tns max -0.13 (flow's report, with derates)
    eco: 1 SRAM inputs buffered at their pins
    eco: 10 slow nets driven from a buffer beside their driver, 4 slow buffers made larger
    repair_timing ... final ... WNS 0.117 (estimate, 0.1 ns margin), 1 cell resized
    eco: 23 cells added, moved or resized, 26 nets rerouted
    eco_antenna: 1 nets break an antenna rule after the timing repair ... 0 after round 1

With the margin the round changed 23 cells and rerouted 26 nets, against 191 cells and 216 nets in run r22's round.

Sign-off
--------

``signoff run signoff/inconnu_fm.toml --record`` from the repository (``build/signoff/r23``): ``SIGNOFF PASS``, 29 checks passed, the lock among them.

.. list-table::
   :header-rows: 1

   * - Item
     - Run r22
     - Run r23
   * - Setup, slow corner
     - -0.075 ns, 2 endpoints
     - +0.090 ns (typical +1.69 ns, fast +2.41 ns)
   * - Hold
     - +0.013 ns
     - +0.020 ns (fast corner)
   * - Slew, load and fanout
     - met
     - met
   * - Clocks
     - met
     - slew 85 ps at most, port-register skew 0.36 ns in func at the slow corner
   * - Routing, LVS, DRC
     - clean
     - clean (0 router markers, 0 DRC markers)
   * - IR drop
     - VDD 0.49%
     - VDD 0.49% (5.89 mV), VSS 0.28% (3.37 mV)

The project's own checks on this database (``make own-checks``): latency (11 cycles), gating (99.9%), power (idle 7.1%, quarter 39.4% of full load), outline (52.03%, 1.6000:1), scan (eight chains of 1,367 to 1,368 flops) and four-state pass, and ``check-short-walks`` fails as listed (design review B2). ``make views`` was not run again on this database; on run r21 it failed on ``match_ready`` only.

.. image:: routed.png
   :width: 520
