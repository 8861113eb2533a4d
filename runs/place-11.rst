Placement and clock tree of the select registers' RTL (place-11, cts-3)
=======================================================================

Stages: ``make place`` and ``make cts`` from synthesis, at commit 9c7bbe9 for the RTL and placement and a5a00bc for the clock stage, 8 threads.

Outline
-------

The RTL change (one select register per row aligner) shrank the synthesized cells from 13,336.7 to 13,178.9 um², and the floorplan stage, which then still derived the outline from synthesis, gave a core of 224.21 x 224.64 um::

    floorplan: cells 13178.9 um2, macros 14004.9 um2, core 224.21 x 224.64 um, utilization 54.0%

The run was stopped, and ``flow/floorplan.tcl`` now sets the outline frozen at RTL freeze::

    floorplan: cells 13178.9 um2, macros 14004.9 um2, core 223.34 x 226.80 um, utilization 53.7%

Select registers
----------------

In the first placement of the new netlist the two select registers sat next to the mask registers, (131.7, 85.0) and (59.5, 68.0), because global placement weighs their wide output nets too lightly. ``flow/place.tcl`` now moves each to the centre of its loads before the chains are stitched::

    place: u_step_controller.read_source0$_DFF_P_ moved to the centre of its 6 loads, 58.4 132.7
    place: u_step_controller.read_source1$_DFF_P_ moved to the centre of its 6 loads, 56.5 146.2

Before the RTL change, placement alone was tried on the place-10 database: the two mask registers moved into the channel at (58, 130) left -155.0 and -153.8 ps on their other loads (the SRAM enables among them) and -60.5 ps into one mask register, and repair then bought it back to +16.6 ps at placement, where the long wires do not show.

Placement::

    4_place: cells 115957, cell area 14575.4 um2, slvt 0.2%, worst setup slack 10.4 ps, tns 0.0 ps, worst hold slack -11.2 ps

The floorplan check passed on it, with chains of 1,461 to 1,464 flops on ``clk`` and 483 on ``hclk``, and so did its self-test with the two new planted faults (a chain over the limit, chains more than 8 flops apart).

Clock tree
----------

The first tree (cts-3a) failed the clock check that the make rule now runs on placement parasitics, before routing::

    check_clocks func slow: clock pin gen_engine[7].u_cost_engine.scaled[26]$_DFFE_PP_/CLK slew 76.4 ps over 60.0 ps

The tree builder had hung that register straight on a branch buffer of the engine's gated clock, 63 um away. The leaf splitting that the stage had gained for the long window-ingest leaves of route-3 found no leaf wider than 30 um, so it was widened into a rule of reach: every clock pin more than 30 um from its buffer gets a leaf buffer of its own beside it. The second tree (cts-3)::

    cts: 2 leaf buffers added to keep every clock pin within 30 um of its buffer
    cts: after repair slow: setup 10.0 ps, tns 0.0 ps, hold 16.8 ps, hold tns 0.0 ps
    cts: after repair fast: setup 201.0 ps, tns 0.0 ps, hold 9.5 ps, hold tns 0.0 ps
    check_clocks func slow: clk clock-pin slew worst 40.4 ps at gen_engine[1].u_cost_engine.difference_template[26]$_DFF_P_/CLK, 0 of 11706 pins over 60.0 ps
    check_clocks func typical: clk clock-pin slew worst 32.6 ps ...
    check_clocks func fast: clk clock-pin slew worst 29.3 ps ...

On placement parasitics the insertion delay of ``clk`` at SS runs from 363.9 to 464.3 ps (skew 100.4 ps). The nine SRAM clock pins are latest (431.3 to 464.3 ps), the registers run from 363.9 to 442.0 ps, and the earliest register is the one now on its own leaf. Figures on extracted wires are in the sign-off record.

Not checked: the first tree's figures were overwritten by the second and are quoted from the stage's log as read during the run.
