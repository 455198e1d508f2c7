# Inconnu-FM

Inconnu-FM is the optical flash matcher of a liquid-argon TPC trigger processor. It sums photosensor hits into flashes, keeps 64 flashes in four SRAMs, queues 16 TPC charge clusters, and scores every cluster against the flashes in its drift window with a lookup-table log-likelihood over 32 channels, one cluster-flash pair per cycle. The best flash of each cluster leaves as a 64-bit match record. A 256-bit trigger-primitive bus crosses the block in exactly two register stages. The block is a flat hard macro in IHP SG13G2 at 137.5 MHz, with eight SRAMs (four 64x64 flash banks and four 256x64 visibility banks).

![Placed design, run r02](runs/placed.png)

**Status: not signed off.** The RTL, testbench and flow reach placement at full size. Placed setup timing misses by 2.34 ns, and clock tree, routing and the hand-off views are not built yet. The figures below come from commit c93a210 (RTL) and 94b5980 (flow), run r02, unless a row says otherwise.

## Targets and results

| Target | Requirement | Result | Source |
|---|---|---|---|
| Clock | 137.5 MHz (7.272 ns) | setup WNS -2.34 ns, TNS -2,006 ns after placement and setup repair | run r02 |
| Setup at slow corner with OCV, hold at slow and fast | no violation | setup open, hold not run | run r02 |
| Pair rate at 32 slices | at least 950 per 1000 cycles | 962 | bench `test=workload` |
| `CHANNEL_SLICES` | 16 or 32, nearest 32,000 cells | 32 (16 not built, see open items) | `rtl/fm_pkg.sv` |
| Cells | about 32,000 (locked ceiling 64,000) | 52,361 without buffers, 105,215 with synthesis buffers | run r02 synthesis |
| Outline | 1.6:1, long edges north and south | die 2,140.80 x 1,338.12 um (1.5999:1), core 2,120.64 x 1,315.44 um | run r02 floorplan |
| Starting utilization | 52% | 51.98% | run r02 floorplan |
| Flip-flops behind clock gates | at least 90% | 97.0% (9,689 of 9,985) | run r02 synthesis, one-off count |
| Scoring latency | at most 12 cycles | 8 cycles by the pipeline table | `doc/specification.rst` |
| Static IR drop | within 3% per rail | not run | |
| Idle and quarter-load power | at most 15% and 40% of full load | not run | |
| Bench | every run passes | 12 of 12 | `make bench` at c93a210 |
| Mutants | 85% over all modules, 70% in control logic | 86.7% (26 of 30) and 85% (17 of 20); the survivors still need better tests | `make mutants` at c93a210 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL of every unit at full size (`rtl/`), the twelve-run testbench (`tb/`), constraints for `func` and `shift` (`constraints/`), and the flow through placement with the floorplan, pins, macros, power grid, scan swap and stitch (`flow/`). The bench and mutant checks pass.

Open, with figures, in `signoff/pending`: placed setup timing, the clock tree, routing and every layout and deck check, coverage, the project's own scripts (latency, gated share, power ratios, scan shift, four-state simulation), the hand-off views, the choice between 16 and 32 channel slices, and better tests for the seven mutants that survive.

## Use

You need the tools of the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, and the IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout.

| Command | Does |
|---|---|
| `make ci` | the test command of CI: lock, design, bench and mutants, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow stages, restarted from the first stage whose inputs changed |
| `make check-floorplan`, `check-place` | the project's own checks of the placed design against the floorplan, scan and constraint targets |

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
