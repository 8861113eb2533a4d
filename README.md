# KARAWANKS-TMR

KARAWANKS-TMR is a decoder-side template-matching motion refinement engine with illumination compensation. For each luma coding unit of 8x8 to 16x16 samples it refines the signaled merge vector of each active reference list by a diamond and cross search within ±8 samples, costing each offset by the sum of absolute differences over an L-shaped template, mean-removed when the CU's illumination compensation flag is set. Its results equal those of the reference model in `model/` bit for bit. The block is a flat ASAP7 macro, `tmr`, with eight cost engines and nine `fakeram7_64x256` SRAMs, built for a 1.0625 GHz core clock. From release 1.2 it also carries groups of spare cells, so that it can be mended by a change to metal and vias alone.

![Routed layout](doc/layout.png)

The picture shows the routed block of release 1.1 (release-1.1, commit 9f7ae13): the wall of eight window SRAMs at the west, with their read and write wires in the channel between the two columns, the template SRAM at the north edge, the logic to the east, and the empty north-east keep-out.

**Status: release 1.1 signed off.** Release 1.1 is the release run release-1.1 (runs/release-1.1.rst), `make signoff` from an empty `build/` on a fresh clone of commit 9f7ae13, which ended with SIGNOFF PASS from the sign-off command, 27 checks passed and the rest not applicable, in both modes at SS, TT and FF with `scan_en` timed in the shift mode, and with every project check and self-test passing. Release 1.1 adds a clock gate in front of each SRAM, a balanced clock tree, a routing stage judged on a full global route with capacitance factors by layer, an ECO that keeps more setup and gives LVT cells back to RVT, power read in the flow, and `scan_en` timed in the shift mode. It met its power, clock, setup and IR targets; two targets of its plan are missed by it and listed below with their figures: hold at FF is +5.7 ps against the 6 ps kept for the chip's flat timing, and the routing stage's estimate lies more than 25 ps from the detailed route. Commit b7e541a gives the ECO a hold guard of 1.5 ps for that miss: `make signoff` of b7e541a, started from the ECO stage on release-1.1's routed database, ended with SIGNOFF PASS, 27 checks passed, every project check passing and hold at FF +8.2 ps (eco-6, runs/eco-6.rst). No release run of b7e541a from an empty `build/` has been made. The first release run of 1.1 (release-1.1a, commit 31b1536) failed two items of the command, which commits d4211fb and cc0539f mended.

Release 1.0 is the release run release-1.0 (runs/release-1.0.rst), `make signoff` from an empty `build/` on a fresh clone of commit 2ee3c4a, which ended with SIGNOFF PASS, 28 checks passed. It is rebuilt by checking out 2ee3c4a and running `make signoff`; release 1.1 by checking out 9f7ae13 and running `make signoff`. Later commits carry the ECO's hold guard, so from the ECO stage on they build a layout that differs from release-1.1's by the guard's extra buffers (eco-6).

**Release 1.2: not yet released or signed off.** Release 1.2 adds 103 groups of spare cells for changes made by metal and vias alone (2,266 RVT combinational cells and 103 tie-low cells, 261.3 um², 1.7% of release-1.1's cell area) and nothing else to the design (doc/floorplan.rst, Spare cells), and keeps its released layout in `release/` for such changes. Its layout was built first in the development run spares-1 (runs/spares-1.rst), from release-1.1's databases up to the scan stage, whose inputs are unchanged. There the structure, crossings and equivalence items of the sign-off command and its early check passed on the placed database with spares, every row site lay within 14.32 um of a group, release 1.2.1's cells were found within 20 um of the logic that it changes, and the routing stage met its correlation target against the route that the router followed for the first time (24.4 ps). The first release run, release-1.2a (runs/release-1.2a.rst), started from an empty `build/` on a fresh clone of 9a4e63e. It repeated spares-1 exactly up to the detailed route, which left one marker at a window SRAM's edge. It then stopped in the ECO stage, as spares-1 had, because that stage's detailed route on a routed database does not end clean (below). So release 1.2 has no final layout, no archive in `release/` beyond the committed LEF, and no SIGNOFF PASS.

**Release 1.2.1: ready, not run.** The change that makes the framing error counters saturate and `ID` read 0x544D5202 is kept as patches in `eco/patches` with its bench run and eleven mutants of its own (all caught), a list of 22 spare connections from four groups, a metal-only stage that refuses any start but release 1.2's recorded archive, its own sign-off configuration and the whole sequence (`make signoff-1.2.1`). On a placed stand-in with spares the equivalence item proved all 12,189 registers against the patched RTL synthesised afresh, the unchanged netlist failed on the 34 changed registers, and the steps that need no routed layout passed (9 of 9). Its runs need release 1.2's archive, and its detailed route of the changed nets on the routed archive can meet the same stops as the ECO stage's (Open items of release 1.2).

The RTL was frozen at a6fa834 and changed three times since, each with its reason (doc/specification.rst, RTL freeze). The SRAM has a typical-only model, so power, IR drop and every path that touches an SRAM are estimates; doc/integration.rst (What was not checked) lists what the sign-off command left out, from its own notes. Among them: the DRC deck runs on a fifth of the die's 552 windows, drawn by its seed (111 in release-1.1), and further seeds on the release-1.1 layout raised that to 355 of 552 windows (64.3%) (drc-seeds-1); LVS traces the metal and vias to the cells' pins with no device extracted (the kit has no LVS deck) and the SRAMs as black boxes; equivalence is compared with `scan_en` at 0 only and without the `scan_out` ports, and 86 of 40,212 compare points of release-1.1 rest on 20,000 random cycles rather than a proof; and the power activity comes from a simulation without cell delays, so glitch power is left out.

## Targets and results

The release 1.0 column comes from the release run release-1.0 (runs/release-1.0.rst, commit 2ee3c4a) unless a row names another run. The release 1.1 column comes from the release run release-1.1 (runs/release-1.1.rst, commit 9f7ae13) unless a row names another run.

| Target | Specification | Release 1.0 | Release 1.1 |
|---|---|---|---|
| core clock, 5% OCV, extracted parasitics | 941 ps, setup slack ≥ 0 in every mode and corner | +17.0 ps (func, SS), +150.9 (TT), +206.0 (FF); +301.8 ps (shift, SS). A second `make signoff` of commit 129ed5b, on another machine of the same kind, read +12.1 ps at SS: the detailed router varies between builds, so a rebuild's setup varies by about 5 ps | +30.7 ps (func, SS), +139.2 (TT), +184.7 (FF); +217.2 ps (shift, SS) (release-1.1, 9f7ae13). The first release run of 1.1 read +30.8 ps at SS (release-1.1a) |
| hold | ≥ 0 in every mode and corner, and 6 ps kept for the chip's flat timing | +10.9 ps at SS, +9.6 at TT, +7.4 at FF, the same in both modes, with `scan_en` held constant | +22.4 ps at SS, +16.3 at TT, +5.7 at FF, the same in both modes, with `scan_en` timed in the shift mode (release-1.1, 9f7ae13): the 6 ps kept is missed by 0.3 ps at FF, see the open items. With the ECO's hold guard (b7e541a) on the same routed database: +22.8 ps at SS, +17.0 at TT, +8.2 at FF (eco-6) |
| `scan_en` in shift mode | 40% input budget, hold at every corner | not timed; on its layout with `scan_en` timed, setup +2,386.1 ps and hold -6.2 ps at SS on 16 SE pins (scan-en-1) | timed to every SE pin and signed off: hold inside the shift mode's worst of +22.4 ps at SS, +16.3 at TT and +5.7 at FF; setup inside the shift mode's worst of +217.2 ps at SS (release-1.1, 9f7ae13) |
| engine loops (accumulate, compare, terminate) at SS | positive slack, no exception | +125.5, +53.5 and +299.8 ps, no exception in either mode (release-1.0 steps) | +148.6, +68.4 and +197.8 ps, no exception in either mode (release-1.1 steps, 9f7ae13) |
| clock-pin slew at TT (ASAP7) | ≤ 60 ps | 50.0 ps (55.9 at SS, 48.6 at FF) | 31.0 ps (37.3 at SS, 28.8 at FF) (release-1.1, 9f7ae13) |
| data slew and load | Liberty's limits | no pin over its limit at any corner in either mode | no pin over its limit at any corner in either mode (release-1.1, 9f7ae13) |
| `clk` skew over every clock pin at SS, extracted | ≤ 60 ps (release 1.1) | 100.8 ps (320.2 to 421.0), 94.8 ps by the sign-off command | 50.4 ps (422.3 to 472.7) by `scripts/check_clocks.tcl`, 49.1 ps by the sign-off command (release-1.1, 9f7ae13); 39.6 ps on placement parasitics at the clock stage, 61.2 ps extracted before the ECO's swaps of tree cells |
| setup at SS, func, detailed route before the ECO, against the routing stage's full global route | within 25 ps (release 1.1) | -64.8 against +11.4 ps on the incremental route (route-6) | +26.7 ps extracted, against -5.4 ps on the route that the router followed (32.1 ps apart) and -66.1 ps on the last full global route (92.8 ps apart): missed, on the pessimistic side (release-1.1, 9f7ae13); release-1.1a: 30.1 and 90.8 ps apart; route-7: 18.0 and 121.9 ps |
| throughput on the mixed workload | ≤ 320 cycles per 16x16 CU | 288 (bench) | 288 (bench, release-1.1, 9f7ae13) |
| step latency | ≤ 10 cycles | 10 on every step of every run (release-1.0 steps) | 10 on every step of every run (release-1.1 steps, 9f7ae13) |
| outline | near square, ≤ 1.25:1 | die 227.66 x 231.12 um (52,618 um²), 1.015, frozen | unchanged |
| utilization | 54% at the start | 53.7% at the floorplan (place-11), 59.0% routed (fill left out) | 52.7% at the floorplan, 58.3% routed (fill left out) (release-1.1, 9f7ae13) |
| SLVT share | ≤ 32% of cells | 1.3% (1,636 of 126,327) (release-1.0 steps) | 1.2% (1,517 of 122,025) (release-1.1 steps, 9f7ae13) |
| cells | 100,000 planned, ≤ 150,000 synthesized | 113,082 synthesized, 126,327 placed and routed | 107,866 synthesized, 122,025 placed and routed (release-1.1, 9f7ae13) |
| routing | signals on M1 to M7, no marker | 887,206 um, nothing above M7, 0 router markers | 877,626 um, nothing above M7, 0 router markers (release-1.1, 9f7ae13) |
| DRC, LVS | clean | 0 markers outside the stock rules in the 111 of 552 windows that the deck ran on; LVS clean by tracing metal and vias to the cells' pins (no device extracted), SRAMs as black boxes | 0 markers outside the stock rules in the 111 of 552 windows that the command's deck ran on (release-1.1, 9f7ae13), and in 355 of 552 (64.3%) windows in all with further seeds (drc-seeds-1); LVS clean by tracing, as in release 1.0 |
| power on the workload | ≤ 85.9 mW in all, ≤ 41.2 mW without the SRAMs, ≤ 13.4 mW in the clock network (release 1.1) | 95.5 mW, SRAMs 54.3 mW, clock network 13.4 mW, 41.2 mW without the SRAMs (estimate) | 78.08 mW, SRAMs 37.11 mW, clock network 13.34 mW, 40.97 mW without the SRAMs (release-1.1, 9f7ae13), estimate; the SRAM saving rests on the kit's SRAM power model |
| static IR drop | ≤ 3%, ≤ 1.62% in release 1.1 or a new share in the notes | 1.62% (11.3 mV), 55 source points a rail on M9 | 1.38% (9.66 mV), 55 source points a rail on M9 (release-1.1, 9f7ae13) |
| scan chains | 8 on `clk` and 1 on `hclk`, ≤ 1,500 flops each, `clk` chains balanced | 1,461 to 1,464 on `clk`, 483 on `hclk`, every chain shifted with no wrong bit (release-1.0 steps) | 1,461 to 1,464 on `clk`, 483 on `hclk`, every chain shifted with no wrong bit (release-1.1 steps) (release-1.1, 9f7ae13) |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | 90%, 85% (release-1.1, 9f7ae13) |
| coverage | 90% of lines and branches | 99.85%, 99.68% | 99.85%, 99.69% (release-1.1, 9f7ae13) |
| CI time | about 20 minutes | 571 s on a fresh clone, 11 of 11 steps (ci-1) | 662 s on a fresh clone of 25959a5 with an empty HOME, 13 of 13 steps, the lock item passing (674 s at 3cbdb01, 709 s at ec1ba32) |

## Open items of release 1.2

- No release run has given a final layout, so release 1.2 is not signed off, and its archive is not in `release/`. Release 1.2.1's runs wait for that archive.
- The ECO stage's detailed route on a routed database does not end clean in two layouts with spares:
  - spares-1: four tries. The first, second and fourth stopped on pins without access points (DRT-1231); the fourth was stopped by hand in its fourth attempt, to free memory for the release run. The third routed the whole `scan_en` tree again and ended at 497 markers.
  - release-1.2a: five attempts. Four stopped on DRT-1231. The fifth ended at 526 markers, most of them on the supply rails and clock nets beside the rerouted `scan_en` leaves and a write-data net across the channel.
  - The cause of the stops is traced (release-1.2a, What stops the router). The routing stage's router leaves a wire cut at one of its workers' boundaries. Where that cut end lies on a pin of the wire's own net, and the pin's access points lie across the line, a later detailed route of the database stops there.
  - `scripts/eco_split_pins.py` lists such pins: 58 in release-1.2a's routed database and 60 in spares-1's, all ten named stops among them. It is a diagnostic, and the ECO does not use it yet.
  - The ECO's rule so far is to route a named pin's whole net again. That leaves markers on rails and clock nets that no change touched. The fix that the trace points to is to join the two pieces of each listed wire at its cut end, which changes no shape, before the ECO's route. A first form, `scripts/eco_join_cuts.py`, is not part of the flow. On release-1.2a's routed database it joined 12 cut ends with the shapes unchanged. It cannot read the wires that hold the router's patch rectangles (83,347 of 122,406), since the Python interface does not give a rectangle's corners, and the six nets that stopped the ECO are among them. No ECO route has been run with it.
- The routing stage's detailed route in release-1.2a ended with one M2 spacing marker, between `net1434` (write data to two window SRAMs across the channel) and the inner SRAM's edge. Commit 8b4fbbb lets the ECO route the nets of leftover markers again, where it stopped before. That was part of release-1.2a's failed fifth attempt, so whether it mends such a marker alone is not known.
- Release-1.2a's routed database is kept in its build folder outside the repository, if the machine is kept. A release run resumed from its ECO stage would be recorded as such.
- The spares take 1.7% of the cell area where the plan gave about 1%, since the 15 um reach needs 103 groups and a group of the planned mix covers 2.54 um².
- The routing stage's correlation target: spares-1 met it against the route that the router followed (24.4 ps); release-1.2a missed it by 2.9 ps (27.9 ps), and both miss it against the last full global route (68.4 and 71.9 ps). Release-1.1's miss below stands until a release run gives its figures.

## Open items of release 1.1

- Hold at FF is +5.7 ps in both modes in the release run (release-1.1), against the 6 ps that the release plan keeps for the chip's flat timing; the specification's bar of 0 is met. The worst endpoint was the template SRAM's address pin `addr_in[2]`, whose timing view is typical only. Cause (eco-6): the ECO read that endpoint at 6.72 ps, above its 6 ps target, and left it alone; after the ECO's changed nets were routed again, the final extraction read the SRAM's clock pin 0.83 ps later and the launching register 0.18 ps earlier, with the data path unchanged, which left 5.68 ps. Commit b7e541a makes the ECO mend hold to 6 ps plus a guard of 1.5 ps on its own reading. Three attempts at the target: release-1.1a, +6.0 ps (met, without the guard); release-1.1, +5.7 ps (missed, without the guard); eco-6, `make signoff` of b7e541a from the ECO stage on release-1.1's routed database, +8.2 ps (met, SIGNOFF PASS), its worst endpoint a window SRAM's `wd_in[71]`. What is still open: b7e541a has not had a release run from an empty `build/`, so the release figure stays +5.7 ps until one is made.
- The correlation target of the routing stage is missed on the pessimistic side: the detailed route read +26.7 ps at SS before the ECO, 32.1 ps above the route that the router followed and 92.8 ps above the last full global route (release-1.1; release-1.1a: 30.1 and 90.8 ps; route-7: 18.0 and 121.9 ps). Three attempts: the route-6 factors (resistance 1.15, capacitance 1.05 on every layer), the per-layer capacitance table fitted on release-1.0's extraction and judged on route-7's full global route (correlation-3), and release 1.1's stage, which judges the repaired design on a full global route and then lets the router follow its own last route. The full global route takes detours that the router does not, so it is not the better judge (correlation-2).
- DRC: the command's deck ran on 111 of the die's 552 windows in release-1.1. Further runs of the drc item with other seeds on the same layout raised the windows checked to 355 of 552 (64.3%) (drc-seeds-1), each with 0 markers outside the stock rules. The draws favour windows full of shapes: in 35 draws read on the routed layout, the logic's windows came up again and again, while windows inside the SRAMs' outlines and at the die's edges came up seldom or never, and the 35 draws together held 408 windows. So further seeds cannot reach every window in reasonable time; the windows over the SRAMs, which hold only the grid and the wires above the black boxes, are the largest share of what is left.
- The routing stage added 2,928 hold buffers in release-1.1, one `BUFx2_ASAP7_75t_R` in front of about each endpoint under its 15 ps margin. Counted by chain on the databases (hold-chains-1, `scripts/hold_chains.tcl`), they began 2,037 new chains, about nine in ten ending on a scan input, the one pin of a flop stitched to the previous flop's Q, where no buffer can serve two endpoints. Release-1.0, built again to its routing stage for the count, added 2,711 in the same way, not the 965 that its log reported; the log left out 1,746 buffers that stayed in its database, and why the tool's count left them out was not traced. These buffers count against the power outside the SRAMs, which met its target.
- The clock-tree stage balances on the placement estimate, which the routed wires do not follow branch by branch (eco-clock-1); the ECO's threshold swaps of tree cells close the gap on extracted wires (61.2 to 48.4 ps on the ECO's reading in release-1.1, 50.4 ps by `scripts/check_clocks.tcl` after the finishing stage).

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool; only its SIGNOFF PASS counts as signed off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, ImageMagick (for the README's picture only), Python 3, GNU make, xz and GNU patch, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Every build writes under `build/`.

The test command of every landing is

    make ci

It runs the model's self-test, checks that the generated cases are reproducible, and then side by side, at 15 threads in all: the sign-off command's lock, design, bench, coverage and mutant checks; the step-latency, four-state and SRAM clock simulations with their self-tests, then the sign-off command's design and bench items on the project with release 1.2.1's patches; and the flow through placement followed by the floorplan check with the spare groups, the spare and reach checks and their self-tests, the floorplan check's self-test and the sign-off command's early check on the placed database. It ends with the wall time and a line giving the number of steps passed and failed. From a fresh clone of 8b4fbbb with an empty HOME it passed 19 of 19 steps in 489 s (99045e2: 477 s).

The whole sign-off is

    make signoff

It builds every stage from synthesis to the GDS that is not yet built from the same inputs (each stage is redone when the content of its inputs changes) and the hand-off views, then runs the sign-off command on the routed design in both modes, with `--record`, beside the project's own checks of the final layout, which run in two lanes of at most 4 threads each: the read-back of the hand-off views and its self-test, the floorplan check on the routed database, the clock-tree measurements, the engine loops, the SLVT share, the scan shift through every chain, the step latency, the four-state simulation, the SRAM clock check, the flow's power report, the spares at every stage and the reach of release 1.2.1 on the final layout, each with its self-test, and the release archive (below). It ends with a line giving the steps passed and failed; the command's step passes only on SIGNOFF PASS. If the layout fails to build, nothing else runs. From an empty `build/` it took 5 h 22 min in release-1.1 on 8 threads (4 h 10 min in release-1.0): 4 h 6 min for the layout, most of it in the two detailed routes (about 43 GB of memory), and 77 minutes for the sign-off command beside the project's checks.

The detailed router does not repeat exactly between builds, so a rebuild is never the released layout. A release run therefore packs its final database into `release/` (`make archive`, xz, 30.4 MB for release-1.1's layout) with a manifest of SHA-256 sums and sizes of the archive, the GDS and every view, and reads it back equal to the release database in a fresh session (`make archive-check`). The archive and the manifest are committed from the release run. Once they are, `make signoff` checks the archive's sums in place of packing, and runs release 1.2.1 from the archive after release 1.2 (`make signoff-1.2.1`, which alone needs no rebuild of release 1.2). The LEF depends only on the outline, the pins and the grid, so `release/tmr.lef` is committed and the command's rebuilt item holds every build to it.

Releases are rebuilt by checking out their commit and running `make signoff`: release 1.0 at 2ee3c4a, release 1.1 at 9f7ae13. A rebuild gives a layout that differs from the released one within the router's spread (about 5 ps of setup).

Release 1.2.1 is kept as patches in `eco/patches` (RTL, documents, bench), which `make eco-copy` applies to a copy of the project in `build/eco/project`, so that the committed RTL, bench and cases stay release 1.2's. Its gate-level change is a list of spare connections (`eco/metal/connections.tsv`), which `make eco-metal` applies to release 1.2's archived database, refusing any other start, with only the changed nets routed again. `signoff/tmr-eco.toml` is its own configuration, with the same limits, a `[frozen]` table that starts at the archive, and the patched RTL synthesised afresh (`make eco-synth`) for the equivalence item.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make sim` | builds the bench with Verilator and runs every run |
| `make latency`, `make fourstate` | the step-latency check and the four-state Icarus simulation |
| `make sram-clock`, `make sram-duty` | the four-state check of every SRAM's enable and gated clock from reset, and each SRAM's `ce` duty on the workload with the SRAM power that it implies |
| `make power` | power of the final layout on the workload by group, the spares among them, from a gate-level simulation of the final netlist |
| `make synth floorplan pdn scan spares place` | the front-end stages, each saving its database |
| `make cts route eco finish` | clock tree, routing, the ECO stage (threshold swaps, then buffers for hold, slew and load with the changed nets routed again), fill, GDS and the final netlist |
| `make views` | the hand-off views in `build/views`: GDS, LEF with per-layer obstructions that leave the keep-out free, Liberty for the functional and the shift mode at SS and at FF (each from a session with only its corner loaded), netlist, SPEF and a boundary SDC for each mode |
| `make read-views`, `make read-views-selftest` | the views read back as the parent level reads them, and the read-back's test on bad copies |
| `make final-check backend-checks backend-checks-selftest scan-shift-selftest` | the project's checks of the final layout and their self-tests |
| `make check-spares check-spare-reach` | the spares of every stage against the spare stage, and release 1.2.1's needs from the groups within 20 um, each with a self-test |
| `make archive archive-check archive-open` | the release archive and manifest, its read-back, and the database unpacked for a metal-only change |
| `make eco-copy eco-function eco-quality eco-mutants eco-synth` | the project with release 1.2.1's patches, the command's design and bench items on it, its coverage and mutants, the bench against mutants of the change alone, and the patched RTL's synthesis |
| `make eco-metal signoff-1.2.1` | the metal-only change on the archive, and release 1.2.1's whole sign-off |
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
