First whole sign-off (signoff-1)
================================

``make signoff`` at commit 2f0b24f with working-copy changes to the project's checks (below), on the final database of route-2 and eco-1: the sign-off command on the routed design in both modes at SS, TT and FF with extracted parasitics, beside the project's checks of the final layout. 6 cores for the command; 2,359 s.

The command
-----------

Verdict::

    SIGNOFF FAIL tmr (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings,
    placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, sdc,
    constrained, exceptions, record; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every check in the failed list failed only on its own item ``pending/*``, for instance::

    FAIL  slack        36 of 37 items passed, 953 s
            fail pending/*: nothing fails under the pending row tmr:slack: remove the row

that is, the pending list still held rows, written before any routed database existed, under which nothing failed any more. Those rows are removed. What did fail::

    OPEN  clocks       14 of 16 items passed, 1532 s
            fail slew/func/TT: 67.112 ps (at most 60), u_window_ingest.gen_window.second_part[64]$_DFF_P_/CLK; 2 of 12179 pins over
            fail slew/shift/TT: 67.112 ps (at most 60), u_window_ingest.gen_window.second_part[64]$_DFF_P_/CLK; 2 of 12179 pins over
    OPEN  electrical   7 of 13 items passed, 951 s
            fail slew/func/SS: 325 pins over; worst u_compensation_unit.product_square_low[46]$_DFF_P_/D 11.58 ns (at most 0.32), ...
            fail slew/func/TT: 7 pins over; ...
            fail slew/func/FF: 8 pins over; ...
            (and the same three in shift)

Main figures (``runs/signoff.csv`` holds the recorded ones)::

    setup_slack_func_SS_ns=0.009958  hold_slack_func_FF_ns=0.002617  hold_slack_func_SS_ns=0.006159
    setup_slack_shift_SS_ns=0.324738 hold_slack_shift_FF_ns=0.002617
    placed_cells=125170 cell_area_um2=15591.9 utilisation_pct=58.8 die_area_um2=52617.7
    wire_length_um=886900 vias=1341528 router_violations=0 drc_violations=0 drc_stock_markers=66514
    power_mw=95.23 (macros 54.30, clock 13.31, leakage 1.24) ir_drop_pct=1.62 ir_drop_mv=11.35
    clock_latency_ns=0.360 clock_skew_ns=0.104 port_skew_ns=0.020 clock_slew_ps=67.1
    lines_percent=99.85 branches_percent=99.68 mutants_percent=90 control_mutants_percent=85

DRC ran the flow's deck on 111 of the die's 552 windows of 10 um; LVS traced metal and vias to every pin, with the SRAMs as black boxes. Power and IR drop are estimates, since the SRAM model carries only Liberty's figures and the 3 mW a macro of the specification.

Diagnosis of the two open checks
--------------------------------

- Electrical: synthesis maps every constant to one ``TIELOx1`` (``hilomap -singleton``), and the flow has no tie-fanout repair, so one cell at the west edge drives 709 pins: the template SRAM's unused write-data and mask bits and four ``product_square_low`` flops of the compensation unit. The 11.58 ns at those flops is that net's wire. The other misses, up to 0.416 ns at SS, are cells driving long wires (19 to 20 fF from an AO21x1) whose sizes the routing stage chose on global-route parasitics, which read 67 ps less delay than extraction on the worst path (eco-1).
- Clocks: two register clock pins under one leaf buffer of the window ingest reach 67.1 ps at TT, against 60.

The project's checks
--------------------

Passed: views, clocks (clk skew 111.4 ps slow and 65.3 ps fast over 11,705 clock pins, insertion 343 to 454 ps slow; hclk skew 4.4 ps; worst tree slew 155.8 ps at the root buffer's input, no clock-path limit in the SDC), SLVT share (0.9%), back-end checks' self-test, step latency and its self-test, four-state simulation and its self-test.

Failed in this run, each a fault of the check or of the run, then mended and run again alone on the same database:

- final-check: the utilization counted the 656,510 fill cells (95.5%), and the routing-layer part called a method that an odb wire does not have. Fill is now left out and the wires are read with a wire decoder; run again: every item passes or is listed (placed utilization 58.8%, no signal wire above M7).
- final-check-selftest: its script was being edited while it ran. Run again: the check failed on every planted fault, the new one (a signal wire on M8) included.
- engine-loops: it extracted parasitics but never gave them to the timer, so every path was timed without them (16,174 faults). It now reads them back through a SPEF; run again: PASS, accumulate +64.1 ps, compare +18.2 ps, terminate +684.2 ps at the slow corner.
- scan-shift and scan-shift-selftest: the ECO script had been edited meanwhile, so make began to rebuild the ECO stage under them and stopped. They run again on the final netlist of the next run.
