# KARAWANKS-TMR

KARAWANKS-TMR is a decoder-side template-matching motion refinement engine with illumination compensation. For each luma coding unit of 8x8 to 16x16 samples it refines the signaled merge vector of each active reference list by a diamond and cross search within ±8 samples, costing each offset by the sum of absolute differences over an L-shaped template, mean-removed when the CU's illumination compensation flag is set. Its results equal those of the reference model in `model/` bit for bit. The block is a flat ASAP7 macro, `tmr`, with eight cost engines and nine `fakeram7_64x256` SRAMs, built for a 1.0625 GHz core clock.

![Routed layout](doc/layout.png)

The picture shows the routed block of the final database (route-6 with eco-3, commit f061b18): the wall of eight window SRAMs at the west, with their read and write wires in the channel between the two columns, the template SRAM at the north edge, the logic to the east, and the empty north-east keep-out.

**Status: not signed off.** The RTL was frozen at a6fa834 and changed once since, with its reason (doc/specification.rst, RTL freeze). The full-size design is placed, clock-tree built, routed with no router marker, mended by an ECO of threshold swaps, filled and streamed to GDS, its hand-off views are built and read back, and `make signoff` has run the whole sign-off command on it in both modes at every corner (signoff-3, commit 2fdf690). Setup, the clock tree's slew, DRC, LVS, IR drop, power, crossings, equivalence, the gate-level runs and every project check pass. Three misses remain, all at the fast corner and each listed in `signoff/pending` with its figure and cause: hold on one scan input port path (-0.157 ps), the slew at 16 scan-enable pins (0.334 ns against 0.32) and the load of one driver (23.08 fF against 23.04). The hold and load misses need a cell added or enlarged at the routing stage, and so a new route. The cause of the scan-enable slew is not yet found: a session of the project's own reads 27 ps at the driver of those pins at FF. The last `make signoff` ran on a build folder that kept its earlier stages; a run from an empty `build/` has not been made at this commit.

## Targets and results

Figures from the whole sign-off run signoff-3 (runs/signoff-3.rst, `make signoff` at commit 2fdf690) on the final database of route-6 with eco-3, unless the row names another run. Its verdict: SIGNOFF FAIL, 25 checks passed, with slack, clocks and electrical failed. The clocks item failed only on a pending row for the clock-pin slew that no longer fails, and slack and electrical on the three fast-corner misses, which were not yet listed; signoff/pending now lists those three and no longer the fixed one, and the three items run again alone with it gave clocks PASS and slack and electrical OPEN.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, 5% OCV, extracted parasitics | 941 ps, setup slack ≥ 0 in every mode and corner | +10.0 ps (func, SS); +304.4 ps (shift, SS) | signoff-3 |
| hold | ≥ 0 in every mode and corner | -0.157 ps at FF on one port path (open); +9.6 ps at SS, +5.6 ps at TT | signoff-3 |
| engine loops (accumulate, compare, terminate) at SS | positive slack, no exception | +125.4, +53.4 and +299.8 ps, no exception in either mode | signoff-3 steps |
| clock-pin slew at TT (ASAP7) | ≤ 60 ps | 50.5 ps (56.1 at SS, 49.0 at FF), built to 60 at SS | signoff-3 steps |
| data slew and load | Liberty's limits | 16 scan-enable pins at 0.334 ns and one driver at 23.08 fF, at FF only (open) | signoff-3 |
| clock tree, clk | built to the plan | insertion 319.7 to 420.9 ps at SS over every clock pin (101.2 ps), 89.7 ps of skew by the sign-off command; SRAM clock pins latest | signoff-3 steps |
| throughput on the mixed workload | ≤ 320 cycles per 16x16 CU | 288 | signoff-3 (bench) |
| step latency | ≤ 10 cycles | 10 on every step of every run | signoff-3 steps |
| outline | near square, ≤ 1.25:1 | die 227.66 x 231.12 um (52,618 um²), 1.015, frozen | signoff-3 |
| utilization | 54% at the start | 53.7% at the floorplan, 59.0% routed (fill left out) | place-11, signoff-3 |
| SLVT share | ≤ 32% of cells | 1.3% (1,641 of 126,316) | signoff-3 steps |
| cells | 100,000 planned, ≤ 150,000 synthesized | 113,082 synthesized, 126,316 placed and routed | signoff-3 |
| routing | signals on M1 to M7, no marker | 887,092 um, nothing above M7, 0 router markers | route-6, signoff-3 |
| DRC, LVS | clean | 0 markers outside the stock rules, LVS clean with SRAMs as black boxes | signoff-3 |
| power on the workload | reported | 95.5 mW, of which SRAMs 54.3 mW (estimate) | signoff-3 |
| static IR drop | ≤ 3% | 1.62% (11.3 mV), 55 source points a rail on M9 | signoff-3 |
| scan chains | 8 on `clk` and 1 on `hclk`, ≤ 1,500 flops each, `clk` chains balanced | 1,461 to 1,464 on `clk`, 483 on `hclk` | signoff-3 steps |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | signoff-3 |
| coverage | 90% of lines and branches | 99.85%, 99.68% | signoff-3 |
| CI time | about 20 minutes | 571 s on a fresh clone, 11 of 11 steps | ci-1 |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool; only its SIGNOFF PASS counts as signed off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, ImageMagick (for the README's picture only), Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Every build writes under `build/`.

The test command of every landing is

    make ci

It runs the model's self-test, checks that the generated cases are reproducible, and then side by side, at 15 threads in all: the sign-off command's lock, design, bench, coverage and mutant checks, the step-latency and four-state simulations with their self-tests, and the flow through placement followed by the floorplan check and its self-test and the sign-off command's early check on the placed database. It ends with the wall time and a line giving the number of steps passed and failed.

The whole sign-off is

    make signoff

It builds every stage from synthesis to the GDS that is not yet built from the same inputs (each stage is redone when the content of its inputs changes), then runs the sign-off command on the routed design in both modes, with `--record`, beside the project's own checks of the final layout: the read-back of the hand-off views and its self-test, the floorplan check on the routed database, the clock-tree measurements, the engine loops, the SLVT share, the scan shift through every chain, the step latency and the four-state simulation, each with its self-test. It ends with a line giving the steps passed and failed; the command's step passes only on SIGNOFF PASS. From an empty `build/` it takes about three hours on 8 threads, most of it in detailed routing (about 40 GB of memory).

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make sim` | builds the bench with Verilator and runs every run |
| `make latency`, `make fourstate` | the step-latency check and the four-state Icarus simulation |
| `make synth floorplan pdn scan place` | the front-end stages, each saving its database |
| `make cts route eco finish` | clock tree, routing, the ECO stage, fill, GDS and the final netlist |
| `make views` | the hand-off views in `build/views`: GDS, LEF with per-layer obstructions that leave the keep-out free, Liberty for the functional and the shift mode at SS and at FF (each from a session with only its corner loaded), netlist, SPEF and a boundary SDC for each mode |
| `make read-views`, `make read-views-selftest` | the views read back as the parent level reads them, and the read-back's test on bad copies |
| `make final-check backend-checks backend-checks-selftest scan-shift-selftest` | the project's checks of the final layout and their self-tests |
| `make layout-picture` | the picture above, from the final database |

## Documents

- `doc/specification.rst`: algorithm, arithmetic, search, throughput workload and RTL freeze
- `doc/interface.rst`: ports, stream, command, result and register formats, resets and ordering rules
- `doc/microarchitecture.rst`: units, pass schedule and the step loop
- `doc/crossings.rst`: clock domains, crossings and resets
- `doc/floorplan.rst`: outline, macros, pins and power grid
- `doc/verification.rst`: the test plan and the project's checks
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: what the parent level must provide, the power connection included
- `runs/`: the table of runs and the records of those that decided something
