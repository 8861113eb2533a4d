Release run 1.0 (release-1.0)
=============================

``make signoff`` on a fresh clone of commit 2ee3c4a with an empty ``build/`` (a link to an empty folder under ``/var/cache``), 8 threads for the flow and 6 cores for the sign-off command. The run started at 23:30 and ended at 03:40 (4 h 10 min). Later commits change documents and run records only, so the run holds for them too.

Every stage was built from the checkout: synthesis, floorplan, power grid, scan, placement, clock tree, routing, the ECO stage with its buffers, fill and GDS, the hand-off views and their read-back, the sign-off command in both modes at SS, TT and FF, and the project's checks of the final layout.

Verdict
-------

::

    SIGNOFF PASS tmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_cu=288 synth_cells=1.1308e+05 die_area_um2=52618 core_area_um2=50654
      cell_area_um2=15683 wire_length_um=8.8721e+05 power_mw=95.522 period_ns=0.941
      setup_slack_ns=0.016981 hold_slack_ns=0.007413 timed_endpoints=52296 exceptions=14
      excepted_endpoints=852 max_delays_ns=0.941

Flow
----

The databases of synthesis, floorplan, power grid, scan, placement and clock tree are byte for byte those of the earlier build at the same stage inputs (place-11, cts-3), and so are the global-route guides. The detailed router is not: its first pass ended with 41,419 markers against route-6's 41,450, it reached 0 markers after 1 h 13 min (peak 42.9 GB), and the routed wire length is 887,147 um (route-6: 887,092 um).

::

    route: global, repaired slow: setup 11.4 ps, tns 0.0 ps, hold 17.3 ps, hold tns 0.0 ps
    route: global, repaired fast: setup 185.8 ps, tns 0.0 ps, hold 8.3 ps, hold tns 0.0 ps
    route: 0 violations after detailed routing
    route: detailed, extracted slow: setup -64.8 ps, tns -3063.3 ps, hold -13.2 ps, hold tns -13.2 ps
    route: detailed, extracted fast: setup 214.9 ps, tns 0.0 ps, hold -7.7 ps, hold tns -7.7 ps
    eco: round 1, 180 threshold swaps for setup, 0 resized cells put back, setup 16.8 ps
    eco: func, 1 cells slowed for hold, hold -3.8 ps fast, 0.1 ps slow
    eco cells: BUFx4f_ASAP7_75t_R on net3023 for 32 loads at (184.7, 155.9), slew over 288 ps, setup slack of the loads no setup check
    eco cells: _081390_ near its capacitance limit, left as it is: its loads have 39.0 ps of setup slack
    eco cells: BUFx2_ASAP7_75t_R on net780 for 1 loads at (74.8, 13.9), func hold -3.8 ps
    eco cells: 11 buffers added, 3 pins over 90% of the slew limit, 3 over 90% of the capacitance limit
    eco cells: buffered, estimated slow: setup 16.8 ps, tns 0.0 ps, hold 11.0 ps, hold tns 0.0 ps
    eco cells: buffered, estimated fast: setup 214.9 ps, tns 0.0 ps, hold 7.0 ps, hold tns 0.0 ps
    eco cells: 22 nets to route again
    [INFO DRT-0199]   Number of violations = 241.
    [INFO DRT-0199]   Number of violations = 0.
    eco cells: 0 markers and 0 unrouted nets after detailed routing
    finish slow: setup 17.0 ps, tns 0.0 ps, hold 10.9 ps, hold tns 0.0 ps
    finish fast: setup 214.9 ps, tns 0.0 ps, hold 7.0 ps, hold tns 0.0 ps

The ECO's router took 30 minutes (five passes, peak 43.7 GB) and the wire length came to 887,206 um. On this route the over-loaded driver of route-6 read just under its capacitance limit in the flow's session, and its loads had 39.0 ps of setup slack, so the ECO left it as it was. The sign-off command found no pin over a limit.

The build step took 10,827 s (3 h 00 min), of which the routing stage 2 h 00 min and the ECO stage 42 min. The views took 624 s.

Main figures
------------

``report.json`` of the run::

    setup_slack_func_SS_ns=0.016981   hold_slack_func_SS_ns=0.0109
    setup_slack_func_TT_ns=0.150902   hold_slack_func_TT_ns=0.009601
    setup_slack_func_FF_ns=0.206002   hold_slack_func_FF_ns=0.007413
    setup_slack_shift_SS_ns=0.301779  hold_slack_shift_FF_ns=0.007413
    clock_slew_ps=50.033  clock_skew_ns=0.094842  clock_latency_ns=0.356101  port_skew_ns=0.021726
    placed_cells=126327  cell_area_um2=15683.3  utilisation_pct=58.98  die_area_um2=52617.7
    wire_length_um=887206  router_violations=0  drc_violations=0
    power_mw=95.52 (macro_power_mw=54.30)  ir_drop_pct=1.621 (11.35 mV)
    lines_percent=99.85  branches_percent=99.68  mutants 90% and 85% (control)
    synth_cells=113082  registers=12180

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (route-6, eco-3)
     - release-1.0
   * - setup, func SS
     - +10.0 ps
     - +17.0 ps
   * - hold, SS, TT and FF
     - +9.6, +5.6 and -0.157 ps
     - +10.9, +9.6 and +7.4 ps
   * - pins over a slew or capacitance limit
     - 16 SE pins (slew) and one driver (load), at FF
     - none
   * - clock-pin slew at TT
     - 50.5 ps
     - 50.0 ps
   * - clock skew (the command's)
     - 89.7 ps
     - 94.8 ps
   * - placed cells
     - 126,316
     - 126,327
   * - power, IR drop
     - 95.5 mW, 1.62%
     - 95.5 mW, 1.62%

The project's checks
--------------------

::

    signoff: build passed (10827 s)
    signoff: views passed (624 s)
    signoff: read-views passed (7 s)
    signoff: read-views-selftest passed (39 s)
    signoff: final-check passed (251 s)
    signoff: final-check-selftest passed (152 s)
    signoff: clocks passed (528 s)
    signoff: engine-loops passed (185 s)
    signoff: slvt passed (9 s)
    signoff: backend-checks-selftest passed (1119 s)
    signoff: scan-shift passed (507 s)
    signoff: scan-shift-selftest passed (544 s)
    signoff: latency passed (52 s)
    signoff: latency-selftest passed (69 s)
    signoff: fourstate passed (1 s)
    signoff: fourstate-selftest passed (0 s)
    signoff: command passed (4087 s)
    verdict: SIGNOFF PASS tmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record, exit 0
    signoff: 17 passed, 0 failed

The scan shift compared every chain of the final netlist with no wrong bit (``scan_shift: PASS, 12180 flops in 9 chains, 2992 cycles``), and the latency check measured 10 cycles as the largest step latency on every run.

Clock tree (``scripts/check_clocks.tcl``, extracted, func)::

    check_clocks func slow: clk clock-pin slew worst 55.9 ps at gen_engine[1].u_cost_engine.difference_template[26]$_DFF_P_/CLK, 0 of 11706 pins over 60.0 ps
    check_clocks func slow: clk, 17651 tree pins, 11706 clock pins, insertion 320.2 to 421.0 ps (mean 380.4, early mean 331.8), skew 100.8 ps, ...
    check_clocks func typical: clk clock-pin slew worst 50.0 ps at gen_engine[1].u_cost_engine.difference_template[26]$_DFF_P_/CLK, 0 of 11706 pins over 60.0 ps
    check_clocks func fast: clk clock-pin slew worst 48.6 ps at gen_engine[1].u_cost_engine.difference_template[26]$_DFF_P_/CLK, 0 of 11706 pins over 60.0 ps

Engine loops (``scripts/check_engine_loops.tcl``)::

    check_engine_loops: accumulate worst slack 125.5 ps, engine 1, ...
    check_engine_loops: compare worst slack 53.5 ps, engine 4, ...
    check_engine_loops: terminate worst slack 299.8 ps, engine 4, ...
    check_engine_loops: PASS

SLVT share (``scripts/check_slvt.tcl``)::

    check_slvt: 126327 cells, LVT 34244, RVT 90447, SLVT 1636 (1.3%, limit 32.0%)

Floorplan check on the routed database: every item passed, with chains of 1,461 to 1,464 flops on ``clk`` (within 3 of each other) and 483 on ``hclk``, and a placed utilization of 59.0%.

Views
-----

The read-back passed and its self-test caught all five bad copies. The abstract's size, pins, pin sides and obstructions equal views-2's, since the floorplan and pins are unchanged. The insertion delays moved by at most 6.2 ps against views-2::

    sdc: tmr_func.sdc insertion of clk at SS: mean 320.0 ps (245.0 to 382.0 ps over 11697 register clock pins), 356.1 ps with the driving cell
    sdc: tmr_func.sdc insertion of clk at FF: mean 196.8 ps (149.4 to 247.1 ps over 11697 register clock pins), 210.3 ps with the driving cell
    sdc: tmr_func.sdc insertion of hclk at SS: mean 186.2 ps (169.4 to 202.6 ps over 483 register clock pins), 214.3 ps with the driving cell
    sdc: tmr_func.sdc insertion of hclk at FF: mean 121.5 ps (110.4 to 132.5 ps over 483 register clock pins), 132.9 ps with the driving cell
    figures: commands south cmd_ready     clock-to-output   598.8 at 10 fF budget  470.0 margin setup  -155.8 /   164.2 hold   590.8 /   270.8
    figures: scan0    south scan_in[0]    setup  -190.3 hold   233.7 budget  376.4 margin setup   726.9 /   406.9 hold  -241.7 /    78.3
    read_views: PASS

Against the README
------------------

The README's table and status, and the integration notes' figures that name release-1.0, were written from this run's report, step logs and read-back. Before this run they gave signoff-3 and views-2, and each figure that the run changed was corrected from the run: setup at SS (+10.0 to +17.0 ps), hold (+9.6, +5.6 and -0.157 ps to +10.9, +9.6 and +7.4 ps), the slew and load misses (none now), the clock-pin slew (50.5 to 50.0 ps at TT), the command's skew (89.7 to 94.8 ps), the placed cells (126,316 to 126,327), the wire length, the insertion delays and the sampled port margins.

Not checked
-----------

The run does not repeat route-6 exactly: the databases up to global routing are identical, but the detailed router's result differs slightly between the two runs at the same thread count. A rebuild therefore gives a layout of the same quality, not the same bits. The SRAM's typical-only model makes power, IR drop and the paths that touch an SRAM estimates.

