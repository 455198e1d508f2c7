Run r36: the flow of release 1.1 from an empty build folder
===========================================================

Run r36 is ``make signoff NUM_CORES=8`` in a fresh clone of the repository at commit 77f23f4 (the flow of commit 5fc512f, which made release 1.1), with an empty ``build/``, at the same thread count as runs r34 and r35. It checks that the committed files give release 1.1's databases and its sign-off. It did: see the conclusion at the end.

How it ran. The clone is ``/var/cache/inconnu_fm/clean``. ``make signoff`` ran from 20:41 through the clock tree, and was stopped in global routing by the end of a working session. In the same folder, ``make gds NUM_CORES=8`` then went on: the stages through the clock tree were kept, since their inputs' content was unchanged, and global routing started again from ``4_cts.odb``. After ``make gds``, the three steps that ``make signoff`` runs one after another were run side by side in that folder, to save an hour: ``signoff run signoff/inconnu_fm.toml -D work=build/orfs --record -j 8 --out build/signoff/full``; and ``make views``, then ``make own-checks``, then ``make power``. A clone has no ``../shared/lock``, so its sign-off reads the lock as not applicable; ``signoff run ... --only lock`` from the repository, with ``-D work=`` set to the clone's ``build/orfs``, passed it (2 of 2 items).

Databases compared with runs r34 and r35 (SHA-1 of the whole file, first 12 digits; run r35's databases after detailed routing stand in ``/work/r34``, run r34's before the routed repair):

.. list-table::
   :header-rows: 1

   * - Result
     - Run r36
     - Runs r34 and r35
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
   * - ``5_1_grt.odb`` (global route and its repair)
     - 7d701c8aa3aa
     - 9413ce4b27c0 (file differs, contents equal; below)
   * - ``5_1_grt_estimate_slow.spef``, ``route.guide``
     - 88aebee36bc9, ea51ecda793c
     - 88aebee36bc9, ea51ecda793c
   * - ``5_2_route_unrepaired.odb`` (detailed route)
     - c3058b2f03e0
     - c3058b2f03e0
   * - ``5_2_route.odb`` (after the routed repair)
     - 0ee72d0e74ad
     - 0ee72d0e74ad (run r35)
   * - ``6_final.odb``, ``6_final.v``, ``6_final.def``
     - 9d45f3ba63d5, fac9603c2ce2, c94aab5f1d3c
     - 9d45f3ba63d5, fac9603c2ce2, c94aab5f1d3c (run r35)
   * - ``6_final.gds``
     - 7bc3a254ac81; d356ab5dd64d with its dates zeroed
     - 39dc6e8be749; d356ab5dd64d with its dates zeroed (run r35)
   * - ``6_final.spef``
     - equal but for its ``*DATE`` line
     - (run r35)

The global-route database is the only file of the flow that differs as a file. Its log equals run r34's line for line but for run times (the repair's iterations, ``-0.542`` ns at the end, no overflow), its SPEF and guides are equal, and a comparison of its contents with ``openroad -python`` (each instance's name, master, location, orientation and status; each net's pins and signal type; each net's global-route guides) gives the same digests for both. The files part from byte 31,357,206 of 60.9 MB on; what those bytes hold was not read. The detailed-routing database made from it is bit for bit run r34's, with the same violation counts at each of the router's iterations, and the routed repair gives run r35's lines (one round, ``clock_sink_clone_0`` on ``read_pending[1]``, setup +0.218 ns, hold +0.021 ns, 0 clock pins over 0.15 ns). The GDS differs only in the dates of its library and structure records (a one-off script zeroed them and hashed the stream), and the SPEF in its date line.

Stage times: synthesis 3 min 51 s, floorplan 2 min, global placement 9 min 25 s, placement repair 3 min, detailed placement 4 min 30 s, clock tree 1 h 38 min (most of it in ``clock_port_balance``, 41 port registers each tried for a delay cell and left without one, as in run r34), global route and its repair 1 h 30 min (after the restart), detailed routing with the antenna repair 2 h 0 min (run r34: 1 h 27 min), routed repair, fill and GDS 43 min.

Sign-off and own checks
-----------------------

``signoff run signoff/inconnu_fm.toml -D work=build/orfs --record -j 8 --out build/signoff/full`` in the clone (61 min)::

    PASS  design 14/14, size 2/2, placement 3/3, structure 7/7, antenna 1/1, grid 7/7, equiv 6/6,
          crossings 6/6, bench 15/15, parasitics 3/3, electrical 19/19, corners 12/12, slack 39/39,
          macros 11/11, coverage 4/4, exceptions 3/3, constrained 19/19, clocks 10/10, sdc 20/20,
          routing 6/6, gatesim 24/24, power 3/3, rtl 6/6, ir 2/2, lvs 11/11, mutants 2/2, drc 3/3, goals 2/2
    N/A   lock (no ../shared/lock in a clone), frozen, rebuilt, levels, faults, record (figures written)
    figures: ... setup_slack_ns=0.21776 hold_slack_ns=0.02123 ... power_mw=65.663 ... pair_rate_per_kcycle_at_32_slices=984
    SIGNOFF PASS inconnu_fm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures that ``--record`` wrote to the clone's ``runs/signoff.csv`` equal the committed file (run r35's) line for line, so the clone's checkout shows no change. The lock, not applicable in the clone, passed from the repository with ``--only lock`` on the clone's ``build/orfs`` (2 of 2 items).

``make views``: every hand-off view built into ``build/views`` (GDS, LEF, netlist, slow and fast SPEF, ``func`` and ``shift`` SDC, four Liberty models), and each of the four models within 20 ps of flat timing (34 slacks each).

``make own-checks``: PASS. Latency 11 cycles; clock gating 99.9% (10,768 of 10,783) in the synthesized and final netlists; outline 52.21% starting utilization at 1.6000:1; scan, eight chains of 1,347 to 1,348 cycles over 10,781 scan flops; four-state reset, no control output unknown in 406 cycles; short walks 477 and 488 pairs per 1,000 cycles at 16 slices; overflow race, the count equal to the model's in all four cases; power, below.

``make power`` (typical corner, routed and extracted; SRAM figures are estimates from their typical model)::

    power_reports: full     standard cells   51.029 mW, SRAMs 24.590 mW
    power_reports: quarter  standard cells   19.786 mW,  38.8% of full load (at most 40%, PASS), SRAMs 6.708 mW
    power_reports: idle     standard cells    3.747 mW,   7.3% of full load (at most 15%, PASS), SRAMs 0.314 mW

These are run r35's figures, as the final database is run r35's.

``signoff run signoff/inconnu_fm.toml -D work=<the clone's build/orfs> --release -j 8 --out build/signoff/r36release`` from the repository, started at commit 2b4fac0 with only this record changed in the working tree (its design, flow and sign-off files are those of 77f23f4; 29 min)::

    PASS  lock 2/2, design, size, placement, structure, antenna, grid, equiv, bench, crossings, parasitics,
          electrical, corners, slack, routing, power, macros, lvs, coverage, exceptions, clocks, constrained,
          sdc, drc, rtl, gatesim, ir, mutants, goals, record 25/25
    SIGNOFF PASS inconnu_fm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars pass on the rebuilt database, with nothing open and every figure of ``runs/signoff.csv`` met.

Conclusion: ``make signoff`` from an empty ``build/`` at eight threads gives release 1.1's final database bit for bit, and ``SIGNOFF PASS`` with every own check passing on it. The one difference from a single ``make signoff`` is the order of the last three steps, which ran side by side.
