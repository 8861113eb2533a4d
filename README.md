# KARAWANKS-TMR

KARAWANKS-TMR is a decoder-side template-matching motion refinement engine with illumination compensation. For each luma coding unit of 8x8 to 16x16 samples it refines the signaled merge vector of each active reference list by a diamond and cross search within ±8 samples, costing each offset by the sum of absolute differences over an L-shaped template, mean-removed when the CU's illumination compensation flag is set. Its results equal those of the reference model in `model/` bit for bit. The block is a flat ASAP7 macro, `tmr`, with eight cost engines and nine `fakeram7_64x256` SRAMs, built for a 1.0625 GHz core clock.

![Placed layout](doc/layout.png)

The picture shows the placement density of run place-7: the wall of eight window SRAMs at the west, the template SRAM at the north edge and the north-east keep-out.

**Status: not signed off.** The design is synthesized at full size and placed on its floorplan with the core clock met at the slow corner. Clock tree synthesis and global routing have been run on an earlier placement, and a first detailed route was stopped after its first pass (runs/route_detail.rst). Routing, the GDS and the whole sign-off run are still open, and every item that the sign-off command cannot pass yet is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 941 ps, setup slack ≥ 0 | placed: -2.5 ps at one counter bit (goal at placement: -47 ps or better); after the clock tree and repair at global route: +5.1 ps | place-8 at efa8adb; global route on an earlier placement (runs/route_global.rst) |
| hold at SS and FF | ≥ 0 | after repair at global route: +11.7 ps slow, +9.7 ps fast | runs/route_global.rst |
| engine loops (accumulate, compare, terminate) | positive slack, no exception | 94.7 to 226.5 ps placed | place-8 |
| throughput on the mixed workload | ≤ 320 cycles per 16x16 CU | 288 | bench run `workload` at a6fa834 |
| step latency | ≤ 10 cycles | 10 on every step of every run | `make latency` at a6fa834 |
| engines | 4 to 8, 8 planned | 8 (6 measure 326 cycles per CU, 4 measure 388) | |
| outline | near square, ≤ 1.25:1 | die 227.66 x 231.12 um, core 223.34 x 226.80, 1.015 | place-8 |
| starting utilization | 54% | 54.0% | place-8 |
| SLVT share | ≤ 32% of cells | 0.9% placed | place-8 |
| cells | 100,000 planned, ≤ 150,000 synthesized | 115,148 synthesized, 117,115 placed | place-8 |
| scan chains | 8 on `clk` and 1 on `hclk`, ≤ 1,250 flops each | 1,461 to 1,464 on `clk`, 483 on `hclk` (open) | place-8 |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | sign-off mutant check at a6fa834 |
| coverage | 90% of lines and branches | 99.85%, 99.69% | sign-off coverage check at a6fa834 |
| static IR drop | ≤ 3% per rail | not measured yet | |
| DRC, LVS | clean | not run yet | |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool; only its SIGNOFF PASS counts as signed off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Every build writes under `build/`.

The test command of every landing is

    make ci

It runs the model's self-test, checks that the generated cases are reproducible, runs the sign-off command's lock, design, bench, coverage and mutant checks, the step-latency and four-state simulations with their self-tests, the flow through placement with the floorplan check, and the sign-off command's early check on the placed database. It ends with a line giving the number of steps passed and failed.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make sim` | builds the bench with Verilator and runs every run |
| `make latency` | the step-latency check on every run without backpressure |
| `make fourstate` | the four-state Icarus simulation after reset |
| `make synth floorplan pdn scan place` | the flow stages, each saving its database |
| `make cts route finish views` | the back-end stages and the hand-off views |

## Documents

- `doc/specification.rst`: algorithm, arithmetic, search and throughput workload
- `doc/interface.rst`: ports, stream, command, result and register formats, resets and ordering rules
- `doc/microarchitecture.rst`: units, pass schedule and the step loop
- `doc/crossings.rst`: clock domains, crossings and resets
- `doc/floorplan.rst`: outline, macros, pins and power grid
- `doc/verification.rst`: the test plan
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: what the parent level must provide
- `runs/`: the table of runs and the records of those that decided something
