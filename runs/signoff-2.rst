Second whole sign-off (signoff-2)
=================================

``make signoff`` at commit e10e38e: the final database of route-2 with the ECO stage of that commit (eco-2), the sign-off command on the routed design in both modes at SS, TT and FF with extracted parasitics (6 cores), beside the project's checks of the final layout.

ECO stage (eco-2)
-----------------

As eco-1, and after the setup repair it makes the leaf buffer of the register clock pins within 12% of the worst slow-corner clock-pin slew SLVT, and the drivers of pins over their Liberty slew limit SLVT, before the hold mending::

    eco: round 1, 131 threshold swaps for setup, 0 resized cells put back, setup 10.0 ps
    eco: worst register clock-pin slew 79.7 ps at the slow corner, 1 leaf buffers made SLVT
    eco: 44 drivers of pins over their slew limit made SLVT, 7 pins still over at the slow corner
    eco: func, 1 cells slowed for hold, hold 2.6 ps fast, 5.9 ps slow
    eco: 177 threshold swaps made in the routed database, every wire kept

The command
-----------

::

    SIGNOFF OPEN tmr (not signed off): 26 passed; open: clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    OPEN  clocks       14 of 16 items passed, 1531 s
            fail slew/func/TT: 64.688 ps (at most 60), u_window_ingest.gen_window.second_part[64]$_DFF_P_/CLK; 2 of 12179 pins over
            fail slew/shift/TT: (the same)
    OPEN  electrical   7 of 13 items passed, 971 s
            fail slew/func/SS: 7 pins over; worst u_compensation_unit.product_square_low[46]$_DFF_P_/D 11.58 ns (at most 0.32), ...
            fail slew/func/TT: 7 pins over; ...
            fail slew/func/FF: 5 pins over; ...
            (and the same three in shift)

The seven pins at SS: the four ``product_square_low`` flops on the constant net of the one tie cell (11.58 ns), and ``_168412_/A2``, ``_168410_/A2`` and ``_168415_/A2`` at 0.391, 0.380 and 0.377 ns. The ECO's swaps took the data-slew misses at SS from 325 pins to 7 and the worst clock pin from 67.1 to 64.7 ps; what is left needs larger cells or more tie cells, and so a new placement and route.

Main figures::

    setup_slack_func_SS_ns=0.009958  hold_slack_func_FF_ns=0.002617  hold_slack_func_SS_ns=0.00433
    setup_slack_shift_SS_ns=0.322918 hold_slack_shift_FF_ns=0.002617
    placed_cells=125170 cell_area_um2=15591.9 utilisation_pct=58.8 die_area_um2=52617.7
    wire_length_um=886900 router_violations=0 drc_violations=0 drc_stock_markers=66514
    power_mw=95.23 (macros 54.30, clock 13.31, leakage 1.24) ir_drop_pct=1.62 ir_drop_mv=11.35
    clock_latency_ns=0.360 clock_skew_ns=0.093 port_skew_ns=0.020 clock_slew_ps=64.7
    lines_percent=99.85 branches_percent=99.68 mutants_percent=90 control_mutants_percent=85

The project's checks
--------------------

final-check (floorplan, outline, keep-out, pins, grid, layers, placement, chains on the routed database) and its self-test, clocks (clk skew 100.2 ps at SS and 61.2 ps at FF over 11,705 clock pins, insertion 343 to 443 ps at SS), engine loops (accumulate +64.1 ps, compare +18.2 ps, terminate +684.2 ps at SS), SLVT share, the self-test of these three, the scan shift through every chain of the final netlist (chains of 1,461 to 1,464 flops on clk and 483 on hclk, 12,179 flops, 0 wrong bits in 2,992 cycles, 472 s), the scan shift's self-test (every planted bad input failed, 502 s), the step latency and four-state simulations and their self-tests: all passed. The steps' summary line::

    signoff: 14 passed, 1 failed (failed: command)

where the command's step passes only on SIGNOFF PASS.

Weaknesses seen in this run
---------------------------

- The finishing stage's own slack lines (``finish slow: setup 133.9 ps ... hold -32.3 ps``) are read after an extraction that the timer never receives, so they are without wire parasitics and disagree with sign-off; only the sign-off figures above count.
- The ECO's clock-slew rule works from slow-corner slews, since its session does not load the typical corner that sign-off holds to 60 ps; it brought the worst pin from 67.1 to 64.7 ps, not under the limit.
