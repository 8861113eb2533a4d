Floorplan
=========

KARAWANKS-TMR is placed as one flat ASAP7 block of about 229 by 231 um. The eight window SRAMs stand as a wall at the west, the template SRAM sits at the north edge beside the wall, and the engines, the step controller and the compensation unit fill the open area to the east. A 20 by 20 um corner at the north-east is left empty for the SoC's process and temperature monitor. The flow scripts in ``flow/`` build this floorplan from the synthesized netlist, and ``scripts/check_floorplan.tcl`` holds the placed design to it.

All sizes are in micrometres. Measured figures come from the run records in ``runs/``, from place-5 unless another run is named.

Outline
-------

The outline is sized once from the first synthesis of the full design and is fixed at RTL freeze. The core area is the area of cells and macros from the synthesized netlist divided by the starting utilization of 54%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, synthesized (measured)
     - 13,499 um2
   * - SRAMs, 9 x 33.25 x 46.8
     - 14,005 um2
   * - core area at 54%
     - 50,933 um2
   * - side of a square core
     - 225.7
   * - core height, rounded up to 2.16 (8 rows, 45 M4 tracks)
     - 226.80
   * - core width, area over height, rounded to 0.432 (8 sites, 9 M5 tracks)
     - 224.64
   * - core margin on each side
     - 2.16
   * - die
     - 228.96 x 231.12
   * - aspect ratio
     - 1.009 (at most 1.25)
   * - utilization of the synthesized netlist
     - 54.0%

A column of four SRAMs is 4 x 46.8 + 3 x 0.96 = 190.08 tall, so the core must be at least 195 high. The square core derived above is higher than that. Had it been lower, the core would have been made 195 high and at least 195 / 1.25 = 156 wide, and utilization would have dropped below 54%.

Macros
------

Each fakeram7_64x256 has all its signal pins on M4 along one vertical edge and obstructs M1 to M4 over its whole area. The macros are found by name: the window SRAMs match ``*window_store*gen_list[L].gen_bank[B].gen_half[H]*u_macro`` and the template SRAM matches ``*template_queue*u_macro``. List 0 fills the outer column and list 1 the inner column, each from north to south in the order bank 0 low, bank 0 high, bank 1 low, bank 1 high. Both halves of a bank are neighbours, so a row read at one address leaves the wall from one place.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - x of the left edge
     - y of the bottom edges
     - Pins face
   * - list 0, outer column
     - MY
     - 12.960
     - 182.160, 135.360, 88.560, 41.760
     - east, into the channel
   * - list 1, inner column
     - R0
     - 71.280
     - 182.160, 135.360, 88.560, 41.760
     - west, into the channel
   * - template SRAM
     - MY
     - 104.544
     - 182.160
     - east, toward the engines

The positions are derived as follows. A strip of 10.8 between the west core edge and the outer column is left for the stream ports' buffers and input registers. So far global placement puts only about 300 cells there, mostly port buffers, and draws the window ingest registers into the channel and the template ingest registers east of the wall (place-6), so the strip can be narrowed when the outline is fixed. The channel between the columns is 25.056 wide plus rounding (25.07 measured). It is meant for the SRAM address and write registers, the read-data registers, the row aligners and the hold buffers that the SRAM inputs need at the fast corner. In place-6 the window store's registers sit in it (mean x 55.7), while global placement put the row aligners just east of the inner column (mean x 107), so the read data crosses the inner column before it is aligned. The wall is flush with the north core edge, and its top is rounded down to the M4 track pitch of 0.048, so that every SRAM pin lies on an M4 track. The SRAMs of a column stand 0.96 apart, also a multiple of 0.048: the lowest read-data pin of the macro lies only 0.048 above its south edge, and with the macros abutted the router could not keep that pin's M4 wire far enough from the macro below (the last markers of route-detail-1). Only R0 and MY are used, because a flip about the x axis would move the pins off the M4 tracks. Every x position is a multiple of 0.432, which is both a whole number of sites and of M5 tracks. The template SRAM abuts the inner column at the north edge, so no sliver of rows is left between them.

Under the wall a band 39.6 high (from 2.16 to 41.76) is left for standard cells, which joins the west strip and the channel to the rest of the core. Rows are cut 2 um around each macro.

Keep-out
--------

The box from (208.96, 211.12) to the die corner (228.96, 231.12) is blocked for placement by a placement blockage, and for routing by an obstruction on every routing and cut layer of the technology. The power grid stops outside it, and the rows that reach into it are shortened to end at its west side. No pin lies beside it.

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
     - 6.2 to 106.5
     - M5
   * - south
     - ``rst_n``, ``clk``
     - 2
     - 112.5 to 116.5, at the middle of the edge
     - M5
   * - south
     - ``hresetn``, ``hclk``, ``ahb_*``
     - 88
     - 122.5 to 189.0
     - M5
   * - south
     - ``scan_*``
     - 19
     - 193.0 to 222.8
     - M5

The window pins take the south half of the west edge and the template pins the north half, next to the template SRAM that they fill. ``clk`` enters at the middle of the south edge, so that no branch of its tree is more than about 115 across and 231 up from the root. The pitch is at least 0.76 on every span, well above the two-track minimum of 0.096.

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

The grid ends at the rows of the keep-out and never enters it. Static IR drop has not been analysed yet. It is judged at sign-off, with 3 mW counted for each SRAM and the parent grid's connection points on the M9 straps as the sources, against 3% of the supply.

Clocks
------

``clk`` runs at 941 ps and ``hclk`` at 2.5 ns in functional mode, both at 10 ns in scan shift. Both enter on the south edge at its middle.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks (measured)
     - Gated
   * - ``clk``
     - 11,695 flip-flops, 9 SRAMs, 13 clock gates
     - each engine, each row aligner, each ingest path and the compensation unit behind its own ``clock_gate``
   * - ``hclk``
     - 483 flip-flops
     - none

The clock tree is not built yet, and all timing so far uses ideal clocks. The tree is to be built with its wires estimated on M5 (19 ohm per mm against the platform's 51 for clock wires), and with the SRAM clock pins hung on the register tree once it stands, so that the SRAMs are not clocked ahead of their registers.

Scan
----

After the floorplan every flip-flop becomes the SDFH scan flop of the same drive and threshold voltage. SDFH drives only QN, as the DFFHQN that synthesis maps to, so the data path keeps its polarity, and each flop inverts the pattern that it shifts. After global placement the flops are stitched by location: eight chains on ``clk``, in stripes of equal length from west to east, each running north along the west half of its stripe and back south along the east half, and one chain on ``hclk``. A synchronizer's first stage is always followed in its chain by its own second stage, so it feeds nothing else and never ends a chain. SRAMs and clock gates are not scanned.

A chain holds at most 1,500 flops, and the eight ``clk`` chains differ by at most 8 flops, so that they share the shift time. The first plan allowed 1,250 flops a chain, for the first estimate of 50,000 cells. The design has 11,697 flops on ``clk``, so each ``clk`` chain holds about 1,462, which shift in 14.6 us at 100 MHz. The floorplan check holds the placed and the routed design to both figures.

Routing layers
--------------

Signals route on M2 to M7, and the clock tree on M4 to M7. M1 carries the cells' pins and rails only. The flow sets these in ``flow/setup.tcl``, and the check reads them back from the database.

Timing at placement
-------------------

After global placement, port buffering, electrical repair and setup repair, the slow corner in functional mode is timed with scan flops, clock gates, 5% derates, 10% on the SRAMs and 28 ps of uncertainty, with ideal clocks and estimated wires. The worst endpoint is the output ``res_valid`` at -2.7 ps, whose path runs from the core reset register through the reset's buffer tree to a gate in ``result_port`` and on to the east edge. Every other endpoint has at least 9.7 ps. SLVT cells are 0.3% of the cells.

The accumulate, compare and terminate loop of every engine, taken as the paths that end on its ``accumulator`` and ``stop`` registers, has from 29.9 ps (engine 4) to 197.0 ps (engine 6) of slack, and no exception touches it. ``build/flow/reports/4_place_engines.txt`` lists each engine's worst loop path and its worst path overall.
