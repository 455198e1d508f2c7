Run r17: global-route estimate against the routed extraction
===========================================================

Run r17 rebuilds the frozen RTL (commit e7ca4fd) from an empty build folder with the flow of commit 54ebd94, which differs from run r15 only in taking the locked outline as given. It reproduces run r15 to the figure: 52.03% starting utilization on the 2,086.56 x 1,304.10 um die, 226 nets buffered at a wall end (37 of them clock nets), 75 global-route overflows, 0 router markers after detailed routing, and -1.86 ns of setup (TNS -17.76 ns) on the routed database before its repair. Its routed database served to find out why the routed design reads 1.5 to 2 ns worse than the global-route estimate on which the repairs had acted.

Method
------

The global route of ``5_1_grt.odb`` was rerun in a session of its own (same layer adjustments) and its estimate written as SPEF (``estimate_parasitics -global_routing -spef_file``). On the routed netlist before its repair (``5_2_route.odb``), the worst 100 endpoints at the slow corner were timed twice in OpenSTA with the same constraints: once with that estimate, and once with sign-off's own parasitics of the same database (``signoff run --only slack``, which read -2.62 ns). Per net, the routed length on each layer was read from the database and fitted against the extracted capacitance and resistance of the 15,553 nets longer than 50 um.

Findings
--------

Sign-off's slow-corner SPEF is the kit's nominal extraction with a capacitance unit of 1.12 pF (0.88 pF at the fast corner), while the flow's routed repair had read the nominal extraction. That alone is 0.76 ns on the worst path of this database (-1.86 against -2.62 ns).

The platform's layer values give Metal5 0.086 fF/um and Metal2 and Metal3 2.5 and 1.5 ohm/um. The fit to this design's extraction gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Extracted C (fF/um)
     - Platform C (fF/um)
     - Extracted R (ohm/um)
     - Platform R (ohm/um)
   * - Metal2
     - 0.154
     - 0.169
     - 0.44
     - 2.54
   * - Metal3
     - 0.183
     - 0.183
     - 0.44
     - 1.54
   * - Metal4
     - 0.173
     - 0.166
     - 0.44
     - 0.63
   * - Metal5
     - 0.181
     - 0.086
     - 0.44
     - 0.68

Long nets run on Metal5, so the estimate undercounted their capacitance by half. Nets whose estimate was over 50 fF had a median routed-to-estimated ratio of 1.14 to 1.23 and a 90th percentile of 1.76, while short nets were overestimated (median 0.57 under 5 fF). The worst routed path, ``u_config.vis_cfg_address[0]`` to ``u_config.visibility_part[32]``, has an ``o21ai_1`` driving 0.297 pF (nominal) to a wall buffer, estimated at 0.190 pF.

The flow now estimates every layer with the fitted values and scales each corner's capacitance by 1.12 and 0.88, as sign-off does, in its estimates and in the SPEF of its routed repair (``flow/via_rc.tcl``, ``scripts/write_spef.tcl``).

.. list-table:: Worst 100 routed endpoints, slow corner, routed slack less estimated slack
   :header-rows: 1

   * - Estimate
     - Mean
     - Mean of the magnitude
     - Largest
     - Endpoints beyond 0.15 ns
   * - Platform layer values
     - -1.77 ns
     - 1.77 ns
     - 2.89 ns
     - 99
   * - Fitted values, corner-scaled
     - -0.47 ns
     - 0.57 ns
     - 2.07 ns
     - 91

With the fitted values the estimate of the whole design reads -1.98 ns (TNS -36.5 ns) against -2.62 ns (TNS -63.2 ns) routed, where it had read -0.46 ns.

What is left
------------

The 0.15 ns target on the worst 100 paths is not met. The remaining gap is the detailed router's length, not the layer values: ``net3170``, a ``buf_2`` output in the match-output select tree, is estimated at 0.54 pF and routed at 0.83 pF over 3,745 um (1,988 um of it on Metal5), and the worst endpoints sit on nets of 1 to 4 mm that reach a wall buffer or the match output. The routed repair now reads the same parasitics as sign-off, so what the estimate misses is repaired on the routed database.

Not run: a second detailed route of this database with the fitted values, since the flow change moves the clock tree as well (run r18).
