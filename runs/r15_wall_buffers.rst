Run r15: wall buffers, via resistance and two routed repair rounds
=================================================================

Run r15 rebuilds the frozen RTL (commit e7ca4fd) from an empty build folder with the flow of commit 56e67fa (``make signoff``, 8 threads): nets that cross a visibility pair get a buffer at the wall's end after the clock tree (``flow/wall_buffers.tcl``), vias are estimated and extracted at the technology LEF's resistance (``flow/via_rc.tcl``), and the routed repair runs in two rounds, each followed by an antenna repair in a session of its own (``flow/eco_antenna.tcl``).

Clock tree and global route
---------------------------

``wall_buffers`` split 226 nets (37 clock nets) and moved 377 sinks: 124 buffers at x 1,066 um, 58 at x 1,903 um and 44 at x 821 um. Global routing left 75 overflows (46.8% of the resources used; r13: 62). The repair with global-route parasitics left setup at +0.14 ns against its 0.3 ns margin and hold at -0.35 ns (``u_scorer.g_stage[4].g_flash.flash_time[9]``); the flow's report then gave -0.12 ns for the clock (r13: -0.31 ns).

Detailed routing and the routed repair
--------------------------------------

Detailed routing took 71 minutes to zero markers. With extracted wires, the routed database read -1.86 ns of setup (TNS -17.8 ns) before the first repair round and -1.00 ns (TNS -23.7 ns) before the second; the worst endpoint before the second round was ``g_slice[4].u_slice.expected[2]``. Round 1 changed 151 cells (57 buffers for slew and load, 75 hold buffers) and rerouted 192 nets; round 2 changed 20 and rerouted 45. The antenna sessions took 14 nets to 0 after round 1 and 2 to 0 after round 2. The flow's final report gave -0.07 ns (platform via resistance).

Sign-off
--------

``make signoff`` ran ``signoff run --record`` on every check (``build/signoff/full``, 31 minutes, DRC the longest): 25 checks pass, slack, clocks and electrical are open under their pending rows, and antenna failed only because its pending row (from run r13) found nothing to fail; the row has been removed since.

.. list-table::
   :header-rows: 1

   * - Item
     - r13
     - r15
   * - Setup at the slow corner
     - -1.54 ns, 205 endpoints, TNS -68.9 ns
     - -0.64 ns, 81 endpoints, TNS -12.6 ns
   * - Hold at the fast corner
     - -0.013 ns, 1 endpoint
     - -0.055 ns, 1 endpoint (``u_flash_store.u_bank_2`` A_DIN[54])
   * - Slew and load misses at the slow corner
     - 111 and 90
     - 52 and 59
   * - Clock slew over 150 ps (typical corner)
     - 72 pins, worst 1.80 ns
     - 33 pins, worst 1.18 ns
   * - Shift-mode port-register skew
     - 1.62 ns against 1.2 ns
     - met
   * - Antenna nets
     - 29
     - 0
   * - DRC, LVS, routing, IR drop, power
     - pass
     - pass

The worst setup path, ``u_config.bank_select[2]`` to ``u_config.response_value[9]``, and the worst slew pin, ``wall_buffer_22/A``, show that some nets still reach a wall buffer over a long wire. The project's own checks ran after sign-off in the same ``make signoff`` and all pass: latency 11 cycles, 99.9% of flip-flops gated, idle 5.5% and quarter load 36.7% of full load (routed, extracted), utilization 52.03% at 1.6000:1, all eight scan chains shift (1,367 to 1,368 cycles), no control output unknown after reset.

Run r16, a trial, ran a third routed repair round on this database (``make eco ECO_ROUNDS=3`` in ``build/orfs_r16``), fill, GDS and ``signoff run --only slack,electrical,clocks,antenna,routing``: setup -0.50 ns on the same 81 endpoints (TNS -12.5 ns; worst ``u_scorer.slice_expected_base[0]`` to ``g_slice[4].u_slice.expected[2]``), hold -0.055 ns, 52 slew and 60 load pins at the slow corner. A third round of the same repair is therefore not the fix, and it is not in the flow. Its antenna check failed only on the stale pending row, as in r15.
