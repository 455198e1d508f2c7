Run r35: the clock pin over the slew limit driven from a clone of its leaf
==========================================================================

Run r35 ends the one miss of run r34, clock slew at two pins (987 ps against 150 ps at the typical corner). It keeps run r34's databases up to detailed routing and reruns the routed repair with one step added to ``flow/eco.tcl`` (commit 5fc512f), then fill, finish and GDS. The RTL (commit 906e9c6), the settings and every stage script up to detailed routing are run r34's, and the route stage's inputs before the repair are unchanged, so the detailed-routed database is the one that those inputs give. It ran as ``make gds NUM_CORES=8`` in the clone ``/work/r34`` at commit 5fc512f, with run r34's unrepaired routed database (``5_2_route_unrepaired.odb``) put back as ``5_2_route.odb`` so that ``make eco`` started again from it, and the stored route hash set to the new content of the route stage's inputs (the changed file runs only after detailed routing).

The route of the slow leaf
--------------------------

Read from run r34's final database (``openroad -python``, the net's wire decoded segment by segment): the leaf net ``clknet_1_1__leaf_clock_entry_open2_net_regs`` runs 2,728.9 um (Metal5 1,937 um, Metal4 579 um, Metal3 128 um, Metal2 85 um) between its ``sg13g2_buf_8`` at (1,923.8, 914.8) um and two registers 250 um north and 210 um south of it. To reach ``u_tp_bus.tp_out_valid`` (1,921, 1,164 um) it goes east to x 2,074 um at the core's edge and north there. To reach ``u_vis_table.read_pending[1]`` (1,898, 707 um) it goes back west on Metal5 at y 1,105 um over visibility banks 1 and 3 to x 1,051 um, south on Metal4 between the banks to y 774 um, and east again on Metal5 to x 1,872 um. The global route's guides in ``5_1_grt.odb`` draw the same path, and the unrepaired routed database holds the same wire, so the detour is the global router's: the vertical tracks of the channel east of the pairs between y 720 and 1,116 um were taken when it routed this net, and the detailed router followed the guides. The net one level up, ``clknet_0_clock_entry_open2_net_regs``, runs on Metal4 at x 1,916 to 1,925 um from y 406 to 907 um, 20 um from ``read_pending[1]``.

At the slow corner on run r34's final database with its SPEF (``make views``), two clock pins of 10,791 are over 0.15 ns, both on that net: ``read_pending[1]`` at 1.209 ns and ``tp_out_valid`` at 0.671 ns. The next is 0.135 ns; 5 pins are over 0.12 ns and 82 over 0.10 ns.

The fix
-------

Commit 5fc512f adds a step to the routed repair, before the port registers' clock arrival is mended: each clock pin over ``ECO_CLOCK_SLEW`` (0.15 ns at the slow corner; sign-off's limit is 150 ps at typical), worst first, leaves its net for a new net driven by a clone of its driver, placed beside the pin and fed from the driver's own input nets, so that the new wire is a short branch of the net above. A pin whose net has already lost a load in the step, or that is its driver's only load, is left to the reroute of its net. The slack check before each round (``scripts/eco_slack.tcl``) now also counts the clock pins over that limit, so a routed database that meets timing but not clock slew gets a round.

Tried first on run r34's final database with its SPEF, without a reroute: ``read_pending[1]`` moved to ``clock_sink_clone_0`` (a ``sg13g2_buf_8`` on ``clknet_0``) with 0.029 ns of slew, its clock arriving at 2.92 ns in place of 3.65 ns (``read_pending[3]``, on the other leaf: 2.99 ns; mean over the registers 2.85 ns), and the worst slack unchanged at +0.22 ns setup and +0.02 ns hold. The registers that ``read_pending[1]`` feeds and is fed by kept their slack: hold +0.08 ns from it at the fast corner, +0.67 ns into it.

Routed repair
-------------

::

    eco_slack: setup -0.530 ns, hold -0.038 ns, margins 0.05 and 0.01 ns, 2 clock pins over 0.15 ns of slew, unmet
    eco: 1 rebuffer chains of four or more taken out (39), 2 loads moved to their source nets
    eco: 3 SRAM inputs buffered at their pins
    eco: clock pin u_vis_table.read_pending[1]$_DFF_PN0_/CLK at 1.209 ns slew moved from clkbuf_1_1__f_clock_entry_open2_net_regs (sg13g2_buf_8) to clone clock_sink_clone_0
    eco: clock pin u_tp_bus.tp_out_valid$_DFF_PN0_/CLK at 0.668 ns slew left to the reroute of clknet_1_1__leaf_clock_entry_open2_net_regs
    eco: 1 clock pins over 0.15 ns of slew driven from a clone of their driver
    [INFO RSZ-0038] Inserted 25 buffers in 15 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    eco: 40 cells added, moved or resized, 32 nets rerouted
    eco_antenna: 4 nets break an antenna rule after the timing repair
    eco_antenna: 0 nets break an antenna rule after round 1
    eco_slack: setup 0.218 ns, hold 0.021 ns, margins 0.05 and 0.01 ns, 0 clock pins over 0.15 ns of slew, met
    eco: met before round 2, no further round

The round took 35 minutes (18 for the repair and its reroute, 14 for the antenna repair), and fill, finish and GDS 8 minutes more. After the reroute, read from the final database: the leaf drives ``tp_out_valid`` alone through 288 um of wire; ``clock_sink_clone_0`` stands at (1,904.6, 710.6) um and drives ``read_pending[1]`` through 3.8 um; the net above now runs 1,189 um (540 um before), since its reroute took a longer way to its three loads.

Sign-off
--------

``signoff run signoff/inconnu_fm.toml -D work=/work/r34/build/orfs --record -j 8 --out build/signoff/r35`` from ``main`` at commit 5fc512f, 69 minutes:

::

    PASS  clocks       10 of 10 items passed, 1126 s
    PASS  slack        39 of 39 items passed, 446 s
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS inconnu_fm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Clock slew 94.0 ps at the typical corner (``u_scorer.g_stage[4].g_register.g_flash.flash_time[23]``, 0 of 10,783 pins over; run r34: 987 ps); port registers within 0.401 ns of the mean at the slow corner, 0.260 ns typical and 0.178 ns fast (limit 0.5 ns); mean clock arrival 2.874 ns slow, 1.826 ns typical, 1.229 ns fast. Setup +0.218 ns (slow), +1.87 ns (typical), +2.42 ns (fast); hold +0.122, +0.065 and +0.021 ns. IR drop 0.27% (3.27 mV) on VDD and 0.20% (2.35 mV) on VSS. 862 DRC rules with 0 markers, LVS clean. 51,075 cells after synthesis (40,432 without buffers and ties), cell area 1,243,895 um2, wire 5.70 m. Pair rate 984 at 32-slice scale. Mutant survivors 6 and 97, as on run r34.

Own checks, views and power
---------------------------

``make own-checks`` in ``/work/r34`` on the final database: PASS. Latency 11 cycles; gating 99.9% (10,768 of 10,783) in the synthesized and final netlists; idle 7.3% and quarter load 38.8% of 51.03 mW; starting utilization 52.21%, 1.6000:1; scan 1,347 to 1,348 cycles, 10,781 of 10,781 flops; four-state reset clean in 406 cycles; short walks and overflow race pass.

``make views``: every model within 20 ps of flat timing (34 slacks per model, four models); mean clock arrival 2.855 ns slow and 1.244 ns fast; on-chip variation takes up to 0.213 and 0.089 ns from the input checks.

``make power`` (typical corner, routed, extracted): full load 51.03 mW of standard cells (clock tree 20.14, registers 19.84, logic 11.06 mW) and 24.59 mW of SRAMs (an estimate from their typical model); quarter load 19.79 mW (38.8%); idle 3.75 mW (7.3%).

Estimate against routed timing
------------------------------

``make correlation`` on run r34's unrepaired routed database (the database that this run's repair started from), with ``WORK_HOME`` in a folder of its own holding copies of ``5_1_grt.odb``, ``5_1_grt.sdc`` and ``5_2_route_unrepaired.odb``:

::

    correlation: 100 worst routed endpoints of 5_2_route_unrepaired.odb, slow corner, setup
    correlation: routed from -0.5299 ns, estimated from -0.5423 ns
    correlation: mean of routed less estimated 0.170 ns
    correlation: mean magnitude 0.177 ns
    correlation: beyond 0.15 ns 59 of 100
    correlation: routed worse most -0.1033 ns at u_flash_index.u_below_gate.u_gate_wall0_north/GATE
    correlation: routed better most 0.3794 ns at u_flash_builder.u_head_gate.u_gate/GATE

The worst routed slack is 0.012 ns from the estimate's, and no endpoint is more than 0.11 ns worse routed than estimated, but 59 of the 100 endpoints part by more than 0.15 ns, almost all of them better routed than estimated (run r31: 44 of 100, mean magnitude 0.149 ns). The estimate is pessimistic by 0.17 ns on average on these endpoints, which are mostly clock-gate enables. The target of the closure work, within about 0.15 ns on the worst 100, is not met; it stays open.

Layout picture: ``runs/routed.png`` (``make routed-image`` on ``6_final.odb``).
