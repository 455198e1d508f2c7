Run r14: a second round of the routed repair (trial)
====================================================

Run r14 repeats ``make eco`` once more on run r13's repaired database (``WORK_HOME=build/orfs_r14``, a copy of r13 up to ``5_2_route.odb`` with the repair's marker removed), then fill, the final report and GDS, and a sign-off run of the checks that it can move (``--only slack,electrical,clocks,antenna,routing``). The committed flow still runs one round; this run judges whether a second is worth adding.

With nominal extracted wires the repaired database read -0.85 ns of setup (TNS -10.3 ns) and met hold. The second round found 24 slew and 42 load violations but could buffer only one net, then resized 8 cells, removed 2 buffers and added 7 hold buffers; 21 cells changed and 52 nets were routed again, to zero markers.

.. list-table:: Sign-off, before and after the second round
   :header-rows: 1

   * - Item
     - r13 (one round)
     - r14 (two rounds)
   * - Setup at the slow corner
     - -1.54 ns, 205 endpoints
     - -0.83 ns, 104 endpoints, TNS -15.3 ns
   * - Hold at the fast corner
     - -0.013 ns, 1 endpoint
     - +0.005 ns
   * - Slew and load misses at the slow corner
     - 111 and 90
     - 82 and 86
   * - Antenna nets
     - 29
     - 31
   * - Clock slew and shift-mode port skew
     - 72 pins, 1.62 ns
     - unchanged
   * - Router check
     - pass
     - pass

The second round halves the setup miss and closes hold, so it is worth adding to the flow, but it does not close setup or the load limits. The repair cannot buffer most of the overloaded nets in place (one buffer for 63 nets), and the worst path still runs from ``u_scorer.slice_expected_base`` to the slices across the floorplan. DRC, LVS and the function checks were not rerun on this layout.
