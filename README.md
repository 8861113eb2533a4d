# KARAWANKS-TMR

KARAWANKS-TMR is a decoder-side template-matching motion refinement engine with illumination compensation. For each luma coding unit of 8x8 to 16x16 samples it refines the signaled merge vector of each active reference list by a diamond and cross search within ±8 samples, costing each offset by the sum of absolute differences over an L-shaped template, mean-removed when the CU's illumination compensation flag is set. Its results equal those of the reference model in `model/` bit for bit. The block is a flat ASAP7 macro, `tmr`, with eight cost engines and nine `fakeram7_64x256` SRAMs, built for a 1.0625 GHz core clock.

![Routed layout](doc/layout.png)

The picture shows the routed block of the release run (release-1.0, commit 2ee3c4a): the wall of eight window SRAMs at the west, with their read and write wires in the channel between the two columns, the template SRAM at the north edge, the logic to the east, and the empty north-east keep-out.

**Status: signed off.** The release run (release-1.0) built the block from an empty `build/` on a fresh clone of commit 2ee3c4a and ended with SIGNOFF PASS from the sign-off command, 28 checks passed and the rest not applicable, with every project check and self-test passing and `signoff/pending` empty. The RTL was frozen at a6fa834 and changed once since, with its reason (doc/specification.rst, RTL freeze). The SRAM has a typical-only model, so power, IR drop and every path that touches an SRAM are estimates; doc/integration.rst (What was not checked) lists what the run left out, from the sign-off command's own notes. Among them, the DRC deck ran on 111 of the die's 552 windows, LVS traced the metal and vias to the cells' pins with no device extracted (the kit has no LVS deck) and the SRAMs as black boxes, equivalence was compared with `scan_en` at 0 only and 85 of 40,203 compare points rest on 20,000 random cycles rather than a proof, and the power activity comes from a simulation without cell delays, so glitch power is left out. The clock skew over all `clk` pins is 100.8 ps at SS, above the 60 ps first aimed at, for the reasons given in doc/floorplan.rst.

## Targets and results

Figures from the release run release-1.0 (runs/release-1.0.rst): `make signoff` at commit 2ee3c4a on a fresh clone with an empty `build/`, which built every stage from synthesis to GDS and the hand-off views and ran the sign-off command and the project's checks. Later commits change documents and run records only. A row that names another run takes its figure from there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, 5% OCV, extracted parasitics | 941 ps, setup slack ≥ 0 in every mode and corner | +17.0 ps (func, SS), +150.9 (TT), +206.0 (FF); +301.8 ps (shift, SS) | release-1.0 |
| hold | ≥ 0 in every mode and corner, and 6 ps kept for the chip's flat timing | +10.9 ps at SS, +9.6 at TT, +7.4 at FF, the same in both modes | release-1.0 |
| engine loops (accumulate, compare, terminate) at SS | positive slack, no exception | +125.5, +53.5 and +299.8 ps, no exception in either mode | release-1.0 steps |
| clock-pin slew at TT (ASAP7) | ≤ 60 ps | 50.0 ps (55.9 at SS, 48.6 at FF), built to 60 at SS | release-1.0 |
| data slew and load | Liberty's limits | no pin over its limit at any corner in either mode | release-1.0 |
| clock tree, clk | built to the plan | insertion 320.2 to 421.0 ps at SS over every clock pin (100.8 ps), 94.8 ps of skew by the sign-off command; SRAM clock pins latest | release-1.0 |
| throughput on the mixed workload | ≤ 320 cycles per 16x16 CU | 288 | release-1.0 (bench) |
| step latency | ≤ 10 cycles | 10 on every step of every run | release-1.0 steps |
| outline | near square, ≤ 1.25:1 | die 227.66 x 231.12 um (52,618 um²), 1.015, frozen | release-1.0 |
| utilization | 54% at the start | 53.7% at the floorplan, 59.0% routed (fill left out) | place-11, release-1.0 |
| SLVT share | ≤ 32% of cells | 1.3% (1,636 of 126,327) | release-1.0 steps |
| cells | 100,000 planned, ≤ 150,000 synthesized | 113,082 synthesized, 126,327 placed and routed | release-1.0 |
| routing | signals on M1 to M7, no marker | 887,206 um, nothing above M7, 0 router markers | release-1.0 |
| DRC, LVS | clean | 0 markers outside the stock rules in the 111 of 552 windows that the deck ran on; LVS clean by tracing metal and vias to the cells' pins (no device extracted), SRAMs as black boxes | release-1.0 |
| power on the workload | reported | 95.5 mW, of which SRAMs 54.3 mW (estimate) | release-1.0 |
| static IR drop | ≤ 3% | 1.62% (11.3 mV), 55 source points a rail on M9 | release-1.0 |
| scan chains | 8 on `clk` and 1 on `hclk`, ≤ 1,500 flops each, `clk` chains balanced | 1,461 to 1,464 on `clk`, 483 on `hclk`, every chain shifted with no wrong bit | release-1.0 steps |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | release-1.0 |
| coverage | 90% of lines and branches | 99.85%, 99.68% | release-1.0 |
| CI time | about 20 minutes | 571 s on a fresh clone, 11 of 11 steps | ci-1 |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool; only its SIGNOFF PASS counts as signed off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, ImageMagick (for the README's picture only), Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Every build writes under `build/`.

The test command of every landing is

    make ci

It runs the model's self-test, checks that the generated cases are reproducible, and then side by side, at 15 threads in all: the sign-off command's lock, design, bench, coverage and mutant checks, the step-latency and four-state simulations with their self-tests, and the flow through placement followed by the floorplan check and its self-test and the sign-off command's early check on the placed database. It ends with the wall time and a line giving the number of steps passed and failed.

The whole sign-off is

    make signoff

It builds every stage from synthesis to the GDS that is not yet built from the same inputs (each stage is redone when the content of its inputs changes), then runs the sign-off command on the routed design in both modes, with `--record`, beside the project's own checks of the final layout: the read-back of the hand-off views and its self-test, the floorplan check on the routed database, the clock-tree measurements, the engine loops, the SLVT share, the scan shift through every chain, the step latency and the four-state simulation, each with its self-test. It ends with a line giving the steps passed and failed; the command's step passes only on SIGNOFF PASS. From an empty `build/` it took 4 h 10 min in release-1.0 on 8 threads: 3 h for the layout, most of it in the two detailed routes (about 43 GB of memory), and about an hour for the sign-off command beside the project's checks.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make sim` | builds the bench with Verilator and runs every run |
| `make latency`, `make fourstate` | the step-latency check and the four-state Icarus simulation |
| `make synth floorplan pdn scan place` | the front-end stages, each saving its database |
| `make cts route eco finish` | clock tree, routing, the ECO stage (threshold swaps, then buffers for hold, slew and load with the changed nets routed again), fill, GDS and the final netlist |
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
