# Inconnu-FM

Inconnu-FM is the optical flash matcher of a liquid-argon TPC trigger processor. It sums photosensor hits into flashes, keeps 64 flashes in four SRAMs, queues 16 TPC charge clusters, and scores every cluster against the flashes in its drift window with a lookup-table log-likelihood over 32 channels. Sixteen channel slices score two channels each, so one cluster-flash pair is scored every two cycles. The best flash of each cluster leaves as a 64-bit match record. A 256-bit trigger-primitive bus crosses the block in exactly two register stages. The block is a flat hard macro in IHP SG13G2 at 137.5 MHz, with eight SRAMs (four 64x64 flash banks and four 256x64 visibility banks).

![Placed design, run r08](runs/placed.png)

**Status: not signed off.** The flow now runs from RTL to GDS and through the full `signoff` run. Run r11 reached GDS without the repair on the routed database, and its sign-off run passed placement, macros, grid, routing (no router marker), corners, LVS and DRC, but failed timing badly (setup -9.32 ns), because nets across the east SRAM pair detour round it while every repair before routing saw a straight wire. Run r13, on the frozen RTL with the fixes (repair at global route, clock-tree cells clear of the SRAMs, default-rule clock routing, no net named after its driver), met setup at global route (+0.31 ns with a 0.3 ns margin), routed with zero router markers, and read -0.92 ns of setup and -0.28 ns of hold with extracted wires before the routed repair, which estimates +0.01 ns and +0.03 ns after it. Its GDS was written and its full sign-off run (`make signoff`) was running at this commit. RTL freeze is declared at commit e7ca4fd. Figures name their run and commit.

## Targets and results

| Target | Requirement | Result | Source |
|---|---|---|---|
| Clock | 137.5 MHz (7.272 ns) | setup met after the clock tree (+0.29 ns) and at global route (+0.31 ns, 0.3 ns margin), hold -0.23 ns left at global route; not yet judged routed | run r13 |
| Setup at slow corner with OCV, hold at slow and fast | no violation | routed, extracted, before the routed repair: setup -0.92 ns, hold -0.28 ns; after it +0.01 ns and +0.03 ns on the repair's own estimate, not yet judged by sign-off (run r11 without the repair: -9.32 ns and -4.53 ns) | run r13, `make eco` |
| Pair rate at 32-slice scale | at least 950 per 1000 cycles | 984 (492 measured at 16 slices) | bench at e7ca4fd |
| `CHANNEL_SLICES` | 16 or 32, nearest 32,000 cells | 16 (32 slices gave 53,268 logic cells, run r04) | `rtl/fm_pkg.sv` |
| Cells | about 32,000 (locked ceiling 64,000) | 39,248 without synthesis buffers | run r12/r13 synthesis, RTL e7ca4fd |
| Outline | 1.6:1, long edges north and south | die 2,086.56 x 1,304.10 um (1.6000:1), core 2,066.40 x 1,281.42 um | run r13 floorplan, `make check-outline` |
| Starting utilization | 52% | 52.03% | run r13 floorplan |
| Flip-flops behind clock gates | at least 90% | 99.9% (10,933 of 10,943) | run r13 synthesized netlist, `make check-gating` |
| Scoring latency | at most 12 cycles | 11 cycles | RTL e7ca4fd, `make check-latency` |
| Static IR drop | within 3% per rail | not judged yet (the sign-off run of r11 could not read its netlist) | |
| Routability | no global-route overflow, clean detailed route | r11: 70 overflows at global route, 0 router markers and clean DRC and LVS after detailed routing; r13: 62 overflows at global route | runs r11, r13 |
| Idle and quarter-load power | at most 15% and 40% of full load | 5.7% and 37.7% after the clock tree (placement parasitics, not yet on the routed netlist) | run r13, `make check-power` |
| Bench | every run passes | 12 of 12 | `make bench` at e7ca4fd |
| Coverage | 90% of lines and branches | 100% of lines (1,168) and branches (435), the reset synchronizer's `test_mode` arm excluded | `signoff --only coverage`, RTL e7ca4fd |
| Mutants | 85% over all modules, 70% in control logic | 93.3% and 100% | `signoff --only mutants`, RTL e7ca4fd |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL at full size with 16 channel slices, frozen at commit e7ca4fd (`rtl/`), the twelve-run testbench with coverage in CI (`tb/`), constraints for `func` and `shift` (`constraints/`), the flow from synthesis to GDS with a repair stage on the routed database (`make eco`), the hand-off view targets, and the project's own checks. On run r11's layout sign-off passed placement, macros, grid, routing, corners, LVS and DRC.

Open, with figures, in `signoff/pending`: routed timing, clock slew and skew, slew and load limits, antenna (8 input nets), and the netlist checks (gate simulation, equivalence, structure, crossings, power, IR drop), which sign-off could not run on run r11's netlist because a net and an instance shared a name. The power ratios meet both limits after the clock tree but are not yet measured on a routed netlist, and the scan shift simulation has not been run on a routed netlist. Run records are in `runs/`, the sign-off record of run r11 in `runs/signoff.csv`.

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
