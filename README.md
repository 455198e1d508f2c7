# Inconnu-FM

Inconnu-FM is the optical flash matcher of a liquid-argon TPC trigger processor. It sums photosensor hits into flashes, keeps 64 flashes in four SRAMs, queues 16 TPC charge clusters, and scores every cluster against the flashes in its drift window with a lookup-table log-likelihood over 32 channels. Sixteen channel slices score two channels each, so one cluster-flash pair is scored every two cycles. The best flash of each cluster leaves as a 64-bit match record. A 256-bit trigger-primitive bus crosses the block in exactly two register stages. The block is a flat hard macro in IHP SG13G2 at 137.5 MHz, with eight SRAMs (four 64x64 flash banks and four 256x64 visibility banks).

![Routed design of run r40: SRAMs, cells, Metal4 (green) and Metal5 (red) routing and pins](runs/routed.png)

**Status: the RTL on `main` is signed off.** `make signoff NUM_CORES=12` from an empty `build/` at commit bd299f1 (run r40, `runs/r40_one_commit_signoff.rst`) built its database from synthesis to GDS with the routed repair, and in the same command `make views`, `signoff run signoff/inconnu_fm.toml --record` (`SIGNOFF PASS`, 28 checks; the lock check, which has nothing to compare in a clone, passes from the repository's checkout) and every own check passed. The figures below are run r40's (`runs/signoff.csv`), and the commits after bd299f1 change documents only. `signoff/pending` is empty. `signoff run --release` has not run on run r40, so it is not a release. The last release is release 1.1 (run r35, `runs/release_1_1.rst`); `main` repairs three faults of its RTL and constraints (commits 47c3ec5, cc44cbe and b0c3be6).

## Targets and results

| Target | Requirement | Result | Source |
|---|---|---|---|
| Clock | 137.5 MHz (7.272 ns) | setup +0.112 ns at the slow corner, +1.76 ns typical, +2.34 ns fast | run r40 sign-off (slack) |
| Hold at slow, typical and fast | no violation | met at every corner (+0.029 ns at the fast corner, +0.066 ns typical, +0.124 ns slow) | run r40 sign-off (slack) |
| Clock slew | at most 150 ps at every clock pin | 94 ps at the typical corner, 0 of 10,809 clock pins over (sign-off judges clock slew at the typical corner; run r34: 987 ps); port registers within 0.46 ns of the mean at the slow corner (0.5 allowed) | run r40 sign-off (clocks) |
| Pair rate at 32-slice scale | at least 950 per 1000 cycles | 994 (497 measured at 16 slices) with long windows; 954 and 976 (477 and 488 measured) with windows of one and two flashes | run r40 sign-off (goals), `make check-short-walks` |
| `CHANNEL_SLICES` | 16 or 32, nearest 32,000 cells | 16 (32 slices gave 53,268 logic cells, run r04) | `rtl/fm_pkg.sv` |
| Cells | about 32,000 (locked ceiling 64,000) | 51,804 cells after synthesis, synthesis buffers included (41,077 logic cells by sign-off's count); cell area 1,269,205 um2 after routing | run r40 sign-off (size, placement) |
| Outline | 1.6:1, long edges north and south, die at most 2,722,000 um2 (locked) | die 2,086.56 x 1,304.10 um (2,721,083 um2, 1.6000:1), core 2,066.40 x 1,281.42 um, fixed in the floorplan | `flow/die_size.tcl`, `make check-outline`, run r40 sign-off (goals) |
| Starting utilization | 52% | 52.47% | run r40 floorplan (as run r38) |
| Placed timing, slow corner | WNS no worse than -0.36 ns | -0.03 ns after the placement repair, timing-driven global placement | run r40 flow report (as run r38) |
| Flip-flops behind clock gates | at least 90% | 99.9% (10,793 of 10,809) | run r40 final netlist, `make check-gating` |
| Scoring latency | at most 12 cycles | 11 cycles | `make check-latency`, run r40 |
| Static IR drop | at most 3% per rail | 0.65% (7.84 mV) on VDD, 0.24% (2.91 mV) on VSS | run r40 sign-off (ir) |
| Routability | clean detailed route | 0 global-route overflows, 0 router violations, 0 opens and 0 shorts, 0 DRC violations, LVS clean | run r40 routes, run r40 sign-off (routing, drc, lvs) |
| Idle and quarter-load power | at most 15% and 40% of full load | 6.7% and 35.8% (57.8 mW standard cells at full load, a hit, a pair and a bus word in 100% of the window's 5,056 cycles; quarter load 24.4 to 24.6% of its cycles on each stream; routed, extracted, typical corner; SRAMs 25.0 mW, an estimate from their typical model) | run r40 `make check-power`, `make power` |
| Scan | eight chains, shift in `shift` mode | all eight shift intact (1,350 to 1,351 cycles, 10,806 scan flops) on the final netlist | run r40, `make check-scan` |
| Bench | every run passes | 15 of 15 sign-off items, 12 runs; gate-level simulation 24 of 24 | run r40 sign-off |
| Coverage | 90% of lines and branches | 100% of 1,247 lines and 470 branches (5 of 5 items; the reset synchronizer's `test_mode` arm left out) | run r40 sign-off |
| Mutants | 85% over all modules, 70% in control logic | 100% (30 of 30) over all modules, 100% (20 of 20) in control logic; mutants 6 and 97 set aside by sign-off's rule and redrawn (97 argued equivalent in `doc/verification.rst`) | run r40 sign-off |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL at full size with 16 channel slices, the walk-preparation redesign and the overwrite hold (`rtl/`), the twelve-run testbench with coverage in CI (`tb/`), constraints for `func` and `shift` (`constraints/`), the flow from synthesis to GDS with up to four repair rounds on the routed database that stop once it meets timing (`make eco`, and `make eco-round` for one more), the hand-off views (`make views`, built into `build/views`) with their check, and the power reports (`make power`, into `build/power`). On run r40 (the RTL of `main`, `make signoff` at one commit) every check of `signoff` passes, and every own check passes (`make own-checks`: latency, gating, power, outline, scan, four-state reset, short walks and the overflow race), as do `make views` and `make power`. Run r35 (release 1.1, the RTL before the repairs above) passes every check of `signoff`. Design-review case B2 (short walks) is closed by run r31 and stays met on runs r34, r35, r39 and r40; the overflow-count miss is closed by the RTL of run r34; clock slew is closed by the routed repair's clone step in run r35 (commit 5fc512f); the routed repair that worsened runs r24, r30 and r38 is closed by commit a9c91b8 (run r39: -0.592 to +0.112 ns setup, hold +0.036 ns, in three rounds). The build from an empty `build/` at one commit is closed by run r40 for the RTL of `main` and by run r36 for release 1.1 (the same final database as run r35, `SIGNOFF PASS` and the own checks).

Open:

| Item | Figure | Where |
|---|---|---|
| Global-route detours of clock nets | the clone step mends a clock pin over the slew limit after routing; the global router's detour that made the miss (a 2.73 mm leaf round visibility banks 1 and 3 in run r34) is not prevented, and the net above the clone rerouted at 1,189 um for 540 um before | `runs/r35_clock_sink_clone.rst` |
| Run time of the tree stage | `clock_port_balance` spent about 50 of the stage's 78 minutes in run r34 on 47 registers at -0.301 to -0.302 ns from the mean against its 0.30 ns window, each tried for a delay cell and left without one; the stage took 1 h 38 min in run r36 | `runs/r34_area_reduced.rst`, `runs/r36_clean_rebuild.rst` |
| Rebuffer chains at the global-route repair | the setup repair at global route strung 39 single-load rebuffers on a path with 5.8 ns of slack (-0.54 ns with them) in run r34; the routed repair takes such chains out (commit a41a461), the global-route stage does not yet | `runs/r34_area_reduced.rst` |
| Estimate against routed timing | worst 100 routed endpoints of run r34's detailed route (the one that run r35 repairs): worst routed slack -0.530 ns against -0.542 ns estimated, no endpoint more than 0.11 ns worse routed than estimated, but 59 of 100 part by more than 0.15 ns (mean magnitude 0.177 ns), all of those better routed than estimated. The estimate's own worst paths to the same endpoints read 0.268 ns worse than routed on average (79 of 100 beyond 0.15 ns), in the data path: nets under 10 um routed read 2.3 times their extracted capacitance on the 7.2 um global-route grid, nets over 50 um within 4% (run r37). The estimate is pessimistic, not yet within 0.15 ns | `make correlation`, `runs/r37_estimate_parting.rst` |
| Diode step of the routed repair | on run r40 the step that moves the antenna diode of a heavily loaded SRAM output beside its load moved the diode of `u_flash_store.u_bank_1.u_sram/A_DOUT[15]` in round 2, legalization left it more than 20 um from the capture register, and rounds 3 and 4 moved it again with the same result; the pin stays at 56.1 fF (64 fF allowed). The step does not check where the legalizer puts the diode | `runs/r40_one_commit_signoff.rst` |

The slew limit at the global-route repair (`GRT_SLEW_MARGIN`, run r31) took setup at global route from -0.258 to +0.267 ns and the routed database from -0.33 to +0.29 ns before its repair. In run r40 the flow's own timing of the repaired database before its last round (`scripts/eco_slack.tcl`, +0.112 and +0.036 ns) is within 7 ps of sign-off's on the final database (+0.112 and +0.029 ns), and every hand-off model matches flat timing within 20 ps (`make views`, 34 slacks per model). `doc/integration.rst` gives run r40's clock insertion delay, OCV margin and IR drop.

## Use

You need the tools of the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and OpenSTA (`sta`) for the own checks, and the IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout.

| Command | Does |
|---|---|
| `make ci` | the test command of CI: lock, design, bench, coverage and mutants, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow stages, restarted from the first stage whose inputs changed; `route` includes the repair on the routed database (`make eco`) |
| `make eco-round` | one more repair round on the repaired routed database; the next `make` rebuilds fill, finish and GDS |
| `make views` | the hand-off views into `build/views`: GDS, LEF, slow and fast Liberty per mode, netlist, SPEF and SDC, and the comparison of the models with flat timing (`check-views`) |
| `make power` | idle, quarter-load and full-load power reports by group from the final database |
| `make correlation` | the 100 worst routed setup endpoints of the detailed route before its repair against the global-route estimate, both ways: the routed worst paths timed with the estimate, and the estimate's own worst paths timed on the routed database; nets by length (into `build/correlation`) |
| `make signoff` | the flow to GDS and views (every stage whose inputs changed), then `signoff run --record` on every check and the project's own checks |
| `make check-floorplan`, `check-place` | the project's own checks of the placed design against the floorplan, scan and constraint targets |
| `make own-checks`, `own-checks-bad` | the project's own checks of the targets that `signoff` does not measure, and their planted faults |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface and design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and stage scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | run table and run records |
| `tests/cases/` | planted faults for the project's own checks |
