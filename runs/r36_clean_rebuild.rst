Run r36: the flow of release 1.1 from an empty build folder
===========================================================

Run r36 is ``make signoff NUM_CORES=8`` in a fresh clone of the repository at commit 77f23f4 (the flow of commit 5fc512f, which made release 1.1), with an empty ``build/``, started at the same thread count as runs r34 and r35. It checks that the committed files give release 1.1's databases. It had not ended when this record was written; what it had reached is below.

Databases compared with run r34's (SHA-1 of the whole file, first 12 digits):

.. list-table::
   :header-rows: 1

   * - Result
     - Run r36
     - Run r34
   * - ``1_2_yosys.v`` (synthesized netlist)
     - 817d5d82a923
     - 817d5d82a923
   * - ``1_synth.odb``
     - b9c7302df9b2
     - b9c7302df9b2
   * - ``2_floorplan.odb``
     - d66933e5fef8
     - d66933e5fef8
   * - ``3_place.odb``
     - 8b88612e877d
     - 8b88612e877d
   * - ``4_cts.odb`` (clock tree)
     - 1019be3bdbbf
     - 1019be3bdbbf

Through the clock tree the rebuild gives run r34's databases bit for bit, so at eight threads the flow repeats exactly up to that stage. Run r35's final database differs from run r34's only by the routed repair, which runs after detailed routing. Global routing, detailed routing, the repair, the views, ``signoff run --record`` and the own checks of run r36 were not reached when this record was written, so the rebuild does not yet stand in for release 1.1's sign-off.

Stage times: synthesis 3 min 51 s, floorplan 2 min, global placement 9 min 25 s, placement repair 3 min, detailed placement 4 min 30 s, clock tree 1 h 38 min (most of it in ``clock_port_balance``, 41 port registers each tried for a delay cell and left without one, as in run r34).
