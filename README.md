# Inconnu-FM

Inconnu-FM is the optical flash matcher of a liquid-argon TPC trigger processor. It sums photosensor hits into flashes, keeps 64 flashes in four SRAMs, queues 16 TPC charge clusters, and scores every cluster against the flashes in its drift window with a lookup-table log-likelihood over 32 channels. Sixteen channel slices score two channels each, so one cluster-flash pair is scored every two cycles. The best flash of each cluster leaves as a 64-bit match record. A 256-bit trigger-primitive bus crosses the block in exactly two register stages. The block is a flat hard macro in IHP SG13G2 at 137.5 MHz, with eight SRAMs (four 64x64 flash banks and four 256x64 visibility banks).

![Routed design, run r15](runs/routed.png)

**Status: not signed off.** The sign-off figures below still come from run r15 (the frozen RTL, commit e7ca4fd, through the flow of commit 56e67fa, `runs/r15_wall_buffers.rst`, `runs/signoff.csv`): sign-off passes the function, logic, placement, grid, routing, antenna, power, IR drop, LVS and DRC checks, and fails slow-corner setup (-0.64 ns, 81 endpoints), clock slew on 33 pins at the typical corner, and slew and load limits on about sixty pins; one SRAM data pin misses hold by 55 ps at the fast corner. Since then the outline is locked (commit 54ebd94, same die), the flow estimates wires with values fitted to the design's own extraction and sign-off's corner scaling, builds a clock tree that crosses no visibility pair, sets the SRAM clock lead to 1.1 ns, and puts Metal5 straps over the logic (commits f0c9210 and 7cb61ad; runs r17 and r18). No run of that flow has reached sign-off yet. A design-review case found that walks of one or two flashes run far below the pair rate (152 and 300 pairs per 1,000 cycles at 32-slice scale against 950); it is listed in `signoff/pending`.

## Targets and results

| Target | Requirement | Result | Source |
|---|---|---|---|
| Clock | 137.5 MHz (7.272 ns) | setup -0.64 ns at the slow corner (81 of 23,227 endpoints, TNS -12.6 ns); met at typical and fast | run r15 sign-off |
| Hold at slow, typical and fast | no violation | met at slow and typical; -0.055 ns fast (one SRAM data pin) | run r15 sign-off |
| Pair rate at 32-slice scale | at least 950 per 1000 cycles | 984 (492 measured at 16 slices) with long windows; 152 and 300 with windows of one and two flashes (missed) | bench `workload` and `short_walks`, frozen RTL |
| `CHANNEL_SLICES` | 16 or 32, nearest 32,000 cells | 16 (32 slices gave 53,268 logic cells, run r04) | `rtl/fm_pkg.sv` |
| Cells | about 32,000 (locked ceiling 64,000) | 39,245 logic cells (49,046 with synthesis buffers); 60,762 placed cells after the tree and repair | run r13 sign-off |
| Outline | 1.6:1, long edges north and south | die 2,086.56 x 1,304.10 um (1.6000:1), core 2,066.40 x 1,281.42 um | run r13, `make check-outline` |
| Starting utilization | 52% | 52.03%; 67.7% after routing | run r13 |
| Placed timing, slow corner | WNS no worse than -0.36 ns | setup 0.00 ns after the placement repair (run r12, the same placement inputs as r13 and r15); the reset's recovery paths read -4.62 ns at placement, before the reset tree of the clock-tree stage, and +0.30 ns after it | runs r12, r15 |
| Flip-flops behind clock gates | at least 90% | 99.9% (10,933 of 10,943) | run r15 final netlist, `make check-gating` |
| Scoring latency | at most 12 cycles | 11 cycles | frozen RTL, `make check-latency` |
| Static IR drop | at most 3% per rail | passes (0.41%, 4.9 mV, in run r13) | run r15 sign-off |
| Routability | clean detailed route | 0 router markers, 0 DRC violations, LVS clean, 0 antenna nets; 75 global-route overflows before detailed routing | run r15 sign-off |
| Idle and quarter-load power | at most 15% and 40% of full load | 5.5% and 36.7% (routed, extracted, typical corner) | run r15, `make check-power` |
| Scan | eight chains, shift in `shift` mode | all eight shift intact (1,367 to 1,368 flops each) on the final netlist | run r15, `make check-scan` |
| Bench | every run passes | 15 of 15 sign-off items, 12 runs | run r15 sign-off |
| Coverage | 90% of lines and branches | 100% of lines and branches (the reset synchronizer's `test_mode` arm excluded) | run r13 sign-off |
| Mutants | 85% over all modules, 70% in control logic | 93.3% and 100% | run r13 sign-off |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL at full size with 16 channel slices, frozen at commit e7ca4fd (`rtl/`), the twelve-run testbench with coverage in CI (`tb/`), constraints for `func` and `shift` (`constraints/`), the flow from synthesis to GDS with a repair stage on the routed database (`make eco`), the hand-off views (`make views`), and the project's own checks, which all pass on run r15. Sign-off passes lock, design, size, bench, coverage, mutants, gate simulation, equivalence, RTL, structure, crossings, placement, macros, grid, routing, antenna (run r15), corners, parasitics, power, IR drop, LVS, DRC, SDC, constraints and exceptions.

Open, in `signoff/pending`: slack, clocks and electrical. No vertical routing layer crosses an SRAM, so nets between the logic north and south of a visibility pair are routed round the pair's end. Since run r15 the flow buffers such nets at the wall's end after the clock tree and repairs the routed design in two rounds with antenna repair after each; that took setup from -1.54 to -0.64 ns, the antennas from 29 nets to 0 and closed the shift-mode port skew, but some nets still reach a wall buffer over a long wire (the worst slew pin is a wall buffer's input), 33 clock pins keep slew over 150 ps, and one SRAM data pin misses fast-corner hold by 55 ps. A third repair round on run r15's database (run r16, a trial) reached only -0.50 ns with the same 81 endpoints and the same hold, slew and load misses, so more rounds of the same repair are not the fix. The Metal5 straps of the power grid cover only the SRAMs (see `signoff/pending`).

## Use

You need the tools of the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and OpenSTA (`sta`) for the own checks, and the IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout.

| Command | Does |
|---|---|
| `make ci` | the test command of CI: lock, design, bench, coverage and mutants, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow stages, restarted from the first stage whose inputs changed; `route` includes the repair on the routed database (`make eco`) |
| `make views` | the hand-off views: GDS, LEF, slow and fast Liberty, netlist, SPEF and SDC |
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
