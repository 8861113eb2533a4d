# KARAWANKS-TMR

KARAWANKS-TMR is a decoder-side template-matching motion refinement engine with illumination compensation. For each luma coding unit of 8x8 to 16x16 samples it refines the signaled merge vector of each active reference list by a diamond and cross search within ±8 samples, costing each offset by the sum of absolute differences over an L-shaped template, mean-removed when the CU's illumination compensation flag is set. Its results equal those of the reference model in `model/` bit for bit. The block is a flat ASAP7 macro, `tmr`, with eight cost engines and nine `fakeram7_64x256` SRAMs, built for a 1.0625 GHz core clock.

![Routed layout](doc/layout.png)

The picture shows the routed block of the final database (route-2 with eco-1): the wall of eight window SRAMs at the west, with their read and write wires in the channel between the two columns, the template SRAM at the north edge, the logic to the east, and the empty north-east keep-out.

**Status: not signed off.** The RTL is frozen (doc/specification.rst, RTL freeze). The full-size design is placed, clock-tree built, routed with no router marker, mended by an ECO of threshold swaps, filled and streamed to GDS, and `make signoff` has run the whole sign-off command on it in both modes at every corner (signoff-2: SIGNOFF OPEN, 26 checks passed). Timing, DRC, LVS, IR drop, power, crossings, equivalence and the gate-level runs pass; two checks stay open, the clock-pin slew of two registers at the typical corner (64.7 ps against 60) and the data slew of seven pins, four of them on one tie net, and the scan chains are longer than planned. Each is listed in `signoff/pending` with its figure and cause. The hand-off views build. The last change to placement and routing (commit dd09eca: a tie cell for every constant load, and repair margins for extraction at the routing stage) addresses the two slew items for the next layout run; the layout figures below were made before it, at e10e38e.

## Targets and results

Figures from the whole sign-off run signoff-2 (runs/signoff-2.rst, `make signoff` at commit e10e38e) on the final database of route-2 with the ECO of that commit, unless the row names another run. Its verdict: SIGNOFF OPEN, 26 checks passed, clocks and electrical open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, 5% OCV, extracted parasitics | 941 ps, setup slack ≥ 0 in every mode and corner | +9.96 ps (func, SS); +322.9 ps (shift, SS) | signoff-2 |
| hold | ≥ 0 in every mode and corner | +2.6 ps (FF), +4.3 ps (SS) | signoff-2 |
| engine loops (accumulate, compare, terminate) at SS | positive slack, no exception | +64.1, +18.2 and +684.2 ps | signoff-2 steps |
| clock-pin slew at TT (ASAP7) | ≤ 60 ps | 64.7 ps on 2 of 12,179 pins (open; 67.1 ps before the ECO's swap) | signoff-2 |
| data slew | Liberty's 320 ps | 7 pins over at SS (325 before the ECO's swaps), worst 11.58 ns on a tie net (open) | signoff-2 |
| clock tree, clk | built to the plan | skew 100.2 ps SS, 61.2 ps FF; insertion 343 to 443 ps SS | signoff-2 steps |
| throughput on the mixed workload | ≤ 320 cycles per 16x16 CU | 288 | signoff-2 (bench) |
| step latency | ≤ 10 cycles | 10 on every step of every run | signoff-2 steps |
| outline | near square, ≤ 1.25:1 | die 227.66 x 231.12 um (52,618 um²), 1.015, frozen | signoff-2 |
| utilization | 54% at the start | 54.0% at the floorplan, 58.8% routed (fill left out) | place-9, signoff-2 |
| SLVT share | ≤ 32% of cells | 1.3% (1,636 of 125,170) | signoff-2 steps |
| cells | 100,000 planned, ≤ 150,000 synthesized | 115,139 synthesized, 125,170 placed and routed | signoff-2 |
| routing | signals on M1 to M7, no marker | 886,900 um, nothing above M7, 0 router markers | route-2, signoff-2 |
| DRC, LVS | clean | 0 markers outside the stock rules (a sample of the die's 10 um windows), LVS clean with SRAMs as black boxes | signoff-2 |
| power on the workload | reported | 95.2 mW (SRAMs 54.3 mW, estimate) | signoff-2 |
| static IR drop | ≤ 3% | 1.62% (11.3 mV), 55 source points a rail on M9 | signoff-2 |
| scan chains | 8 on `clk` and 1 on `hclk`, ≤ 1,250 flops each | 1,461 to 1,464 on `clk`, 483 on `hclk` (open) | signoff-2 steps |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | signoff-2 |
| coverage | 90% of lines and branches | 99.85%, 99.68% | signoff-2 |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool; only its SIGNOFF PASS counts as signed off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, ImageMagick (for the README's picture only), Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Every build writes under `build/`.

The test command of every landing is

    make ci

It runs the model's self-test, checks that the generated cases are reproducible, runs the sign-off command's lock, design, bench, coverage and mutant checks, the step-latency and four-state simulations with their self-tests, the flow through placement with the floorplan check and its self-test, and the sign-off command's early check on the placed database. It ends with a line giving the number of steps passed and failed.

The whole sign-off is

    make signoff

It builds every stage from synthesis to the GDS that is not yet built from the same inputs (each stage is redone when the content of its inputs changes), then runs the sign-off command on the routed design in both modes, with `--record`, beside the project's own checks of the final layout: the floorplan check on the routed database, the clock-tree measurements, the engine loops, the SLVT share, the scan shift through every chain, the step latency and the four-state simulation, each with its self-test. It ends with a line giving the steps passed and failed; the command's step passes only on SIGNOFF PASS. From an empty `build/` it takes about three hours on 8 threads, most of it in detailed routing (about 40 GB of memory).

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make sim` | builds the bench with Verilator and runs every run |
| `make latency`, `make fourstate` | the step-latency check and the four-state Icarus simulation |
| `make synth floorplan pdn scan place` | the front-end stages, each saving its database |
| `make cts route eco finish` | clock tree, routing, the ECO stage, fill, GDS and the final netlist |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at SS and at FF (each from a session with only its corner loaded, and constraints without a driving cell), netlist, SPEF and the SDC of each mode |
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
