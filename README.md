# Inconnu-FM

Inconnu-FM is the optical flash matcher of a liquid-argon TPC trigger processor. It sums photosensor hits into flashes, keeps 64 flashes in four SRAMs, queues 16 TPC charge clusters, and scores every cluster against the flashes in its drift window with a lookup-table log-likelihood over 32 channels. Sixteen channel slices score two channels each, so one cluster-flash pair is scored every two cycles. The best flash of each cluster leaves as a 64-bit match record. A 256-bit trigger-primitive bus crosses the block in exactly two register stages. The block is a flat hard macro in IHP SG13G2 at 137.5 MHz, with eight SRAMs (four 64x64 flash banks and four 256x64 visibility banks).

![Routed design of run r19: SRAMs, cells, Metal4 (green) and Metal5 (red) routing and pins](runs/routed.png)

**Status: not signed off.** The latest routed run is r19 (the frozen RTL, commit e7ca4fd, through the flow of commit 7cb61ad, `runs/r19_per_side_tree.rst`). It estimates wires with values fitted to the design's own extraction and sign-off's corner scaling, builds a clock tree that crosses no visibility pair with the SRAM clocks 1.1 ns ahead, and puts Metal5 straps over the logic. Sign-off's timing, clock, electrical, antenna and routing checks ran on it: setup misses by 52 ps on one endpoint of 23,468 at the slow corner (run r15: -0.64 ns on 81), hold is met at every corner, 3 clock pins exceed 150 ps of slew at the typical corner (r15: 33), port-register skew misses in `func` (0.68 ns against 0.5 ns, new with the per-side tree), and 26 slew and 21 load pins miss at the slow corner (r15: 52 and 59). Run r19's grid left `VDDARRAY!` of two flash banks unconnected (SRAM straps 36 um apart); the straps are back at 12 um since commit 9c929c0, which has not been through a routed run, so DRC, LVS, grid and IR drop were not run on r19. The full sign-off record (`runs/signoff.csv`) and the figures below marked run r15 come from run r15 (flow of commit 56e67fa), the last `make signoff` end to end. A design-review case found that walks of one or two flashes run far below the pair rate (152 and 300 pairs per 1,000 cycles at 32-slice scale against 950); it is listed in `signoff/pending`.

## Targets and results

| Target | Requirement | Result | Source |
|---|---|---|---|
| Clock | 137.5 MHz (7.272 ns) | setup -0.052 ns at the slow corner (1 of 23,468 endpoints); met at typical and fast | run r19 sign-off (slack) |
| Hold at slow, typical and fast | no violation | met at every corner (+0.0035 ns) | run r19 sign-off (slack) |
| Pair rate at 32-slice scale | at least 950 per 1000 cycles | 984 (492 measured at 16 slices) with long windows; 152 and 300 with windows of one and two flashes (missed) | bench `workload` and `short_walks`, frozen RTL |
| `CHANNEL_SLICES` | 16 or 32, nearest 32,000 cells | 16 (32 slices gave 53,268 logic cells, run r04) | `rtl/fm_pkg.sv` |
| Cells | about 32,000 (locked ceiling 64,000) | 39,245 logic cells (49,046 with synthesis buffers); 60,762 placed cells after the tree and repair | run r13 sign-off |
| Outline | 1.6:1, long edges north and south, die at most 2,722,000 um2 (locked) | die 2,086.56 x 1,304.10 um (2,721,044 um2, 1.6000:1), core 2,066.40 x 1,281.42 um, fixed in the floorplan | `flow/die_size.tcl`, runs r17 to r19 |
| Starting utilization | 52% | 52.03%; 67.7% after routing | run r13 |
| Placed timing, slow corner | WNS no worse than -0.36 ns | setup 0.00 ns after the placement repair (run r12, the same placement inputs as r13 and r15); the reset's recovery paths read -4.62 ns at placement, before the reset tree of the clock-tree stage, and +0.30 ns after it | runs r12, r15 |
| Flip-flops behind clock gates | at least 90% | 99.9% (10,933 of 10,943) | run r15 final netlist, `make check-gating` |
| Scoring latency | at most 12 cycles | 11 cycles | frozen RTL, `make check-latency` |
| Static IR drop | at most 3% per rail | passes (0.41%, 4.9 mV, in run r13) | run r15 sign-off |
| Routability | clean detailed route | 0 router markers and 0 antenna nets (run r19; 85 global-route overflows before detailed routing); 0 DRC violations and LVS clean in run r15 | runs r19 and r15 sign-off |
| Idle and quarter-load power | at most 15% and 40% of full load | 6.4% and 38.0% (57.2 mW standard cells at full load, routed, extracted, typical corner; SRAMs 24.6 mW, an estimate from their typical model) | run r19, `make power` |
| Scan | eight chains, shift in `shift` mode | all eight shift intact (1,367 to 1,368 flops each) on the final netlist | run r15, `make check-scan` |
| Bench | every run passes | 15 of 15 sign-off items, 12 runs | run r15 sign-off |
| Coverage | 90% of lines and branches | 100% of lines and branches (the reset synchronizer's `test_mode` arm excluded) | run r13 sign-off |
| Mutants | 85% over all modules, 70% in control logic | 93.3% and 100% | run r13 sign-off |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL at full size with 16 channel slices, frozen at commit e7ca4fd (`rtl/`), the twelve-run testbench with coverage in CI (`tb/`), constraints for `func` and `shift` (`constraints/`), the flow from synthesis to GDS with a repair stage on the routed database (`make eco`), the hand-off views (`make views`), and the project's own checks, which all passed on run r15 (the short-walk run, added since, fails as listed). Sign-off passes lock, design, size, bench, coverage, mutants, gate simulation, equivalence, RTL, structure, crossings, placement, macros, grid, routing, antenna (run r15), corners, parasitics, power, IR drop, LVS, DRC, SDC, constraints and exceptions.

Open, in `signoff/pending`: slack (52 ps on one endpoint, a fan-out of the scorer's `slice_expected_base` to all 16 slices), clocks (3 pins of slew, and port-register skew from the per-side entry buffers), electrical (the scan enable's fanout to the bus stage-1 registers and the bus port buffers), the power grid (the 12 um SRAM straps of commit 9c929c0 not yet taken through a routed run) and the short-walk pair rate (design review B2, which needs a redesign of the scorer and the index). Run r17 showed why the routed design used to read 1.5 to 2 ns worse than global routing: the platform's layer values gave Metal5 half its extracted capacitance, and the routed repair read nominal parasitics where sign-off reads 1.12 times the capacitance at the slow corner. With both fixed, run r19's global route read -1.04 ns and its routed database -0.59 ns before repair; on its worst 100 routed endpoints the estimate is still 0.33 ns off on average, against the 0.15 ns aimed for (`runs/r17_correlation.rst`, `runs/r19_per_side_tree.rst`). Global routing still ends with 85 overflows, which the detailed router clears.

## Use

You need the tools of the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and OpenSTA (`sta`) for the own checks, and the IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout.

| Command | Does |
|---|---|
| `make ci` | the test command of CI: lock, design, bench, coverage and mutants, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow stages, restarted from the first stage whose inputs changed; `route` includes the repair on the routed database (`make eco`) |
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
