KARAWANKS-TMR integration notes
===============================

KARAWANKS-TMR is delivered as one flat ASAP7 hard macro, ``tmr``, of 227.664 by 231.12 um with nine ``fakeram7_64x256`` SRAMs inside. One instance sits in each of the two decoder cores. The block has a core clock ``clk`` (941 ps), an asynchronous fabric clock ``hclk`` (2.5 ns) for its AHB-Lite registers, a core reset and a fabric reset, 503 signal pins on its west, south and east edges, and one supply pair whose pins are the M9 straps. Ports, formats and register behaviour are given in the interface document.

The block is signed off as release 1.2. Its layout is the one that the release run release-1.2 built and packed into ``release/tmr-1.2.odb.xz``, and its sign-off of record is the run release-1.2b: ``make signoff`` from an empty build folder on a fresh clone of commit dcb1658, which took that layout unchanged from the archive, with the SRAM's setup and hold times derated by 10%, and gave SIGNOFF PASS in both modes at SS, TT and FF, with ``scan_en`` timed in the shift mode and every project check passing. The figures below and the hand-off views come from release-1.2b unless they name another run. Release 1.1 (release-1.1, commit 9f7ae13) is the block without the spare cells; its figures are given where a parent balanced to it must change.

Setup has +24.9 ps at SS in the functional mode and hold has at least +6.1 ps at every corner in both modes (+20.3 ps at SS, +15.0 ps at TT and +6.1 ps at FF in the functional mode; +14.8, +11.0 and +6.1 ps in the shift mode). The 6 ps that the block means to keep for the chip's flat timing (Hold margin) is thus met, by 0.1 ps at FF on one path into the template SRAM. The clock-pin slew is within its 60 ps at every corner (worst 29.6 ps at SS, 21.7 ps at TT and 17.9 ps at FF). No pin is over its slew or capacitance limit, and DRC, LVS, IR drop, power, crossings, equivalence and the gate-level simulations pass, within what each left out (What was not checked).

Hand-off views
--------------

``make views`` writes the views into ``build/views``, or into the folder named by ``VIEWS``, from the final database of the flow (``build/flow/6_final.odb`` with its netlist and GDS). It runs ``flow/views.tcl`` in five OpenROAD sessions: one for each mode at each corner, each with only that corner's libraries loaded, and last the abstract. Each corner has a session of its own because, with both corners loaded, the fast view took the slow corner's clock-to-output. The functional session of a corner extracts the parasitics and writes that corner's SPEF, and every timing session reads the SPEF back, since extraction alone does not annotate the timer. The five sessions took 10 minutes together in release-1.2b.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - layout
     - ``tmr.gds``
     - the GDS of the finishing stage. The SRAMs are empty ``fakeram7_64x256`` cells, as in the kit.
   * - abstract
     - ``tmr.lef``
     - ``CLASS BLOCK`` macro with the pins, per-layer obstructions and an overlap outline (below)
   * - netlist
     - ``tmr.v``
     - the final netlist, scan chains included
   * - parasitics
     - ``tmr_SS.spef``, ``tmr_FF.spef``
     - extracted from the routed layout with the kit's rules
   * - constraints
     - ``tmr_func.sdc``, ``tmr_shift.sdc``
     - the boundary SDC of each mode (``sdc/tmr_func_boundary.sdc``, ``sdc/tmr_shift_boundary.sdc``) in plain SDC commands, headed by the clocks' insertion delay at each corner
   * - timing models
     - ``tmr_SS.lib``, ``tmr_FF.lib``, ``tmr_shift_SS.lib``, ``tmr_shift_FF.lib``
     - Liberty for the functional and the shift mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)

The abstract depends only on the outline, the pins and the grid, so it is the same for every build of a release: ``release/tmr.lef`` is committed, and the sign-off command's rebuilt item holds each build's ``tmr.lef`` to it. The two builds of release 1.1 (release-1.1 and eco-6) wrote byte-identical abstracts. The other views carry figures that move with the detailed route by fractions of a picosecond, so a rebuild does not give them again. From release 1.2 on, the release run's final database is packed into ``release/`` with a manifest of the SHA-256 sum and size of the archive, the GDS and every view, and the release record gives the same sums. A view whose sum differs from the manifest's is not the released one, but for the GDS and the SPEFs, whose writers put the date in them: release-1.2b wrote the LEF, the netlist, the Liberty and the SDC views from the archived database byte for byte as the manifest gives them, and the GDS and the SPEFs with the manifest's sizes and other sums, which its record gives.

The abstract is written from the database, not by the stock abstract writer, which covered the keep-out. Every routing and cut layer from M1 to V8 is obstructed over the whole face, less the keep-out and less the signal pins' shapes. M9 holds only the VDD and VSS straps, which are the supply pins, and is left open between them. The outline less the keep-out is an L-shaped polygon on the ``OVERLAP`` layer. It stands last in the ``OBS`` section because the kit's technology LEF defines no ``OVERLAP`` layer, and OpenROAD drops every obstruction that follows an undefined layer in the same section.

Each Liberty view is written by ``write_timing_model`` from the mode's boundary SDC without its ``set_driving_cell``, so that the parent adds its own driver once, and with the flow's derates (5% on-chip variation, and 10% on the SRAM's delays and on the setup and hold times of its inputs, 55 ps where its typical view gives 50), which the model then carries. The writer's cell area and supply pins are replaced, so each view gives the die area (52,617.704 um²) as its area, a ``voltage_map``, and ``VDD`` and ``VSS`` as ``pg_pin`` groups. There is no typical-corner view.

``make read-views`` reads the set back as a parent level reads it (``scripts/read_views.tcl``): the LEF by a line parser and by OpenROAD with the kit's technology LEF, each Liberty view by a line parser and by OpenSTA in a parent netlist that holds ``tmr`` as one cell, each SDC view against that parent, and the GDS by KLayout. It fails on a missing view, a pin or obstruction in the keep-out, an SDC line that is not a plain SDC command, a Liberty view without scan arcs, and any line that it does not parse. ``make read-views-selftest`` runs it on five bad copies of the views, each of which must fail with its own message. ``make signoff`` runs the views and both targets. In release-1.2b the read-back passed and the self-test caught all five copies.

Outline and pins
----------------

The die is 227.664 by 231.12 um (52,618 um²), fixed at RTL freeze (Specification, RTL freeze), with its origin at the south-west corner. The sides below hold for the macro placed in R0. Each interface is spread over its own span of an edge, and each pin is a 0.084 um deep rectangle at the edge, centred on a track of its layer.

.. list-table:: Signal pins in the abstract of release 1.2, the same as in releases 1.0 and 1.1 (pin centres, um)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
     - Layer
   * - west
     - ``win_*``
     - 131
     - y 4.572 to 114.156
     - M4
   * - west
     - ``tpl_*``
     - 131
     - y 116.988 to 226.524
     - M4
   * - east
     - ``res_*``
     - 66
     - y 58.908 to 205.836, below the keep-out
     - M4
   * - south
     - ``cmd_*``
     - 66
     - x 6.924 to 105.084
     - M5
   * - south
     - ``rst_n``, ``clk``
     - 2
     - x 112.812 and 114.828
     - M5
   * - south
     - ``hresetn``, ``hclk``, ``ahb_*``
     - 88
     - x 122.220 to 187.308
     - M5
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - x 192.444 to 220.716
     - M5

The nine SRAMs lie in the west and north of the block, under its own grid and its M1 to V8 obstruction. In release 1.2's layout the eight window SRAMs stand in two columns of four from x 12.96 to 104.53 um and from y 38.88 up to the north core edge at 228.96, and the template SRAM stands beside them on the north edge, from x 104.544 to 137.794. The parent needs them only as the largest share of the block's power (see Power) and as empty cells in the GDS.

Keep-out and layers
-------------------

The 20 by 20 um box from (207.664, 211.12) to the north-east corner (227.664, 231.12) is reserved for the SoC's process and temperature monitor. It is empty on every layer of the block: placement is blocked there, every routing and cut layer is obstructed, the power grid and the rows stop outside it, and no pin lies beside it. The abstract leaves it out of every obstruction and of the overlap outline, so the parent places the monitor there and routes to it. In release-1.2b the read-back found no pin or obstruction of the abstract in it, and no shape of a layer of the kit's layer table in it in the GDS.

Signals inside the block use M1 to M7, with routing on M2 to M7 and M1 for the cells' pins and rails. M8 and M9 carry only the power grid. Because the abstract obstructs M1 to V8 over the face, the parent can cross the block only on M9, between its straps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Uncertainty, setup and hold
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - 28 ps, 8 ps
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns
     - 75 ps, 8 ps

The two clocks meet inside the block only in two-flop synchronizers and two four-phase handshakes (Clock domains and crossings). The boundary SDCs bound each crossing to one ``clk`` period with ``set_max_delay -ignore_clock_latency 941`` and take it out of the hold check. A parent that times the block flat must keep these exceptions.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion and release
     - Minimum length
     - Timing at the pin
   * - ``rst_n``
     - asserted asynchronously, released through the block's own synchronizer
     - 16 ``clk`` cycles
     - ``set_max_delay -ignore_clock_latency 941`` from the pin, no hold check
   * - ``hresetn``
     - released on an ``hclk`` rising edge
     - 4 ``hclk`` cycles
     - an AHB-Lite input on ``hclk``; the 1.25 ns budget applies to its release

The lengths and their derivation are in Interface, Resets, and in Clock domains and crossings, Minimum lengths. The resets may be applied in any order and may overlap.

``win_tready``, ``tpl_tready``, ``cmd_ready`` and ``res_valid`` fall within three ``clk`` cycles after ``rst_n`` falls, so every partner of the window, template, command and result ports must be reset with ``rst_n`` and stop transferring on it. After a core reset the first beat accepted on each stream starts a new window or template, the first command accepted is the first CU, and a result not accepted before the reset is lost. A source that keeps its position across ``rst_n`` would pair later windows with the wrong commands. After ``rst_n`` rises, ``cmd_ready`` stays low until the core has received the committed configuration from the ``hclk`` side, so ``hclk`` must run before the first command can be accepted. After both resets the core is configured with the registers' reset values once both are released. While ``hresetn`` is low, the register slave answers OKAY with ``ahb_hrdata`` of zero and ignores transfers. A transfer in the first ``hclk`` cycle after ``hresetn`` rises is served.

Port timing
-----------

Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output into 10 fF. A budget is the parent's share of the cycle on a port: for an input, the time from the clock edge at the parent's launching register to the block's pin, and for an output, the time from the block's pin to the parent's capturing register, its setup included. Every minimum delay is 0.

.. list-table:: Budgets of the boundary SDCs
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - ``win_*``, ``tpl_*``
     - ``clk``
     - 375 ps
     - 4 ns
   * - ``cmd_*``
     - ``clk``
     - 470 ps
     - 4 ns
   * - ``res_*``
     - ``clk``
     - 425 ps
     - 4 ns
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1.25 ns
     - 4 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 376.4 ps (40% of the period)
     - 4 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 1 ns (40% of the period)
     - 4 ns
   * - ``scan_en``
     - ``clk`` and ``hclk``
     - held at 0
     - 4 ns (40% of the period) against each clock, and the change must reach every SE pin within 10 ns of the clock edge (``set_max_delay -ignore_clock_latency 10000`` from the port)
   * - ``rst_n``
     - ``clk``
     - maximum delay 941 ps, no hold check
     - the same

The SDCs count each budget from the clock edge at the block's ``clk`` or ``hclk`` pin, and the block closed them against its own registers, which see that edge one insertion delay later. The parent must therefore clock its registers on paths to and from the block one mean insertion delay after the block's clock pin, that is, balanced with the block's registers.

.. list-table:: Insertion delay from the clock pin to the register clock pins (release-1.2b, ps), and the change of the mean with the driving cell from release-1.1
   :header-rows: 1

   * - Clock
     - Corner
     - Register pins
     - Mean
     - Earliest
     - Latest
     - Mean with the SDC's driving cell
     - Change from release-1.1
   * - ``clk``
     - SS
     - 11,697
     - 381.8
     - 342.0
     - 439.8
     - 398.5
     - -14.5 (413.0 in release-1.1)
   * - ``clk``
     - FF
     - 11,697
     - 233.8
     - 205.0
     - 276.8
     - 240.9
     - -10.6 (251.5)
   * - ``hclk``
     - SS
     - 483
     - 184.1
     - 166.3
     - 202.3
     - 212.0
     - -3.2 (215.2)
   * - ``hclk``
     - FF
     - 483
     - 120.4
     - 108.4
     - 133.0
     - 131.5
     - -1.7 (133.2)

The figures were measured in release-1.2b (commit dcb1658, on release 1.2's archived layout) with extracted parasitics and the views' derates, from an ideal edge at the pin and without the SRAM clock pins. The last but one column counts from the edge before the SDC's driving cell, as the flow's budgets did, and agrees with the clock arrival that the sign-off command reports in the same run (398.5 and 240.9 ps for ``clk``, 212.0 and 131.5 ps for ``hclk``). The same figures stand at the head of each SDC view, and the Liberty views carry the ``clk`` tree path as well. release-1.1's figures were measured in the same way in its own release run.

Release 1.2 lowers the insertion delay of ``clk`` from release 1.1's. A parent that was balanced to release-1.1 must clock its registers on paths to and from ``clk`` ports 14.5 ps earlier at SS and 10.6 ps earlier at FF (the means with the driving cell, as the SDC views state them), or lose that much on every input's setup and every output's hold. ``hclk`` moves by less than 3.5 ps. The spread of ``clk`` over every register and SRAM clock pin is 46.1 ps at SS (``scripts/check_clocks.tcl``; 50.4 ps in release-1.1).

Note that outputs counted from the block's clock pin miss their budgets unless the parent's registers are clocked one insertion delay later. Of the sampled ports in release-1.2b (``make read-views``), four outputs miss at SS counted from the pin: ``cmd_ready`` by 222.8 ps, ``res_data[0]`` by 165.8 ps, ``scan_out[0]`` by 145.8 ps and ``win_tready`` by 130.1 ps. With the parent's registers clocked one mean insertion delay later they have 159.0, 216.0, 236.0 and 251.7 ps. At FF every sampled output meets its budget from the pin (``cmd_ready`` by the least, 63.5 ps). Inputs show the same effect on hold: ``win_tdata[0]`` has -284.7 ps of hold at SS counted from the pin and +97.1 ps with the parent's register clocked one insertion delay later.

Hold margin
~~~~~~~~~~~

The block's hold is mended to +6 ps at SS and FF, with a guard of 1.5 ps on the ECO's own reading, in both modes, on extracted parasitics (the ECO stage, ``flow/eco.tcl`` and ``flow/eco_cells.tcl``). The 6 ps are left for the chip's flat timing, in which a block's hold reads a few picoseconds worse than it does alone. release-1.2b reads +20.3 ps at SS, +15.0 ps at TT and +6.1 ps at FF in the functional mode, and +14.8, +11.0 and +6.1 ps in the shift mode, with ``scan_en`` timed in the shift mode. At FF the worst path in both modes runs from ``u_cu_sequencer.template_write[1]`` into the template SRAM's ``addr_in[4]`` and keeps 0.12 ps more than the 6 ps. Two more inputs of the template SRAM lie within 0.4 ps of it (``addr_in[3]`` at +6.33 ps and ``addr_in[0]`` at +6.48 ps). The SRAM's timing view is typical only, and the constraints give its setup and hold times 10% at every corner, so each SRAM input has a hold time of 55 ps where the view gives 50. Release 1.2's ECO stage mended hold with the view's hold times of 50 ps.

Power
-----

The block has one supply, VDD with VSS. Its supply pins are 11 VDD and 11 VSS straps on M9, 1.6 um wide and running north to south, one pair every 21.6 um, with VDD centred at x = 7.36 + 21.6k and VSS at x = 4.16 + 21.6k um (k from 0 to 10). They run from y 2.151 to 228.969 um, except the eastmost pair, which ends at 210.12 below the keep-out. Below M9 the block carries its own mesh (M8 every 21.6 um, M7 every 10.8 um, M5 and M6 every 5.4 um) down to the M1 and M2 rails (``flow/pdn.tcl``).

The parent grid must meet each M9 strap at least every 43.2 um along it. The block's static IR drop was computed with exactly these points as its sources: the first 21.6 um from the strap's south end and then every 43.2 um, five on each strap and 55 on each net. The ``[power]`` table of ``signoff/tmr.toml`` lists them, and ``scripts/power_sources.tcl`` prints them from the power grid. A sparser connection raises the drop inside the block above the figure below.

release-1.2b measured a static IR drop of 1.44% (10.08 mV) on the workload, with 3 mW counted for each SRAM, against the specification's 3% per rail (release-1.1: 1.38%, 9.66 mV, with the same source points). In a hierarchy the drops of the levels add, so the 3% is shared out between them. The block's share stays at 1.62%, as in release 1.0, so the parent's grid from the supply to the straps may use at most the remaining 1.38%; release 1.2 keeps 0.18% of its share in hand.

On the testbench's workload run (Verification, Runs) release-1.2b reports 78.11 mW for the block, of which 37.11 mW in the SRAMs (3 mW for each SRAM counted on top of what its Liberty gives, as the specification asks), 13.36 mW in the clock network and 1.23 mW of leakage; without the SRAMs 40.99 mW (release-1.1: 78.08 mW, 13.34 mW in the clock network; release-1.0: 95.5 mW, 54.3 mW in the SRAMs, 13.4 mW in the clock network). The saving rests on the kit's SRAM power model, which charges its clock-pin energy on every edge that reaches the pin: the SRAM clock gates pass only the edges of cycles in which the SRAM is enabled. The SRAM has a typical-only model, so every figure that rests on it is an estimate: the power, the IR drop, and the clock insertion delays in the part that the SRAM clock pins load.

Scan
----

The block has nine scan chains, stitched by location after global placement. Every flip-flop is an SDFH scan flop, which drives only QN, so each flop inverts the pattern that it shifts and a chain's output is inverted when the chain holds an odd number of flops. SRAMs and clock gates are not scanned. With ``scan_en`` at 1 every flop takes its scan input and each of the 13 clock gates of the registers is open; the 9 SRAM clock gates have their scan enable tied low and follow each SRAM's ``ce`` in shift as in function (Specification, RTL freeze). Both clocks shift at 100 MHz (10 ns).

.. list-table:: Chains of the final netlist (release-1.2b)
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops per chain
   * - 0 to 7
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 1,461 to 1,464
   * - 8
     - ``hclk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 483

A load of the ``clk`` chains takes about 14.6 us, and the floorplan allows at most 1,500 flops a chain (Floorplan, Scan). In release-1.2b a pseudo-random pattern shifted through every chain of the final netlist, 12,180 flops in all, with no wrong bit in 2,992 cycles (``scripts/scan_shift/run.sh``).

.. list-table:: Timing models by mode
   :header-rows: 1

   * - Liberty views
     - Mode
     - SDC view
     - ``scan_en``
   * - ``tmr_SS.lib``, ``tmr_FF.lib``
     - functional, ``clk`` at 941 ps and ``hclk`` at 2.5 ns
     - ``tmr_func.sdc``
     - held at 0, no arcs
   * - ``tmr_shift_SS.lib``, ``tmr_shift_FF.lib``
     - scan at 10 ns on both clocks, shift and capture
     - ``tmr_shift.sdc``
     - free, with setup and hold arcs on ``clk`` and ``hclk``

``scan_en`` reaches every scan flop and clock gate, and its path is long. The shift SDC leaves it free and times its change to the SE pin of each of the 12,180 scan flops and the 13 register clock gates. Its budgets of 4 ns against ``clk`` and against ``hclk`` would each reach the registers of the other clock, where the 941 ps bound on the crossings would apply, so one bound of 10 ns from the port takes the place of both budgets' setup checks. Hold keeps the normal check against each budget's own clock. The routing stage and the ECO stage repair hold with ``scan_en`` free as well as held. release-1.2b signs the path off in the shift mode: hold at every SE pin is at least the mode's worst, +14.8 ps at SS, +11.0 ps at TT and +6.1 ps at FF, and setup at least the mode's worst of +280.0 ps at SS. The shift views give ``scan_en`` up to 2,076.7 ps of setup and 317.8 ps of hold against ``clk`` at SS (1,607.2 and 193.0 ps at FF), so it must settle that long before the next ``clk`` edge and hold that long after it.

Spare cells
-----------

From release 1.2 the block carries groups of spare cells for changes made by metal and vias alone, such as a silicon stepping. There are 103 groups of 22 RVT cells each, 2,266 spare cells and 103 tie-low cells in all, spread over the rows on a grid of about 20 um, so that every row site lies within 15 um of a group (Floorplan, Spare cells). Groups stand in the west strip, in the channel between the SRAM columns, beside the template SRAM, in the band under the SRAM wall and over the logic to the east. None stands over a macro, its halo or the keep-out.

Each group holds two inverters, two buffers, NAND, NOR, AND and OR cells of two, three and four inputs, an AO21, an OA21, an AOI22, an OAI22, an XOR and an XNOR. Every input of a group is held at 0 by the group's own ``TIELOx1``, and every output is open. The instances are named ``spare_gNN_KIND_N`` and keep their names, masters and places in every stage.

A metal-only change takes spares of the groups nearest the logic that it changes. It moves the chosen spares' inputs from the tie net to the nets of the new logic, connects their outputs to the pins that the change moves, and routes only those nets again, so that the base layers stay those of the archived release layout (Hand-off views). No group holds a flip-flop, so a fix that needs a new register is not a metal-only change for this block and needs a new layout.

The archived database holds the wires as the detailed router left them. The router cuts a wire where it crosses a boundary of one of its workers, and where such a cut end lies on a pin of the wire's own net, a later detailed route of the database can stop on that pin with DRT-1231 (pin without access point). Before routing the changed nets, a metal-only change therefore joins the two pieces at every such end that the router truncated with ``flow/eco_join_cuts.py``, which keeps every shape, as the ECO stage of the release flow does. Release 1.2's ECO stage joined 12 such ends on 11 nets, and its archived layout has none left.

What was not checked
--------------------

The sign-off command prints a note wherever a check left something out or rests on an estimate. The notes of release-1.2b are these:

.. list-table::
   :header-rows: 1

   * - Check
     - What it left out
   * - drc
     - The deck ran on 111 of the die's 552 windows, drawn by the command's seed, so the "0 markers" of release-1.2b hold for those windows only; the rest of the die was not checked on this layout. On release-1.1's layout, further runs of the drc check with other seeds raised the windows checked to 355 of 552 (64.3%) (drc-seeds-1), each with 0 markers outside the stock rules. The SRAMs are black boxes taken as their LEF pins. 68,410 markers lie in 16 rules that stock blocks of the kit break too, and are not judged.
   * - lvs
     - The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins and no device was extracted, so the check shows connectivity only. The SRAMs are black boxes taken as their LEF pins.
   * - equiv, rtl
     - The final netlist was compared with the synthesized netlist and with the RTL with ``scan_en`` at 0 only, and the nine ``scan_out`` ports were not compared. The comparison with the RTL is not a full proof: 84 of its 40,212 compare points rest on 20,000 random cycles. The command names three of them, bits 15 to 17 of engine 0's scaled cost (``gen_engine[0].u_cost_engine.scaled``).
   * - structure
     - 67 unread inputs are listed as allowed: the ports that the interface document names as ignored.
   * - power, ir
     - The activity comes from a simulation without cell delays, so glitch power is left out. The SRAM's power is only what its typical Liberty gives, with 3 mW for each SRAM added as the specification asks, so power and IR drop are estimates. The drop is static, with ideal supplies at the 55 points of each net given above.
   * - slack, corners
     - Every path that touches an SRAM is an estimate, since the SRAM's timing view is typical only; the constraints give its delays and the setup and hold times of its inputs 10% at every corner. One set of RC rules serves the slow and the fast corner.
   * - crossings
     - Only the structure of each crossing was checked. Gray coding, pulse widths and the data's stability are left to the testbench. ``scan_en`` and ``scan_in[0]`` to ``scan_in[8]`` are taken as 0, so paths along the scan chains are not searched, and an input that the SDC times against a clock is taken as synchronous unless a crossing names it.
   * - constrained
     - ``rst_n`` and ``scan_en`` are timed by ``set_max_delay`` alone, with no port budget for their setup.
   * - electrical
     - Neither Liberty nor the SDC limits fanout, so no fanout was judged.
   * - routing
     - Nets with a non-default rule were held to the LEF's spacing, not to the rule's own.
   * - mutants
     - Six mutants survive, three of the whole draw and three of the control draw (Verification, Mutant survivors).
   * - record
     - The command wrote 14 figures to ``runs/signoff.csv`` and compared none of them.

Further items that no check covered:

- The functional SDC holds ``scan_en`` at 0. Its path is signed off in the shift mode (Scan).
- The views carry the block's own derates. A parent that derates the block's arcs again counts them twice, so the ``tmr`` cell must be left out of the parent's cell derates.
- The model writer gives one delay table for each output arc, so the output hold margins come from late delays and are optimistic by the early-to-late spread, which was not measured.
- The LEF was read by OpenROAD and by the project's parser only. No parent has been placed or routed with it, and no flat timing of a parent with the block has been run.
- The SS and FF SPEFs come from one extraction, since the kit's rules have a single corner. The read-back read only the SPEF headers and the module line of the netlist.
- The GDS holds two layers outside the kit's layer table, written by the finishing stage and left in place: the die outline on 235/0 and, on 31/0, the placement blockage over the keep-out.
- The IR drop and the power figure count 3 mW for each SRAM on top of its Liberty, as the specification asks, while the flow's own power step gives the nine SRAMs 9.7 mW together from their Liberty alone (release-1.2b). Both rest on the typical-only SRAM model.
