Third whole sign-off (signoff-3)
================================

``make signoff`` at commit 2fdf690 (every stage input as in f061b18): the ECO and finishing stages on route-6 (eco-3, runs/route-6.rst), the hand-off views and their read-back (views-2), the sign-off command on the routed design in both modes at SS, TT and FF with extracted parasitics (6 cores), and the project's checks of the final layout. The build folder kept its stages up to route-6, so the run did not start from an empty ``build/``.

The command
-----------

::

    SIGNOFF FAIL tmr (not signed off): 25 passed; failed: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  electrical   9 of 13 items passed, 943 s
            fail capacitance/func/FF: 1 pins over; worst _149136_/Y 23.08 fF (at most 23.04)
            fail capacitance/shift/FF: (the same)
            fail slew/func/FF: 16 pins over; worst u_template_queue.gen_taps[1].stage[6][33]$_DFF_P_/SE 0.3341 ns (at most 0.32), ...
            fail slew/shift/FF: (the same)
    FAIL  slack        34 of 36 items passed, 946 s
            fail hold/func/FF: -0.000157 ns (at least 0), scan_in[1] to u_step_controller.gen_machine[1].option_skip_q[29]$_DFF_P_/SI; 1 of 26031 endpoints miss
            fail hold/shift/FF: (the same)
    FAIL  clocks       16 of 17 items passed, 1339 s
            fail pending/slew/*: nothing fails under the pending row tmr:clocks:slew/*: remove the row

The clocks item failed only because ``signoff/pending`` still listed the clock-pin slew of signoff-2, which the new tree has fixed. The three fast-corner misses of slack and electrical were not listed when the run started. ``signoff/pending`` now lists them with their causes and no longer lists the clock-pin slew or the scan chain length. A run of the three items alone with that file (``signoff run --only slack,clocks,electrical``) is quoted at the end.

Main figures (``report.json``)::

    setup_slack_func_SS_ns=0.010006   hold_slack_func_SS_ns=0.009581
    setup_slack_func_TT_ns=0.152994   hold_slack_func_TT_ns=0.005563
    setup_slack_func_FF_ns=0.205099   hold_slack_func_FF_ns=-0.000157
    setup_slack_shift_SS_ns=0.304351  hold_slack_shift_FF_ns=-0.000157
    clock_slew_ps=50.488  clock_skew_ns=0.089701  clock_latency_ns=0.355711  port_skew_ns=0.022160
    placed_cells=126316  cell_area_um2=15682.4  utilisation_pct=58.97  die_area_um2=52617.7
    wire_length_um=887092  router_violations=0  drc_violations=0
    power_mw=95.52 (macro_power_mw=54.30)  ir_drop_pct=1.621 (11.35 mV)
    lines_percent=99.85  branches_percent=99.68  mutants 90% and 85% (control)
    synth_cells=113082  registers=12180

Every other item passed: lock, size, structure, design, bench, coverage, equivalence (6 of 6, with the new select registers), crossings, gate-level simulation (22 of 22), LVS with the SRAMs as black boxes, grid, power, placement, macros, RTL, parasitics, corners, IR drop, mutants, DRC (0 markers outside the 15 stock rules on 111 of 552 windows), constrained, exceptions and SDC.

Against signoff-2
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (route-2, eco-2)
     - signoff-3 (route-6, eco-3)
   * - setup, func SS
     - +9.96 ps
     - +10.01 ps
   * - hold, SS and FF
     - +4.3 and +2.6 ps
     - +9.6 and -0.157 ps
   * - worst clock-pin slew at TT
     - 64.7 ps (2 pins over 60)
     - 50.5 ps
   * - data slew over Liberty's limit
     - 7 pins at SS, TT and FF, worst 11.58 ns (a tie net)
     - 16 scan-enable pins at FF only, 0.334 ns
   * - clock skew (the command's)
     - 93 ps
     - 89.7 ps
   * - placed cells, cell area
     - 125,170, 15,591.9 um²
     - 126,316, 15,682.4 um²
   * - power, IR drop
     - 95.2 mW, 1.62%
     - 95.5 mW, 1.62%

The tie cells of dd09eca removed the 11.58 ns tie net, and the tree's leaf reach took the clock pins under the limit at every corner. What is left is new: 16 scan-enable pins in the template queue's taps read 0.334 ns at FF, where a session of the project's own with the FF libraries, the shift constraints and the finishing stage's SPEF reads 27 ps at the output of their driver (wire3033), so that miss is not yet understood; one AOI21x1 of SLVT, made so by the routing stage's repair, carries 0.04 fF over its limit at FF, and one scan input's hold at FF moved by 0.16 ps.

The project's checks
--------------------

Clock tree (``scripts/check_clocks.tcl``, extracted, func)::

    check_clocks func slow: clk clock-pin slew worst 56.1 ps at gen_engine[1].u_cost_engine.difference_template[26]$_DFF_P_/CLK, 0 of 11706 pins over 60.0 ps
    check_clocks func typical: clk clock-pin slew worst 50.5 ps ...
    check_clocks func fast: clk clock-pin slew worst 49.0 ps ...
    check_clocks func slow: clk, 17651 tree pins, 11706 clock pins, insertion 319.7 to 420.9 ps (mean 380.0, early mean 331.4), skew 101.2 ps
    check_clocks func slow: clk insertion of u_window_store SRAM, 8 pins, 390.1 to 420.9 ps (mean 408.9)
    check_clocks func slow: clk insertion of gen_engine[*] gated, 2808 pins, 319.7 to 398.6 ps (mean 378.0)

The spread of 101.2 ps over all clock pins at SS is set at both ends by single groups: the SRAM clock pins come latest, 29 ps after the mean register on average, and the earliest pin is the engine register that the tree builder had hung on a branch buffer and that now has a leaf buffer of its own beside that branch. It was not brought within 60 ps. The sign-off command, which counts only the registers that exchange data, gives 89.7 ps. doc/floorplan.rst states what the late SRAM clocks give and take.

Engine loops (``build/flow/checks/engine_loops.txt``, SS, func, extracted; no exception of either mode touches a loop)::

    engine  loop         pairs  below 50 ps  slack ps
    1       accumulate     190            0     125.4
    4       compare         57            0      53.4
    4       terminate       55            0     299.8
    check_engine_loops: PASS

SLVT share 1.3% (1,641 of 126,316 cells). The scan shift ran through every chain of the final netlist with no wrong bit. Every project step passed, and the run ended on the command's step alone::

    signoff: build passed (334 s)
    signoff: views passed (607 s)
    signoff: read-views passed (7 s)
    signoff: read-views-selftest passed (35 s)
    signoff: final-check passed (224 s)
    signoff: final-check-selftest passed (123 s)
    signoff: clocks passed (456 s)
    signoff: engine-loops passed (171 s)
    signoff: slvt passed (8 s)
    signoff: backend-checks-selftest passed (1009 s)
    signoff: scan-shift passed (342 s)
    signoff: scan-shift-selftest passed (362 s)
    signoff: latency passed (1 s)
    signoff: latency-selftest passed (48 s)
    signoff: fourstate passed (1 s)
    signoff: fourstate-selftest passed (0 s)
    signoff: command FAILED (3394 s), last lines of build/signoff-steps/command.log:
    signoff: 16 passed, 1 failed (failed: command)


The flow's own slack lines
--------------------------

The finishing stage now reads its extracted SPEF before it reports. Against the command, one corner at a time:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flow/finish.tcl`` (both corners in one session)
     - sign-off command
   * - setup, SS
     - +10.0 ps
     - +10.01 ps
   * - setup, FF
     - +215.0 ps
     - +205.1 ps
   * - hold, SS
     - 0.0 ps
     - +9.6 ps
   * - hold, FF
     - -3.9 ps
     - -0.157 ps

Setup at SS agrees within 0.1 ps. The hold figures of the two-corner session read up to 9.6 ps lower than the command's, a known effect of a session with several corners loaded, so the ECO stage mends hold against figures that are too low. The ECO still could not bring the port path to 6 ps, because its input buffer is already the slowest flavour.

With the new pending rows
-------------------------

The three failed items were run again, alone, with ``signoff/pending`` as committed after this run (``signoff run signoff/tmr.toml --only slack,clocks,electrical -j 4``)::

    OPEN  electrical   9 of 13 items passed, 507 s
    OPEN  slack        34 of 36 items passed, 508 s
    PASS  clocks       16 of 16 items passed, 895 s
    SIGNOFF PARTIAL tmr (not signed off): 1 passed; open: slack, electrical; not run: ...

With the other 25 items as in the whole run, the verdict on this database is therefore SIGNOFF OPEN, with slack and electrical open. That was not shown by one whole run.
