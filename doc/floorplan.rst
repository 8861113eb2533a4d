Floorplan
=========

KARAWANKS-TMR is placed as one flat ASAP7 block of about 228 by 231 um. The eight window SRAMs stand as a wall at the west, the template SRAM sits at the north edge beside the wall, and the engines, the step controller and the compensation unit fill the open area to the east. A 20 by 20 um corner at the north-east is left empty for the SoC's process and temperature monitor. The flow scripts in ``flow/`` build this floorplan from the synthesized netlist, and ``scripts/check_floorplan.tcl`` holds the placed design to it.

All sizes are in micrometres. Every measured figure names the run that gave it. place-11 is the placement of the RTL of commit 9c7bbe9 with the frozen outline, and cts-3 is its clock tree. Positions of place-11 were read from its placed database.

Outline
-------

The outline was sized from the synthesized netlist at RTL freeze (Specification, RTL freeze) and is fixed since then. ``flow/floorplan.tcl`` sets the figures below and no longer derives them from each synthesis. The core area was the area of cells and macros at the freeze divided by the starting utilization of 54%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, synthesized at RTL freeze (place-7 and place-8)
     - 13,336.7 um2
   * - SRAMs, 9 x 33.25 x 46.8
     - 14,004.9 um2
   * - core area at 54%
     - 50,633 um2
   * - side of a square core
     - 225.0
   * - core height, rounded up to 2.16 (8 rows, 45 M4 tracks)
     - 226.80
   * - core width, area over height, rounded up to 0.432 (8 sites, 9 M5 tracks)
     - 223.344
   * - core margin on each side
     - 2.16
   * - die
     - 227.664 x 231.12 (52,618 um2)
   * - aspect ratio
     - 1.015 (at most 1.25)
   * - utilization at RTL freeze
     - 54.0%

A column of four SRAMs is 4 x 46.8 + 3 x 0.96 = 190.08 tall, so the core must be at least 195 high. The square core derived above is higher than that. Had it been lower, the core would have been made 195 high and at least 195 / 1.25 = 156 wide, and utilization would have dropped below 54%.

A later synthesis does not move the outline. The netlist of place-11, with the row stream select registers added after the freeze, has 13,178.9 um2 of cells and starts at 53.7%. The floorplan check accepts a starting utilization from 52% to 56% and fails on any outline other than the frozen one.

Macros
------

Each fakeram7_64x256 has all its signal pins on M4 along one vertical edge and obstructs M1 to M4 over its whole area. The macros are found by name: the window SRAMs match ``*window_store*gen_list[L].gen_bank[B].gen_half[H]*u_macro`` and the template SRAM matches ``*template_queue*u_macro``. List 0 fills the outer column and list 1 the inner column, each from north to south in the order bank 0 low, bank 0 high, bank 1 low, bank 1 high. Both halves of a bank are neighbours, so a row read at one address leaves the wall from one place.

.. list-table:: Macros of place-11, fixed
   :header-rows: 1

   * - Macros
     - Orientation
     - x of the left edge
     - y of the bottom edges
     - Pins face
   * - list 0, outer column
     - MY
     - 12.960
     - 182.160, 134.400, 86.640, 38.880
     - east, into the channel
   * - list 1, inner column
     - R0
     - 71.280
     - 182.160, 134.400, 86.640, 38.880
     - west, into the channel
   * - template SRAM
     - MY
     - 104.544
     - 182.160
     - east, toward the engines

The positions are derived as follows. A strip of 10.8 between the west core edge and the outer column is left for the stream ports' buffers and input registers. In place-11 the strip holds 247 cells beside the wall, 206 of them port buffers and none a flip-flop. Global placement draws the window ingest registers into the channel (mean x 56.9) and the template ingest registers east of the template SRAM (mean x 147.5). The strip kept its width when the outline was fixed. The channel between the columns is 25.056 wide plus rounding (25.07 measured). It is meant for the SRAM address and write registers, the read-data registers, the row multiplexers and the hold buffers that the SRAM inputs need at the fast corner. In place-11 the window store's registers sit in it (mean x 56.4), and so do the row multiplexers that the stream selects drive (Placement), while the row aligners' output registers stand just east of the inner column (mean x 105.6). The wall is flush with the north core edge, and its top is rounded down to the M4 track pitch of 0.048, so that every SRAM pin lies on an M4 track. The SRAMs of a column stand 0.96 apart, also a multiple of 0.048, because the lowest read-data pin of the macro lies only 0.048 above its south edge, and with the macros abutted the router could not keep that pin's M4 wire far enough from the macro below (the last markers of route-detail-1). Only R0 and MY are used, because a flip about the x axis would move the pins off the M4 tracks. Every x position is a multiple of 0.432, which is both a whole number of sites and of M5 tracks. The template SRAM abuts the inner column at the north edge, so no sliver of rows is left between them.

Under the wall a band 36.72 high (from 2.16 to 38.88) is left for standard cells, which joins the west strip and the channel to the rest of the core. Rows are cut 2 um around each macro.

Keep-out
--------

The box from (207.664, 211.12) to the die corner (227.664, 231.12) is blocked for placement by a placement blockage, and for routing by an obstruction on every routing and cut layer of the technology. The power grid stops outside it, and the rows that reach into it are shortened to end at its west side. No pin lies beside it.

Pins
----

Each interface is spread evenly over its own span of an edge, in bus order, with every pin centred on a track. Pins on the west and east edges are on M4 and those on the south edge on M5, so no signal pin is above M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Span
     - Layer
   * - west
     - ``win_*``
     - 131
     - 4.2 to 114.6
     - M4
   * - west
     - ``tpl_*``
     - 131
     - 116.6 to 227.0
     - M4
   * - east
     - ``res_*``
     - 66
     - 57.8 to 207.0, under the keep-out
     - M4
   * - south
     - ``cmd_*``
     - 66
     - 6.2 to 105.8
     - M5
   * - south
     - ``rst_n``, ``clk``
     - 2
     - 111.8 to 115.8, at the middle of the edge
     - M5
   * - south
     - ``hresetn``, ``hclk``, ``ahb_*``
     - 88
     - 121.8 to 187.7
     - M5
   * - south
     - ``scan_*``
     - 19
     - 191.7 to 221.5
     - M5

The window pins take the south half of the west edge and the template pins the north half, next to the template SRAM that they fill. ``clk`` enters at the middle of the south edge, so that no branch of its tree is more than about 115 across and 231 up from the root. In place-11 neighbouring pins stand at least 0.72 apart (on the span of the register port), well above the two-track minimum of 0.096.

Power grid
----------

The block has one supply, VDD with VSS, and its supply pins are the M9 straps. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Share of the layer
   * - M1, M2
     - horizontal rails on the rows
     - 0.018
     - 0.54
     -
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 4.4%
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 10.7%
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 10.1%
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - 14.8%
   * - M9
     - vertical, block pins
     - 1.6
     - 21.6
     - 14.8%

Vias join each layer to the next one in the grid: M1 to M2, M2 to M5 through V2 to V4, then M5, M6, M7, M8 and M9 in turn. The V6 cuts between M6 and M7 are placed at a pitch of 0.078 and the V8 cuts between M8 and M9 at 0.114, because the default arrays break the cut spacing of the technology (45 and 57 nm). The SRAMs' supply pins are horizontal M4 bars across each macro, and the core's M5 straps run over the macros and drop onto them through V4, so each SRAM is fed at every strap that crosses it, about six VDD straps per macro.

The grid ends at the rows of the keep-out and never enters it. Static IR drop is judged at sign-off, with 3 mW counted for each SRAM and the parent grid's connection points on the M9 straps as the sources, against the specification's 3% of the supply. signoff-2 measured 1.62% (11.35 mV) on the layout of commit e10e38e, which has the same outline and grid. The figure is an estimate, since the SRAM has a typical-only model.

Placement
---------

Global placement is timing-driven and leaves the pins where the floorplan put them. Its target density is 0.62, a little above the share of the core that the cells fill once scan and repair are in (56.8% in place-11, as the floorplan check reads it).

Each row aligner takes its row stream select from a register of its own in the step controller (``u_step_controller.read_source0`` and ``read_source1``), which drives the aligner's row multiplexers in the channel. Global placement weighs that net too lightly to draw the register to its loads, so ``flow/place.tcl`` moves each register to the centre of its loads right after global placement. The long wire from the list mask in the engine area then ends at the register and has a cycle of its own (Design review, finding C5). place-11 moved the two registers to (58.4, 132.7) and (56.5, 146.2), in the channel.

The scan chains are then stitched (Scan). Every constant input gets a tie cell of its own beside it, because a single tie cell drove all 709 constant inputs across the die with 11.58 ns of slew in signoff-1. The ports are buffered, slew and capacitance are repaired, and setup is repaired with a margin of 10 ps, since the clock tree and routing take some of it back.

The slow corner in functional mode is timed with scan flops, clock gates, 5% derates, 10% on the SRAM's delays and on its setup and hold times, and 28 ps of uncertainty, with ideal clocks and estimated wires. In place-11, which ran with the 10% on the SRAM's delays alone, no endpoint fails. The worst is ``gen_engine[4].u_cost_engine.accumulate_value[15]`` at 10.4 ps, the design has 115,957 cells (14,575.4 um2), and 0.2% of them are SLVT. Hold reads -11.2 ps with ideal clocks and is repaired after the clock tree.

The accumulate, compare and terminate loop of every engine, taken as the paths that end on its ``accumulator`` and ``stop`` registers, has from 61.7 ps (engine 0) to 229.4 ps (engine 6) of slack in place-11, and no exception touches it. ``build/flow/reports/4_place_engines.txt`` lists each engine's worst loop path and its worst path overall.

Spare cells
-----------

Release 1.2 places groups of unconnected spare cells over the rows, so that a fault found after tape-out can be mended by a change to metal and vias alone. ``flow/spares.tcl`` places them after scan replacement and before global placement, as fixed instances that every later stage leaves alone.

Each group holds 22 RVT cells and one tie-low cell. Every input of the group is on the group's tie net, and every output is open.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``INVx1``, ``BUFx2``
     - 2 each
     - polarity and drive
   * - ``NAND2x1``, ``NAND3x1``, ``NAND4xp75``
     - 1 each
     - detects on the true outputs
   * - ``NOR2x1``, ``NOR3x1``, ``NOR4xp75``
     - 1 each
     - detects on the inverted outputs (every flop drives ``QN``)
   * - ``AND2x2``, ``AND3x1``, ``AND4x1``
     - 1 each
     - enables and detects
   * - ``OR2x2``, ``OR3x1``, ``OR4x1``
     - 1 each
     - enables and detects
   * - ``AO21x1``, ``OA21x2``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a term added to or masked from a data bit
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - compares and inversions
   * - ``TIELOx1``
     - 1
     - holds every input of the group at 0

Each cell has at least x1 drive where the kit has it, so that it can drive 20 um of wire. The four-input NAND and NOR exist only up to xp75. No group holds a flip-flop, because a spare flop with its clock tied off would be an unclocked register for the timer, and one on the clock tree would add clock power (Design review, Q1).

The anchors of the groups form a grid of 11 by 11 over the core, 20.3 um apart across and 20.6 um apart upward. An anchor on a macro, its halo or the keep-out is dropped. The group's cells fill the first free sites east of its anchor in up to three neighbouring rows of about 5 um, so a group covers about 5 by 0.5 um and never reaches across a macro. The rows are then sampled every 2 um, and a group is added at the farthest sample until no sample lies more than 14 um from a group. This reaches the west strip, the channel between the SRAM columns, the rows beside the template SRAM and the band under the wall. Each instance is named ``spare_gNN_KIND_N``, the tie cell ``spare_gNN_tielo`` and its net ``spare_gNN_tie``. The instances and the tie nets are marked dont_touch in the database, and the instances are placed as ``FIRM``, which global and detailed placement treat as fixed.

The tie-fanout repair after placement acts on the LVT tie cell alone, and the resizer's buffering, sizing and threshold swaps skip dont_touch instances and nets. The scan stitching takes only flops, the ECO's own swaps take only cells on timed paths, and the filler fills only free sites, so the spares reach the final database as placed. The floorplan check counts the groups, holds each to its mix and measures the largest distance from any row site to the nearest group, against 15 um. ``scripts/check_spares.tcl`` compares every stage's database with the spare stage's.

Scan
----

After the floorplan every flip-flop becomes the SDFH scan flop of the same drive and threshold voltage. SDFH drives only QN, as the DFFHQN that synthesis maps to, so the data path keeps its polarity, and each flop inverts the pattern that it shifts. After global placement the flops are stitched by location: eight chains on ``clk``, in stripes of equal length from west to east, each running north along the west half of its stripe and back south along the east half, and one chain on ``hclk``. A synchronizer's first stage is always followed in its chain by its own second stage, so it feeds nothing else and never ends a chain. SRAMs and clock gates are not scanned.

A chain holds at most 1,500 flops, and the eight ``clk`` chains differ by at most 8 flops, so that they share the shift time. The first plan allowed 1,250 flops a chain, for the first estimate of 50,000 cells. The design has 11,697 flops on ``clk`` (place-11), and the ``clk`` chains of place-11 hold 1,461 to 1,464 each, which shift in 14.6 us at 100 MHz. The floorplan check holds the placed and the routed design to both figures.

Clocks
------

``clk`` runs at 941 ps and ``hclk`` at 2.5 ns in functional mode, both at 10 ns in scan shift. Both enter near the middle of the south edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks in place-11
     - Gated
   * - ``clk``
     - 11,697 flip-flops, 9 SRAMs, 13 clock gates
     - each engine, each row aligner, each ingest path and the compensation unit behind its own ``clock_gate``
   * - ``hclk``
     - 483 flip-flops
     - none

``flow/cts.tcl`` builds both trees on the placed design with the clock wires estimated on M5 (19 ohm/um in place of the platform's 51 ohm/um for clock wires), the layer that the trunks use. Each SRAM has its own clock gate (``sram_64x256``), enabled by the macro's ``ce``. Before the tree is built, each SRAM gate is placed outside the macro's halo level with the macro's clock pin, with a BUFx12 clock buffer between gate and pin. The pin loads 25 fF, on which the gate alone had a slew of 291 ps at SS. The gates are ordinary sinks of the ``clk`` tree. The tree builder puts every clock gate, the SRAM gates included, on a tree of its own and the registers on another, and adds delay buffers at the root of the shorter one. The branch buffers are placed without regard to the SRAMs and legalized afterwards, so that those over the wall stay in the channel.

The register clock pins of a leaf that lie further than 30 um from its buffer are then moved to a new leaf buffer at their centre, and a leaf whose pins spread over more than 30 um is split in two along its longer side, until every clock pin is within 30 um of its buffer. Two leaves of the window ingest spread over 70 and 78 um had clock pins at 70 ps at SS on extracted parasitics in route-3.

The builder balances its two trees on average only, and the first tree with the SRAM gates spread the ``clk`` pins over 84 ps at SS. A balancing step follows, judged on the arrival of every ``clk`` clock pin at SS on placement parasitics. The leaves that drive the pins within 6 ps of the latest become SLVT. Then every subtree whose pins all arrive more than 40 ps before the latest pin gets delay buffers at its root, the fewest BUFx12 (about 18 ps) and BUFx4 (about 29 ps) that lift its earliest pin into the window while its latest pin stays under the latest of the block. A subtree that cannot take one is searched below its root, and each of four rounds is measured again. In cts-5 the step made 3 leaves SLVT and added 23 buffers, and the ``clk`` pins span 453.8 to 493.6 ps at SS (39.8 ps), against 363.9 to 464.3 ps (100.4 ps) in release-1.0's tree at the same stage.

The clock-pin slew is held to at most 60 ps at every clock pin at SS. The specification's limit of 60 ps applies at the typical corner, where slews are lower, so a tree that meets 60 ps at SS stays under the limit at TT. The make rule of the clock stage runs ``scripts/check_clocks.tcl`` on the new tree in both modes at SS, TT and FF, and stops before routing on any clock pin over 60 ps or on a ``clk`` skew over 60 ps at SS. After the tree, setup and hold are repaired at SS and FF together with margins of 10 ps, and hold again with ``scan_en`` at 1 for the shift paths.

.. list-table:: cts-5, functional mode, placement parasitics (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - worst clock-pin slew, ``clk``
     - 33.1
     - 25.3
     - 21.7
   * - ``clk`` insertion, every clock pin
     - 453.8 to 493.6
     - 334.6 to 371.7
     - 266.7 to 302.3
   * - ``clk`` insertion, the nine SRAM clock pins
     - 464.8 to 493.2
     - 349.1 to 365.3
     - 280.8 to 295.1
   * - ``clk`` skew
     - 39.8
     - 37.1
     - 35.6

The mean insertion at SS rose from 422.4 ps (release-1.0) to 475.1 ps. The builder inserted 23 delay buffers to match its two trees, against 8 in release-1.0, since the SRAM gates at the west wall lengthen the gates' tree. cts-5 gives the insertion of each group before and after. A parent that was balanced to release-1.0 must take the change (Integration notes, Clocks and resets).

Routing
-------

Signals route on M2 to M7, and the clock tree on M4 to M7. M1 carries the cells' pins and rails only. The flow sets these in ``flow/setup.tcl``, and the check reads them back from the database. Global routing derates every layer from M2 to M7 by 0.1 in place of the platform's 0.25, which left 209 overflows at the pin walls of the window SRAMs (route_global).

The routing stage repairs on global-route parasitics before the detailed route. Extraction of release-1.0 gave the long wires in the channel and the aligners' buses 20% to 60% more capacitance per micron than the platform's table, since they run beside each other over their whole length, while their resistance agreed (correlation-2). The estimate therefore keeps the platform's resistance and raises the capacitance of M3 to M7 by 1.30, 1.20, 1.35, 1.30 and 1.55. On release-1.0's 100 worst extracted endpoints this put the estimate of the stage's own route between 20.5 ps below and 10.7 ps above extraction (10% to 90%), with a mean of 4.8 ps below. The release-1.0 factors (resistance 1.15, capacitance 1.05 on every layer) left it 64.0 ps above on average. After each repair the design is routed globally again from the start and judged on that route, twice at most, and where that route still misses the margins the repair runs once more on it. The detailed router follows the route that the stage ends with, and the stage stops before the detailed route when that route misses hold, or misses setup at SS by more than 10 ps or by more than 50 ps in all. On route-7 the estimate read 10.2 ps pessimistic on the 100 worst extracted endpoints (correlation-3), and in release-1.1a and release-1.1 the last repair left -5.4 ps on one endpoint, which extraction read as +24.7 and +26.7 ps. The repair keeps margins for what is left:

.. list-table::
   :header-rows: 1

   * - Repair at global route
     - Margin
     - Reason
   * - setup
     - 25 ps
     - The estimate with the layer factors still spreads about 15 ps either side of extraction path by path (correlation-2, -20.5 to +10.7 ps from 10% to 90%), and more on a full global route.
   * - hold
     - 15 ps
     - route-2 lost 5.4 ps of hold at FF from global route to extraction (eco-1), and the block keeps 6 ps for the chip's flat timing (Integration notes, Hold margin). A margin of 25 ps asked for a hold buffer on 11,454 endpoints, nearly every scan input, in route-4, which was stopped there.
   * - slew and capacitance
     - 20%
     - Data slews went over the limit on 325 pins in signoff-1.

The placement estimate does not carry the balance to the routed wires: route-7's tree spread over 78.3 ps extracted against 39.8 ps at this stage, with single nets of the window ingest's gated tree late and the compensation unit's gated branch early, and no uniform clock-wire resistance and capacitance fitted the extraction (eco-clock-1). The ECO stage therefore balances again on the routing stage's extraction, before any repair, by threshold swaps of tree cells, which share one layout and keep every wire (``flow/eco_clock.tcl``). Cells above the latest clock pin are tried one flavour faster and cells above the earliest one flavour slower, and a swap stays only where the spread of every ``clk`` clock pin at SS shrinks and no clock pin below it exceeds 55 ps of slew; the step stops at 45 ps. On route-7 it took the spread from 78.3 to 46.7 ps with 23 swaps.

route-3 lost 14.2 ps of hold at SS from global route to extraction (correlation-1), more than the hold margin leaves above 6 ps. The ECO stage then mends hold on extracted parasitics, in both modes, to a target of 6 ps at SS and FF. It makes threshold swaps first, and then puts a buffer in front of each endpoint that the swaps leave short (``flow/eco_cells.tcl``, eco-4). The buffers go in front of every endpoint under 7.5 ps, the target and a guard of 1.5 ps, since the routing of the buffers' nets moves nearby clock arrivals by about a picosecond on the final extraction (eco-6). Its threshold swaps for setup aim at +25 ps at SS, which keeps the signed-off setup at or above release-1.0's +17.0 ps with room for the 5 ps by which the detailed router varies between builds. After the hold swaps, LVT data cells with 60 ps of setup slack or more go back to RVT, in chunks of 1,000 cells, while the setup target and the hold target hold. On release-1.0's routed database this made 4,000 of 18,566 LVT data cells RVT. Threshold recovery is done only there, on extracted parasitics, where a swap keeps every wire.
