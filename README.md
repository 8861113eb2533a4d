# KARAWANKS-TMR

KARAWANKS-TMR is a decoder-side template-matching motion refinement engine with illumination compensation. For each luma coding unit of 8x8 to 16x16 samples it refines the signaled merge vector of each active reference list by a diamond and cross search within ±8 samples, costing each offset by the sum of absolute differences over an L-shaped template, mean-removed when the CU's illumination compensation flag is set. Its results equal those of the reference model in `model/` bit for bit. The block is a flat ASAP7 macro, `tmr`, with eight cost engines and nine `fakeram7_64x256` SRAMs, built for a 1.0625 GHz core clock. From release 1.2 it also carries groups of spare cells, so that it can be mended by a change to metal and vias alone.

![Routed layout](doc/layout.png)

The picture shows the routed block of release 1.2 (release-1.2, ECO and later stages at commit b3d8c57): the wall of eight window SRAMs at the west, with their read and write wires in the channel between the two columns, the template SRAM at the north edge, the logic to the east, and the empty north-east keep-out. `doc/spares.png` shows where the 103 spare groups stand, from the same layout (`make spares-picture`).

**Status: release 1.2 signed off; release 1.1 before it.** Release 1.1 is the release run release-1.1 (runs/release-1.1.rst), `make signoff` from an empty `build/` on a fresh clone of commit 9f7ae13, which ended with SIGNOFF PASS from the sign-off command, 27 checks passed and the rest not applicable, in both modes at SS, TT and FF with `scan_en` timed in the shift mode, and with every project check and self-test passing. Release 1.1 adds a clock gate in front of each SRAM, a balanced clock tree, a routing stage judged on a full global route with capacitance factors by layer, an ECO that keeps more setup and gives LVT cells back to RVT, power read in the flow, and `scan_en` timed in the shift mode. It met its power, clock, setup and IR targets; two targets of its plan are missed by it and listed below with their figures: hold at FF is +5.7 ps against the 6 ps kept for the chip's flat timing, and the routing stage's estimate lies more than 25 ps from the detailed route. Commit b7e541a gives the ECO a hold guard of 1.5 ps for that miss: `make signoff` of b7e541a, started from the ECO stage on release-1.1's routed database, ended with SIGNOFF PASS, 27 checks passed, every project check passing and hold at FF +8.2 ps (eco-6, runs/eco-6.rst). No release run of b7e541a from an empty `build/` has been made. The first release run of 1.1 (release-1.1a, commit 31b1536) failed two items of the command, which commits d4211fb and cc0539f mended.

Release 1.0 is the release run release-1.0 (runs/release-1.0.rst), `make signoff` from an empty `build/` on a fresh clone of commit 2ee3c4a, which ended with SIGNOFF PASS, 28 checks passed. It is rebuilt by checking out 2ee3c4a and running `make signoff`; release 1.1 by checking out 9f7ae13 and running `make signoff`. Later commits carry the ECO's hold guard, so from the ECO stage on they build a layout that differs from release-1.1's by the guard's extra buffers (eco-6).

**Release 1.2: signed off.** Release 1.2's sign-off of record is the run release-1.2b (runs/release-1.2b.rst): `make signoff` from an empty `build/` on a fresh clone of commit dcb1658, whose default then took the final layout unchanged from release 1.2's archive (what `make signoff-archive` does from commit 1c79f4d on), and ended with SIGNOFF PASS from the sign-off command, 28 checks passed and the rest not applicable, in both modes at SS, TT and FF with `scan_en` timed in the shift mode, and with every project check and self-test passing (26 of 26 steps). Its constraints give the SRAM's setup and hold times, as well as its delays, the 10% that its typical-only view calls for. Hold is at least +6.1 ps in every mode and corner, so the 6 ps kept for the chip's flat timing is met by 0.1 ps. The worst endpoint, in both modes at FF, is the template SRAM's `addr_in[4]`, whose hold time is 55 ps with the 10%. Setup is +24.9 ps at SS. The layout is that of the release run release-1.2 (runs/release-1.2.rst): release-1.2a's build resumed, `make signoff` started from an empty `build/` on a fresh clone of 9a4e63e, stopped in its ECO stage, and started again in the same build folder at later commits that change only the ECO stage and the steps after it, so its ECO and finishing are those of b3d8c57; a build of the layout by one commit from an empty folder has not been made. Its final database is kept in `release/tmr-1.2.odb.xz` (30.8 MB) with the SHA-256 sums and sizes of the archive, the GDS and every view in `release/tmr-1.2.sha256`. release-1.2b's views from that database equal the manifest's byte for byte but for the GDS and the SPEFs, which differ only in the dates that their writers put in them (the record says how this was read). Release 1.2 adds 103 groups of spare cells for changes made by metal and vias alone (2,266 RVT combinational cells and 103 tie-low cells, 261.3 um², 1.7% of release-1.1's cell area, 0.3 uW of leakage at TT) and nothing else to the design (doc/floorplan.rst, Spare cells). Against release-1.1: 124,053 cells (+2,028), 15,553.4 um² of cell area (+226.6, +1.5%), 876,784 um of wire (-842), 78.11 mW on the workload (+0.03) and 40.99 mW without the SRAMs (+0.02).

**Release 1.2.1: ready, not run.** The change that makes the framing error counters saturate and `ID` read 0x544D5202 is kept as patches in `eco/patches` with its bench run and eleven mutants of its own (all caught), a list of 22 spare connections from four groups, a metal-only stage that refuses any start but release 1.2's recorded archive, its own sign-off configuration and the whole sequence (`make signoff-1.2.1`, which runs at this commit and is not a step of `make signoff`). On a placed stand-in with spares the equivalence item proved all 12,189 registers against the patched RTL synthesised afresh, the unchanged netlist failed on the 34 changed registers, and the steps that need no routed layout passed (9 of 9). Release 1.2's archive is now in `release/`, but no run of `make signoff-1.2.1` has been made. Its metal-only stage joins the archive's cut wires first, as the ECO stage does.

The RTL was frozen at a6fa834 and changed three times since, each with its reason (doc/specification.rst, RTL freeze). The SRAM has a typical-only model, so power, IR drop and every path that touches an SRAM are estimates; doc/integration.rst (What was not checked) lists what the sign-off command left out, from its own notes. Among them: the DRC deck runs on a fifth of the die's 552 windows, drawn by its seed (111 in release-1.2b), and further seeds on the release-1.1 layout raised that to 355 of 552 windows (64.3%) (drc-seeds-1); LVS traces the metal and vias to the cells' pins with no device extracted (the kit has no LVS deck) and the SRAMs as black boxes; equivalence is compared with `scan_en` at 0 only and without the `scan_out` ports, and 84 of 40,212 compare points of release-1.2b rest on 20,000 random cycles rather than a proof; and the power activity comes from a simulation without cell delays, so glitch power is left out.

## Targets and results

The release 1.0 column comes from the release run release-1.0 (runs/release-1.0.rst, commit 2ee3c4a) unless a row names another run. The release 1.1 column comes from the release run release-1.1 (runs/release-1.1.rst, commit 9f7ae13) unless a row names another run. The release 1.2 column comes from release-1.2b (runs/release-1.2b.rst, commit dcb1658), the sign-off of release 1.2's archived layout with the SRAM's setup and hold times derated, unless a row names another run. The layout is that of the release run release-1.2 (runs/release-1.2.rst), whose ECO and later stages ran at commit b3d8c57 on release-1.2a's layout from 9a4e63e; on it release-1.2b read every figure that does not rest on the SRAM's checks as release-1.2 did.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|---|
| core clock, 5% OCV, extracted parasitics | 941 ps, setup slack ≥ 0 in every mode and corner | +17.0 ps (func, SS), +150.9 (TT), +206.0 (FF); +301.8 ps (shift, SS). A second `make signoff` of commit 129ed5b, on another machine of the same kind, read +12.1 ps at SS: the detailed router varies between builds, so a rebuild's setup varies by about 5 ps | +30.7 ps (func, SS), +139.2 (TT), +184.7 (FF); +217.2 ps (shift, SS) (release-1.1, 9f7ae13). The first release run of 1.1 read +30.8 ps at SS (release-1.1a) | +24.9 ps (func, SS), +170.4 (TT), +213.9 (FF); +280.0 ps (shift, SS) (release-1.2b) |
| hold | ≥ 0 in every mode and corner, and 6 ps kept for the chip's flat timing | +10.9 ps at SS, +9.6 at TT, +7.4 at FF, the same in both modes, with `scan_en` held constant | +22.4 ps at SS, +16.3 at TT, +5.7 at FF, the same in both modes, with `scan_en` timed in the shift mode (release-1.1, 9f7ae13): the 6 ps kept is missed by 0.3 ps at FF, see the open items. With the ECO's hold guard (b7e541a) on the same routed database: +22.8 ps at SS, +17.0 at TT, +8.2 at FF (eco-6) | +20.3 ps at SS, +15.0 at TT, +6.1 at FF in func, and +14.8, +11.0 and +6.1 ps in shift, with `scan_en` timed in the shift mode and the SRAM's setup and hold times derated by 10% (release-1.2b): the 6 ps kept is met at every corner, by 0.1 ps at FF on the template SRAM's `addr_in[4]` |
| `scan_en` in shift mode | 40% input budget, hold at every corner | not timed; on its layout with `scan_en` timed, setup +2,386.1 ps and hold -6.2 ps at SS on 16 SE pins (scan-en-1) | timed to every SE pin and signed off: hold inside the shift mode's worst of +22.4 ps at SS, +16.3 at TT and +5.7 at FF; setup inside the shift mode's worst of +217.2 ps at SS (release-1.1, 9f7ae13) | timed to every SE pin and signed off: hold inside the shift mode's worst of +14.8 ps at SS, +11.0 at TT and +6.1 at FF; setup inside its worst of +280.0 ps at SS (release-1.2b) |
| engine loops (accumulate, compare, terminate) at SS | positive slack, no exception | +125.5, +53.5 and +299.8 ps, no exception in either mode (release-1.0 steps) | +148.6, +68.4 and +197.8 ps, no exception in either mode (release-1.1 steps, 9f7ae13) | +147.0, +69.6 and +254.6 ps, no exception in either mode (release-1.2b) |
| clock-pin slew at TT (ASAP7) | ≤ 60 ps | 50.0 ps (55.9 at SS, 48.6 at FF) | 31.0 ps (37.3 at SS, 28.8 at FF) (release-1.1, 9f7ae13) | 21.7 ps (29.6 at SS, 17.9 at FF) (release-1.2b) |
| data slew and load | Liberty's limits | no pin over its limit at any corner in either mode | no pin over its limit at any corner in either mode (release-1.1, 9f7ae13) | no pin over its limit at any corner in either mode (release-1.2b) |
| `clk` skew over every clock pin at SS, extracted | ≤ 60 ps (release 1.1) | 100.8 ps (320.2 to 421.0), 94.8 ps by the sign-off command | 50.4 ps (422.3 to 472.7) by `scripts/check_clocks.tcl`, 49.1 ps by the sign-off command (release-1.1, 9f7ae13); 39.6 ps on placement parasitics at the clock stage, 61.2 ps extracted before the ECO's swaps of tree cells | 46.1 ps (411.8 to 457.9) by `scripts/check_clocks.tcl`, 45.3 ps by the sign-off command (release-1.2b) |
| setup at SS, func, detailed route before the ECO, against the routing stage's full global route | within 25 ps (release 1.1) | -64.8 against +11.4 ps on the incremental route (route-6) | +26.7 ps extracted, against -5.4 ps on the route that the router followed (32.1 ps apart) and -66.1 ps on the last full global route (92.8 ps apart): missed, on the pessimistic side (release-1.1, 9f7ae13); release-1.1a: 30.1 and 90.8 ps apart; route-7: 18.0 and 121.9 ps | +28.4 ps extracted, against +0.5 ps on the route that the router followed (27.9 ps apart) and -43.5 ps on the last full global route (71.9 ps apart): missed, on the pessimistic side (release-1.2a, whose routing stage release-1.2 is); spares-1: 24.4 and 68.4 ps |
| throughput on the mixed workload | ≤ 320 cycles per 16x16 CU | 288 (bench) | 288 (bench, release-1.1, 9f7ae13) | 288 (bench, release-1.2b) |
| step latency | ≤ 10 cycles | 10 on every step of every run (release-1.0 steps) | 10 on every step of every run (release-1.1 steps, 9f7ae13) | 10 on every step of every run (release-1.2b) |
| outline | near square, ≤ 1.25:1 | die 227.66 x 231.12 um (52,618 um²), 1.015, frozen | unchanged | unchanged |
| utilization | 54% at the start | 53.7% at the floorplan (place-11), 59.0% routed (fill left out) | 52.7% at the floorplan, 58.3% routed (fill left out) (release-1.1, 9f7ae13) | 52.7% at the floorplan, 58.7% routed (fill left out) (release-1.2b) |
| SLVT share | ≤ 32% of cells | 1.3% (1,636 of 126,327) (release-1.0 steps) | 1.2% (1,517 of 122,025) (release-1.1 steps, 9f7ae13) | 1.1% (1,322 of 124,053) (release-1.2b) |
| cells | 100,000 planned, ≤ 150,000 synthesized | 113,082 synthesized, 126,327 placed and routed | 107,866 synthesized, 122,025 placed and routed (release-1.1, 9f7ae13) | 107,866 synthesized, 124,053 placed and routed, 2,369 of them spares (release-1.2b) |
| routing | signals on M1 to M7, no marker | 887,206 um, nothing above M7, 0 router markers | 877,626 um, nothing above M7, 0 router markers (release-1.1, 9f7ae13) | 876,784 um, nothing above M7, 0 router markers (release-1.2b) |
| DRC, LVS | clean | 0 markers outside the stock rules in the 111 of 552 windows that the deck ran on; LVS clean by tracing metal and vias to the cells' pins (no device extracted), SRAMs as black boxes | 0 markers outside the stock rules in the 111 of 552 windows that the command's deck ran on (release-1.1, 9f7ae13), and in 355 of 552 (64.3%) windows in all with further seeds (drc-seeds-1); LVS clean by tracing, as in release 1.0 | 0 markers outside the stock rules in the 111 of 552 windows that the command's deck ran on; LVS clean by tracing, as in release 1.0 (release-1.2b) |
| power on the workload | ≤ 85.9 mW in all, ≤ 41.2 mW without the SRAMs, ≤ 13.4 mW in the clock network (release 1.1) | 95.5 mW, SRAMs 54.3 mW, clock network 13.4 mW, 41.2 mW without the SRAMs (estimate) | 78.08 mW, SRAMs 37.11 mW, clock network 13.34 mW, 40.97 mW without the SRAMs (release-1.1, 9f7ae13), estimate; the SRAM saving rests on the kit's SRAM power model | 78.11 mW, SRAMs 37.11 mW, clock network 13.36 mW, 40.99 mW without the SRAMs, spares 0.3 uW of leakage (release-1.2b), estimate |
| static IR drop | ≤ 3%, ≤ 1.62% in release 1.1 or a new share in the notes | 1.62% (11.3 mV), 55 source points a rail on M9 | 1.38% (9.66 mV), 55 source points a rail on M9 (release-1.1, 9f7ae13) | 1.44% (10.08 mV), 55 source points a rail on M9 (release-1.2b) |
| scan chains | 8 on `clk` and 1 on `hclk`, ≤ 1,500 flops each, `clk` chains balanced | 1,461 to 1,464 on `clk`, 483 on `hclk`, every chain shifted with no wrong bit (release-1.0 steps) | 1,461 to 1,464 on `clk`, 483 on `hclk`, every chain shifted with no wrong bit (release-1.1 steps) (release-1.1, 9f7ae13) | 1,461 to 1,464 on `clk`, 483 on `hclk`, every chain shifted with no wrong bit (release-1.2b) |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | 90%, 85% (release-1.1, 9f7ae13) | 90%, 85% (release-1.2b) |
| coverage | 90% of lines and branches | 99.85%, 99.68% | 99.85%, 99.69% (release-1.1, 9f7ae13) | 99.85%, 99.69% (release-1.2b) |
| CI time | about 20 minutes | 571 s on a fresh clone, 11 of 11 steps (ci-1) | 662 s on a fresh clone of 25959a5 with an empty HOME, 13 of 13 steps, the lock item passing (674 s at 3cbdb01, 709 s at ec1ba32) | 740 s on a fresh clone of c74f2ef with an empty HOME, 19 of 19 steps, the lock item passing (516 s at b3d8c57) |

## Open items of release 1.2

- The release run of 1.2 is a resumed build (Status above): its layout up to the detailed route comes from 9a4e63e, and its ECO and everything after from b3d8c57. The flow before the ECO stage is the same in both commits, but no single commit has built release 1.2's layout from an empty folder. rebuild-2 built a layout by one commit from an empty folder, with the SRAM's checks derated, and signed it off, but that layout is not release 1.2's.
- Release 1.2.1 has not been run.
- A build of every stage from the RTL with the SRAM's checks derated has signed off once: rebuild-2 (runs/rebuild-2.rst), `make signoff` of 3b990a0 from an empty `build/`, ended with SIGNOFF PASS (28 passed, the rest not applicable) and 27 of 27 project steps, with hold at FF of +7.8 ps in func and +7.7 ps in shift and setup +25.6 ps at SS. Its layout is a new one and was not archived, so it is not a release, and one build does not show how far its hold margin varies from build to build. Of the builds before it, rebuild-1 (runs/rebuild-1.rst, c74f2ef) was ended by the session in its ECO stage.
- Hold at FF is +6.1 ps in both modes (release-1.2b), at the template SRAM's `addr_in[4]`, whose hold time carries the 10% of the SRAM's typical-only view: the 6 ps kept for the chip's flat timing is met by 0.1 ps, and two more template SRAM inputs lie within 0.4 ps of it (`addr_in[3]` at +6.33 ps, `addr_in[0]` at +6.48 ps). The layout was not changed for them.
- The ECO joins only the router's truncated cut ends on pins: 12 on 11 nets in release-1.2, and none left that could stop its route. In the run's third attempt the join also took 46 ends written with the default extension, and 6 of those pieces were lost in the ECO's route, leaving six nets open. The command's routing item found them; the flow itself checks no opens after the ECO.
- Input paths' hold at FF: the flow's sessions load the slow and the fast corner together, and so take another register as the inputs' reference than the command does, 20.0 ps later at FF in release-1.2. Every stage before the ECO therefore reads input paths' hold at FF about 20 ps better than sign-off does. Only the ECO's second part corrects for it: in release-1.2 it added 14 buffers on input paths, among them the scan input that the command read at -1.1 ps in the run's fourth attempt.
- The routing stage's correlation target: release-1.2's routing stage, from release-1.2a, read +28.4 ps after the detailed route, 27.9 ps above the route that the router followed and 71.9 ps above the last full global route: missed by 2.9 ps on the pessimistic side (spares-1: 24.4 and 68.4 ps; release-1.1: 32.1 and 92.8 ps).
- The spares take 1.7% of the cell area where the plan gave about 1%, since the 15 um reach needs 103 groups and a group of the planned mix covers 2.54 um².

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

It runs the model's self-test, checks that the generated cases are reproducible, and then side by side, at 15 threads in all: the sign-off command's lock, design, bench, coverage and mutant checks; the step-latency, four-state and SRAM clock simulations with their self-tests, then the sign-off command's design and bench items on the project with release 1.2.1's patches; and the flow through placement followed by the floorplan check with the spare groups, the spare and reach checks and their self-tests, the floorplan check's self-test and the sign-off command's early check on the placed database. It ends with the wall time and a line giving the number of steps passed and failed. From a fresh clone of c74f2ef with an empty HOME it passed 19 of 19 steps in 740 s, 523 s of them in the placement (b0ae1f1: 498 s; b3d8c57: 516 s).

The whole sign-off is

    make signoff

It builds every stage from synthesis to the GDS that is not yet built from the same inputs (each stage is redone when the content of its inputs changes), which gives a new layout, not the released one. `make signoff-archive` (`LAYOUT_FROM=archive`) takes release 1.2's archived layout as the final layout instead: it unpacks `release/tmr-1.2.odb.xz`, holds the database's SHA-256 to the manifest, copies it unchanged to `build/flow/6_final.odb`, writes the DEF, netlist, GDS and SPEF from it (`flow/reopen.tcl`), and builds synthesis to placement for the checks that read them. Both then build the hand-off views and run the sign-off command on the final layout in both modes, with `--record`, beside the project's own checks of the final layout, which run in two lanes of at most 4 threads each: the read-back of the hand-off views and its self-test, the floorplan check on the routed database, the clock-tree measurements, the engine loops, the SLVT share, the scan shift through every chain, the step latency, the four-state simulation, the SRAM clock check, the flow's power report, the spares at every stage that was built and the reach of release 1.2.1 on the final layout, each with its self-test, the ECO join's self-test when the ECO stage ran, and the release archive (below). It ends with a line giving the steps passed and failed; the command's step passes only on SIGNOFF PASS. If the layout fails to build, nothing else runs. From an empty `build/` with the archived layout it took 1 h 40 min in release-1.2b (`make signoff` at dcb1658, as `make signoff-archive` is now) on 8 threads: 12 minutes to reopen the layout and build synthesis to placement, 10 minutes for the views and 35 minutes for the sign-off command, with the project's checks ending 79 minutes after the views. A build of every stage took 5 h 16 min in rebuild-2 (`make signoff` at 3b990a0): 3 h 46 min for the layout, most of it in the routing stage's detailed route (95 minutes, about 41 GB of memory), 9 minutes for the views and 41 minutes for the sign-off command, with the project's checks ending 80 minutes after the views. Earlier, 5 h 22 min in release-1.1 (4 h 10 min in release-1.0): 4 h 6 min for the layout, most of it in the two detailed routes (about 43 GB of memory), and 77 minutes for the sign-off command beside the project's checks.

The detailed router does not repeat exactly between builds, so a rebuild is never the released layout. A release run therefore packs its final database into `release/` (`make archive`, xz, 30.4 MB for release-1.1's layout) with a manifest of SHA-256 sums and sizes of the archive, the GDS and every view, and reads it back equal to the release database in a fresh session (`make archive-check`). The archive and the manifest are committed from the release run. Once they are, `make signoff` checks the archive's sums in place of packing. The LEF depends only on the outline, the pins and the grid, so `release/tmr.lef` is committed and the command's rebuilt item holds every build to it.

Releases are rebuilt by checking out their commit and running `make signoff`: release 1.0 at 2ee3c4a, release 1.1 at 9f7ae13. Release 1.2's layout is the archive, which `make signoff-archive` signs off as it stands. `make signoff` at dcb1658 or later builds a new layout from the RTL, with the SRAM's checks derated in every stage; rebuild-2 (runs/rebuild-2.rst) is such a run, at 3b990a0, and signed off. No build of release 1.2's flow from an empty folder by one commit has been made either (release-1.2's own run was resumed across commits; its pieces took about 55 minutes to the routing stage's detailed route, 71 minutes in that route, 50 minutes for the ECO stage and finishing, 8 minutes for the views and 25 minutes for the command, with the project's checks ending about 20 minutes after it, on 8 threads). Release 1.2.1 is built from release 1.2's committed archive alone by `make signoff-1.2.1`; it has not been run. A rebuild gives a layout that differs from the released one within the router's spread (about 5 ps of setup).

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
| `make cts route eco finish` | clock tree, routing, the ECO stage (threshold swaps, then buffers for hold, slew and load with the changed nets routed again), fill, GDS and the final netlist; with `LAYOUT_FROM=archive`, `make finish` reopens release 1.2's archive as the final layout instead (`flow/reopen.tcl`) |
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
