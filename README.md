# Inconnu-FM

Inconnu-FM is the optical flash matcher of a liquid-argon TPC trigger processor. It sums photosensor hits into flashes, keeps 64 flashes in four SRAMs, queues 16 TPC charge clusters, and scores every cluster against the flashes in its drift window with a lookup-table log-likelihood over 32 channels. Sixteen channel slices score two channels each, so one cluster-flash pair is scored every two cycles. The best flash of each cluster leaves as a 64-bit match record. A 256-bit trigger-primitive bus crosses the block in exactly two register stages. The block is a flat hard macro in IHP SG13G2 at 137.5 MHz, with eight SRAMs (four 64x64 flash banks and four 256x64 visibility banks).

![Routed design of run r24: SRAMs, cells, Metal4 (green) and Metal5 (red) routing and pins](runs/routed.png)

**Status: not signed off.** The RTL on `main` is the walk-preparation redesign of design-review case B2 (merged at commit 59963c8, with the Icarus-compatible cluster queue of commit 7982ba3), laid out by run r31 (`runs/r31_grt_slew_limit.rst`): setup +0.232 ns at the slow corner and hold +0.031 ns at the fast corner in sign-off's timing, routing clean, views check passing on all four models. `signoff run --record` on run r31's database from commit 519eece was still running when this README was written, and the project's own checks had not finished; the table below still gives run r24's figures where run r31 has none yet. One functional miss is listed: `overflow_count` counts a forced overwrite of a flash that a finished walk has already put below the horizon (`signoff/pending`, `make check-overflow-race`). Release 1.0 (tag `v1.0`, run r24) is the frozen RTL of commit e7ca4fd, which misses the short-walk pair rate (152 and 300 against 950).

## Targets and results

| Target | Requirement | Result | Source |
|---|---|---|---|
| Clock | 137.5 MHz (7.272 ns) | setup +0.101 ns at the slow corner, +1.91 ns typical, +2.52 ns fast | run r24 sign-off (slack) |
| Hold at slow, typical and fast | no violation | met at every corner (+0.023 ns at the fast corner) | run r24 sign-off (slack) |
| Pair rate at 32-slice scale | at least 950 per 1000 cycles | 984 (492 measured at 16 slices) with long windows; 152 and 300 with windows of one and two flashes (missed) | run r24 sign-off (goals), `make check-short-walks`, frozen RTL |
| `CHANNEL_SLICES` | 16 or 32, nearest 32,000 cells | 16 (32 slices gave 53,268 logic cells, run r04) | `rtl/fm_pkg.sv` |
| Cells | about 32,000 (locked ceiling 64,000) | 39,245 logic cells (49,046 with synthesis buffers); 60,728 placed cells after the tree and repair | run r24 sign-off (size) |
| Outline | 1.6:1, long edges north and south, die at most 2,722,000 um2 (locked) | die 2,086.56 x 1,304.10 um (2,721,083 um2, 1.6000:1), core 2,066.40 x 1,281.42 um, fixed in the floorplan | `flow/die_size.tcl`, run r24 sign-off (goals) |
| Starting utilization | 52% | 52.03%; 68.1% after routing | `make check-outline` and sign-off, run r24 |
| Placed timing, slow corner | WNS no worse than -0.36 ns | setup 0.00 ns after the placement repair (run r12, the same placement inputs as r13 and r15); the reset's recovery paths read -4.62 ns at placement, before the reset tree of the clock-tree stage, and +0.30 ns after it | runs r12, r15 |
| Flip-flops behind clock gates | at least 90% | 99.9% (10,933 of 10,943) | run r24 final netlist, `make check-gating` |
| Scoring latency | at most 12 cycles | 11 cycles | frozen RTL, `make check-latency` |
| Static IR drop | at most 3% per rail | 0.49% (5.89 mV) on VDD, 0.28% (3.38 mV) on VSS | run r24 sign-off (ir) |
| Routability | clean detailed route | 0 global-route overflows, 0 router markers, 0 DRC violations, LVS clean | run r24 sign-off |
| Idle and quarter-load power | at most 15% and 40% of full load | 7.1% and 39.4% (51.6 mW standard cells at full load, routed, extracted, typical corner; SRAMs 24.6 mW, an estimate from their typical model) | run r24 `make power` and `make check-power` |
| Scan | eight chains, shift in `shift` mode | all eight shift intact (1,367 to 1,368 flops each) on the final netlist | run r24, `make check-scan` |
| Bench | every run passes | 15 of 15 sign-off items, 12 runs | run r24 sign-off |
| Coverage | 90% of lines and branches | 100% of lines and branches (the reset synchronizer's `test_mode` arm excluded) | run r24 sign-off |
| Mutants | 85% over all modules, 70% in control logic | 93.3% and 100% | run r24 sign-off |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL at full size with 16 channel slices, frozen at commit e7ca4fd (`rtl/`), the twelve-run testbench with coverage in CI (`tb/`), constraints for `func` and `shift` (`constraints/`), the flow from synthesis to GDS with four repair rounds on the routed database (`make eco`, and `make eco-round` for one more), the hand-off views (`make views`, built into `build/views`) with their check, and the power reports (`make power`, into `build/power`). On run r24 every check of `signoff` passes (lock, design, size, placement, structure, antenna, grid, crossings, equivalence, bench, coverage, power, parasitics, electrical, corners, slack, macros, routing, exceptions, clocks, constraints, SDC, LVS, IR drop, gate simulation, RTL, mutants, DRC, goals and, with `--release`, the record), and so do the project's own checks except the short-walk run.

Open:

| Item | Figure | Where |
|---|---|---|
| Pair rate with short walks | 152 and 300 pairs per 1,000 cycles at 32-slice scale for one- and two-flash windows against 950 (design review B2). Four attempts (runs r25 and r26). The best reaches 954 and 976 at 52.94% starting utilization and places at the clock, but reads -1.31 ns after the clock tree and -1.39 ns at global route, so it is not in the release | `signoff/pending`, `make check-short-walks`, `runs/r25_walk_redesign.rst` |
| Estimate against routed timing | worst 100 routed endpoints of run r24 0.206 ns from the recomputed global-route estimate on average (mean -0.104 ns, routed worse), 51 of 100 beyond 0.15 ns, against the 0.15 ns aimed for. Each of the 51 has a driver whose routed slew is over 0.8 ns, mostly weak buffer and inverter chains in the crowded east channel whose routed capacitance is 11 to 24% over the estimate. A fix (slew limited to 0.80 ns in the global-route repair) is in trial on branch `b2-grt-slew` | `make correlation`, `runs/r24_clean_checkout.rst` (Correlation) |
| Overflow count at a walk end | a weakness found by the bench run `overflow_race` on branch `b2-attempt-6-tdp`: when an overwrite permit (`match_ready` released) falls between the end of a walk and the horizon move that retires a flash of that walk, the block overwrites that flash and counts it in `overflow_count`, where the specification has it below the horizon and the model counts 0. The frozen RTL reads 1 against 0 at releases 150, 153 and 156 cycles after the last hit word. The match records stay exact. Not fixed; the test is on the branch, not on `main` | `doc/verification.rst` on branch `b2-attempt-6-tdp` |

Run r20 found the cause of the old global-route overflow and of the bus slew and load misses: the cells that serve the bus flops were kept out of the bus regions, which `flow/regions.tcl` now prevents. Run r17 showed why the routed design used to read 1.5 to 2 ns worse than global routing (the platform's Metal5 capacitance and nominal parasitics in the routed repair). The quarter-load power passes with 0.6 points to spare (39.4% against 40%). The views check's miss on `match_ready` in run r21 came from the hand-off netlist, which left out the antenna diodes that the SPEF names. With the diodes kept, every model matches flat timing within 1 ps (runs r21 and r24).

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
