# Inconnu-FM

Inconnu-FM is the optical flash matcher of a liquid-argon TPC trigger processor. It sums photosensor hits into flashes, keeps 64 flashes in four SRAMs, queues 16 TPC charge clusters, and scores every cluster against the flashes in its drift window with a lookup-table log-likelihood over 32 channels. Sixteen channel slices score two channels each, so one cluster-flash pair is scored every two cycles. The best flash of each cluster leaves as a 64-bit match record. A 256-bit trigger-primitive bus crosses the block in exactly two register stages. The block is a flat hard macro in IHP SG13G2 at 137.5 MHz, with eight SRAMs (four 64x64 flash banks and four 256x64 visibility banks).

![Routed design of run r31: SRAMs, cells, Metal4 (green) and Metal5 (red) routing and pins](runs/routed.png)

**Status: SIGNOFF PASS on run r31; run r34 routed, its sign-off running at this commit.** The RTL on `main` is now that of run r34 (`runs/r34_area_reduced.rst`): run r31's walk-preparation redesign of design-review case B2 with the overwrite hold that ends the overflow-count miss (commit 35c5b0c) and two area reductions (commits 0f64802 and e71a814, 52.21% starting utilization), merged from branch `b2-area`. CI passes on it (commit 1bd990c). Run r34 routed it with 0 router violations and met setup (+0.218 ns) and hold (+0.021 ns) after one repair round, by the flow's own figures; `signoff` has not judged it at this commit, so every figure in the table below is still run r31's, from commit 519eece, on the RTL before the hold (commit 59963c8). Release 1.0 (run r24) is the frozen RTL of commit e7ca4fd, which misses the short-walk pair rate (152 and 300 against 950) and has the overflow-count miss.

## Targets and results

| Target | Requirement | Result | Source |
|---|---|---|---|
| Clock | 137.5 MHz (7.272 ns) | setup +0.232 ns at the slow corner, +2.04 ns typical, +2.56 ns fast | run r31 sign-off (slack) |
| Hold at slow, typical and fast | no violation | met at every corner (+0.031 ns at the fast corner, +0.060 ns typical, +0.109 ns slow) | run r31 sign-off (slack) |
| Pair rate at 32-slice scale | at least 950 per 1000 cycles | 984 (492 measured at 16 slices) with long windows; 954 and 976 with windows of one and two flashes | run r31 sign-off (goals), `make check-short-walks` |
| `CHANNEL_SLICES` | 16 or 32, nearest 32,000 cells | 16 (32 slices gave 53,268 logic cells, run r04) | `rtl/fm_pkg.sv` |
| Cells | about 32,000 (locked ceiling 64,000) | 51,500 cells after synthesis, synthesis buffers included (49,046 on the frozen RTL); cell area 1,277,030 um2 after routing | run r31 sign-off (size) |
| Outline | 1.6:1, long edges north and south, die at most 2,722,000 um2 (locked) | die 2,086.56 x 1,304.10 um (2,721,083 um2, 1.6000:1), core 2,066.40 x 1,281.42 um, fixed in the floorplan | `flow/die_size.tcl`, run r31 sign-off (goals) |
| Starting utilization | 52% | 52.98% | `make check-outline`, run r31 |
| Placed timing, slow corner | WNS no worse than -0.36 ns | 0.00 ns after the placement repair, timing-driven global placement | run r31 flow report |
| Flip-flops behind clock gates | at least 90% | 99.9% (11,172 of 11,187) | run r31 final netlist, `make check-gating` |
| Scoring latency | at most 12 cycles | 11 cycles | `make check-latency`, run r31 |
| Static IR drop | at most 3% per rail | 0.28% (3.31 mV) on VDD, 0.16% (1.92 mV) on VSS | run r31 sign-off (ir) |
| Routability | clean detailed route | 0 global-route overflows, 0 router violations, 0 DRC violations, LVS clean | run r31 sign-off |
| Idle and quarter-load power | at most 15% and 40% of full load | 6.8% and 38.4% (52.5 mW standard cells at full load, routed, extracted, typical corner; SRAMs 24.6 mW, an estimate from their typical model) | run r31 `make power` and `make check-power` |
| Scan | eight chains, shift in `shift` mode | all eight shift intact (1,398 to 1,399 cycles, 11,185 scan flops) on the final netlist | run r31, `make check-scan` |
| Bench | every run passes | 15 of 15 sign-off items, 12 runs | run r31 sign-off |
| Coverage | 90% of lines and branches | passes (4 of 4 items; the reset synchronizer's `test_mode` arm left out) | run r31 sign-off |
| Mutants | 85% over all modules, 70% in control logic | passes (2 of 2 items); survivors 6 (`fm_selector`, all modules) and 98 (`fm_flash_builder`, control), both argued equivalent in `doc/verification.rst` | run r31 sign-off |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL at full size with 16 channel slices and the walk-preparation redesign (`rtl/`), the twelve-run testbench with coverage in CI (`tb/`), constraints for `func` and `shift` (`constraints/`), the flow from synthesis to GDS with up to four repair rounds on the routed database that stop once it meets timing (`make eco`, and `make eco-round` for one more), the hand-off views (`make views`, built into `build/views`) with their check, and the power reports (`make power`, into `build/power`). On run r31 every check of `signoff` passes (lock, design, size, placement, structure, antenna, grid, crossings, equivalence, bench, coverage, power, parasitics, electrical, corners, slack, macros, routing, exceptions, clocks, constraints, SDC, LVS, IR drop, gate simulation, RTL, mutants, DRC and goals), and so do the project's own checks except the overflow race. Design-review case B2 (short walks) is closed by run r31.

Open:

| Item | Figure | Where |
|---|---|---|
| Overflow count at a walk end | fixed in the RTL on `main` (commit 35c5b0c): the flash index holds a forced overwrite while the horizon moves or a check is owed, and `make check-overflow-race` passes; run r31's RTL read 1 against the model's 0 at releases 150 and 153 cycles after the last hit word. Closed once run r34's database passes sign-off; until then the signed-off layout (run r31) has the miss | `make check-overflow-race`, `doc/verification.rst`, `runs/r34_area_reduced.rst` |
| Estimate against routed timing | worst 100 routed endpoints of run r31 0.149 ns from the recomputed global-route estimate on average (run r24: 0.206 ns), the routed endpoints 0.11 ns better on average, and the worst routed slack 0.02 ns from the estimate's; 44 of 100 endpoints still part by more than 0.15 ns, the largest at clock-gate enables | `make correlation`, `runs/r31_grt_slew_limit.rst` |
| Routed repair of run r30 | the same RTL without the slew limit routed at -0.33 ns, and one repair round took it to -1.18 ns (run r24 showed the same, -0.14 to -2.57 ns, before recovering). Read from run r30's databases: the round's fanout repair split a net that an antenna diode had taken to nine loads with a `sg13g2_buf_1` beside the driver, which then drove a 900 um branch at 0.487 pF and 3.06 ns slew. The flow is not changed for it yet | `runs/r25_walk_redesign.rst` |

The slew limit at the global-route repair (`GRT_SLEW_MARGIN`, run r31) took setup at global route from -0.258 to +0.267 ns and the routed database from -0.33 to +0.29 ns before its repair. The flow's own timing of the repaired database (`scripts/eco_slack.tcl`, +0.232 and +0.031 ns) equals sign-off's. Every hand-off model matches flat timing within 20 ps (run r31, `make views`). `doc/integration.rst` gives run r31's clock insertion delay, OCV margin, IR drop and power.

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
