First release run of 1.1 (release-1.1a)
=======================================

``make signoff`` on a fresh clone of commit 31b1536 with an empty ``build/`` (a link to an empty folder under ``/var/cache``), 8 threads for the flow, 6 cores for the sign-off command and two lanes of the project's checks at up to 4 threads each. The run started at 17:56. It ended at 22:11 (4 h 15 min): the layout took 3 h 19 min and the command 56 minutes beside the project's checks, whose lanes ended last. Later commits change documents and run records only, so the run holds for them too.

First try
---------

A first ``make signoff`` on a fresh clone of commit 4dd478c started at 16:08. Synthesis to the clock tree took 16 minutes, and the clock stage gave 39.6 ps of skew on placement parasitics (454.0 to 493.6 ps at SS), as in cts-5's second build. The routing stage's rounds read::

    route: global slow: setup -281.0 ps, tns -87579.8 ps, hold -18.4 ps, hold tns -114.2 ps
    route: global, repaired 1 slow: setup -16.5 ps, tns -22.0 ps, hold 25.3 ps, hold tns 0.0 ps
    route: global, full 2 slow: setup -66.1 ps, tns -348.4 ps, hold 25.7 ps, hold tns 0.0 ps
    route: global, repaired last slow: setup -5.4 ps, tns -5.4 ps, hold 25.7 ps, hold tns 0.0 ps
    route: global, repaired last fast: setup 145.3 ps, tns 0.0 ps, hold 12.8 ps, hold tns 0.0 ps
    Error: route.tcl, 106 route: the global route misses timing, so the detailed route does not start

The stage then required every setup figure to be at least 0 ps before the detailed route, and its last repair left one endpoint 5.4 ps short. The step script then went on to the views, whose make rule began the routing stage again; that was stopped by hand. Two changes followed in commit 31b1536:

- The routing stage starts the detailed route at up to -10 ps of setup at SS with a total of at most -50 ps, hold met at both corners. On route-7 the stage's table read 10.2 ps pessimistic on the 100 worst extracted endpoints (correlation-3) and the detailed route came out 18.0 ps above the stage's last figure, and the ECO's swaps aim at +25 ps on the extraction.
- ``make signoff`` stops after a failed build, and runs the project's checks in two lanes beside the command. The stages' content stamps now use a temporary file for each make, since two makes run side by side.

Since every stage up to the global route repeats exactly, the second try gave the same figures up to its last repair.

Verdict
-------

::

    SIGNOFF FAIL tmr (not signed off): 25 passed; failed: crossings, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_cu=288 synth_cells=1.0787e+05 die_area_um2=52618 core_area_um2=50654 cell_area_um2=15325
      wire_length_um=8.7763e+05 power_mw=78.07 period_ns=0.941 setup_slack_ns=0.030774 hold_slack_ns=-0.004234
      timed_endpoints=64507 exceptions=14 excepted_endpoints=37431 max_delays_ns=10.941

Release 1.1 is not signed off by this run. The two items that failed::

    FAIL  slack        35 of 36 items passed, 780 s
            fail hold/shift/SS: -0.004234 ns (at least 0), scan_en to gen_engine[2].u_cost_engine.scaled[24]$_DFFE_PP_/SE; 3 of 38233 endpoints miss, by 0.0108 ns in all
    FAIL  crossings    7 of 8 items passed, 340 s
            fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.first_stage (clk). Mend the design, or list them

- Hold of ``scan_en`` at three SE pins in the shift mode at SS. The ECO's scan-enable hold pass found them (up to -7.9 ps in its own session) and left them, since its guard read the setup at each SE pin under the functional budgets (about -460 ps), where ``scan_en`` is constant in operation, and skips any endpoint under 50 ps of setup. Commit d4211fb drops that guard for the scan-enable pass only.
- The crossing list names the core reset into its synchronizer for the functional mode only. The shift SDC now leaves ``scan_en`` free (scan-en-1), the crossing check takes it as 0, and the same reset path is then searched in the shift mode. Commit cc0539f lists it for the shift mode with its reason.

Both need a new run of the ECO's second part, the finish stage and the command. eco-5 started that run on this layout.

Flow
----

Synthesis to the clock tree repeated the first try. The routing stage, 8 threads, 137 minutes from 18:08, of which 76 minutes in the detailed route (peak 41.9 GB)::

    route: global slow: setup -281.0 ps, tns -87579.8 ps, hold -18.4 ps, hold tns -114.2 ps
    route: global, repaired 1 slow: setup -16.5 ps, tns -22.0 ps, hold 25.3 ps, hold tns 0.0 ps
    route: global, full 1 slow: setup -167.1 ps, tns -1118.6 ps, hold 25.7 ps, hold tns 0.0 ps
    route: global, repaired 2 slow: setup -5.3 ps, tns -5.3 ps, hold 25.7 ps, hold tns 0.0 ps
    route: global, full 2 slow: setup -66.1 ps, tns -348.4 ps, hold 25.7 ps, hold tns 0.0 ps
    route: global, repaired last slow: setup -5.4 ps, tns -5.4 ps, hold 25.7 ps, hold tns 0.0 ps
    route: global, repaired last fast: setup 145.3 ps, tns 0.0 ps, hold 12.8 ps, hold tns 0.0 ps
    route: 0 violations after detailed routing
    route: detailed, extracted slow: setup 24.7 ps, tns 0.0 ps, hold 19.9 ps, hold tns 0.0 ps
    route: detailed, extracted fast: setup 184.9 ps, tns 0.0 ps, hold -1.0 ps, hold tns -1.0 ps

The hold repairs added 2,643, 118 and 167 buffers (2,928 in all; release-1.0: 965). No global route had an overflow.

Correlation (item 4): the detailed route read +24.7 ps at SS before the ECO. That is 30.1 ps above the route that the router followed (-5.4 ps) and 90.8 ps above the last full global route (-66.1 ps). Both miss the 25 ps target, on the pessimistic side. In route-7 the same figures were 18.0 and 121.9 ps; in release-1.0 the detailed route lay 76.2 ps under its incremental route (+11.4 against -64.8 ps).

The ECO (``flow/eco.tcl``, 10 minutes, then ``flow/eco_cells.tcl``, 36 minutes with a router peak of 42.7 GB)::

    eco: routed slow: setup 24.7 ps, tns 0.0 ps, hold 19.9 ps, hold tns 0.0 ps
    eco: clock clk, 11706 clock pins, skew 61.3 ps at the slow corner before, 53.2 ps after 8 flavour swaps of tree cells (422.1 to 475.3 ps), target 45.0 ps
    eco: round 1, 9 threshold swaps for setup, 0 resized cells put back, setup 30.7 ps
    eco: func, 7 cells slowed for hold, hold 2.3 ps fast, 23.1 ps slow
    eco: threshold recovery, 6000 LVT cells now RVT, 9525 put back, setup 30.7 ps, hold 2.3 ps
    eco: 6016 threshold swaps made in the routed database, every wire kept
    eco cells: scan enable, gen_engine[2].u_cost_engine.scaled[24]$_DFFE_PP_/SE left at hold -7.9 ps, setup -464.1 ps
    eco cells: 31 buffers added, 0 pins over 90% of the slew limit, 0 over 90% of the capacitance limit
    eco cells: 0 markers and 0 unrouted nets after detailed routing
    finish slow: setup 30.8 ps, tns 0.0 ps, hold 22.6 ps, hold tns 0.0 ps
    finish fast: setup 193.5 ps, tns 0.0 ps, hold 4.9 ps, hold tns 0.0 ps

The build step took 11,937 s (3 h 19 min).

Main figures
------------

``report.json`` of the command::

    setup_slack_func_SS_ns=0.030774   hold_slack_func_SS_ns=0.022602
    setup_slack_func_TT_ns=0.138951   hold_slack_func_TT_ns=0.016467
    setup_slack_func_FF_ns=0.182941   hold_slack_func_FF_ns=0.006004
    setup_slack_shift_SS_ns=0.21522   hold_slack_shift_SS_ns=-0.004234
    setup_slack_shift_TT_ns=0.392494  hold_slack_shift_TT_ns=0.007587
    setup_slack_shift_FF_ns=0.493727  hold_slack_shift_FF_ns=0.006004
    clock_slew_ps=29.964  clock_skew_ns=0.052786  clock_latency_ns=0.413074  port_skew_ns=0.015426
    clock_arrival_clk_func_TT_ns=0.309998  clock_arrival_clk_func_FF_ns=0.251450
    placed_cells=122001  cell_area_um2=15325.1  utilisation_pct=58.27  die_area_um2=52617.7
    wire_length_um=877627  router_violations=0  drc_violations=0
    power_mw=78.07 (macro_power_mw=37.11, clock_power_mw=13.33, leakage_power_mw=1.23)
    ir_drop_pct=1.380 (9.66 mV)
    lines_percent=99.85  branches_percent=99.69  mutants 90% and 85% (control)
    synth_cells=107866  registers=12180

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1a (this run)
     - Target of release 1.1
   * - setup, func SS
     - +17.0 ps
     - +30.8 ps
     - at least +17.0 ps
   * - hold, func SS, TT and FF
     - +10.9, +9.6 and +7.4 ps
     - +22.6, +16.5 and +6.0 ps
     - at least +6 ps
   * - hold, shift SS, TT and FF
     - the same as func, with ``scan_en`` constant
     - -4.2, +7.6 and +6.0 ps, with ``scan_en`` timed
     - at least 0 (the specification), +6 ps kept
   * - clk skew over every clock pin at SS, extracted
     - 100.8 ps (check_clocks), 94.8 ps (command)
     - 54.2 ps (check_clocks), 52.8 ps (command)
     - at most 60 ps
   * - clock-pin slew at SS, TT and FF
     - 55.9, 50.0 and 48.6 ps
     - 36.3, 30.0 and 27.7 ps
     - at most 60 ps at each
   * - power on the workload
     - 95.52 mW
     - 78.07 mW
     - at most 85.9 mW
   * - power without the SRAMs (power_mw less macro_power_mw)
     - 41.22 mW
     - 40.96 mW
     - at most 41.2 mW
   * - clock network
     - 13.4 mW
     - 13.33 mW
     - at most 13.4 mW
   * - static IR drop
     - 1.62% (11.35 mV)
     - 1.38% (9.66 mV)
     - at most 1.62%
   * - placed cells, wire
     - 126,327, 887,206 um
     - 122,001, 877,627 um
     -

Clock tree: insertion by group
------------------------------

At SS in func on extracted wires (``scripts/check_clocks.tcl``), as earliest to latest (mean) in ps, written by ``scripts/clock_groups.py func slow``. Release-1.0's column is the same check of today run on release-1.0's final database (``/var/cache`` build of 2ee3c4a); release-1.1a's is this run's ``clocks`` step.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - release-1.0
     - release-1.1a
   * - gen_engine[*]
     - 214
     - 365.0 to 395.7 (379.2)
     - 425.6 to 450.8 (440.2)
   * - gen_engine[*] gated
     - 2808
     - 320.2 to 400.1 (378.7)
     - 423.0 to 453.4 (439.9)
   * - top level
     - 70
     - 366.3 to 383.5 (371.7)
     - 430.5 to 444.6 (439.1)
   * - u_compensation_unit
     - 20
     - 365.0 to 389.7 (372.1)
     - 434.8 to 443.2 (439.7)
   * - u_compensation_unit gated
     - 976
     - 356.3 to 382.8 (364.1)
     - 424.4 to 447.9 (436.9)
   * - u_config_crossing
     - 114
     - 377.2 to 383.0 (380.1)
     - 434.8 to 445.1 (440.0)
   * - u_cu_sequencer
     - 352
     - 365.2 to 393.9 (376.7)
     - 430.3 to 445.7 (437.2)
   * - u_reset_sync
     - 3
     - 381.8 to 400.5 (394.2)
     - 439.1 to 442.7 (441.4)
   * - u_result_port
     - 66
     - 365.3 to 380.3 (371.3)
     - 430.7 to 443.6 (439.3)
   * - u_row_aligner0 gated
     - 240
     - 374.2 to 386.1 (377.3)
     - 453.8 to 456.8 (454.9)
   * - u_row_aligner1 gated
     - 240
     - 363.3 to 382.5 (370.9)
     - 453.3 to 473.7 (458.5)
   * - u_status_crossing
     - 102
     - 375.8 to 393.8 (384.5)
     - 430.2 to 438.5 (434.7)
   * - u_step_controller
     - 2173
     - 363.9 to 404.3 (382.9)
     - 424.4 to 459.1 (438.7)
   * - u_template_ingest
     - 252
     - 379.2 to 388.4 (382.6)
     - 434.0 to 443.6 (436.3)
   * - u_template_ingest gated
     - 120
     - 369.2 to 374.1 (370.8)
     - 448.6 to 452.5 (449.7)
   * - u_template_queue
     - 2731
     - 372.6 to 394.6 (384.0)
     - 422.4 to 453.0 (437.9)
   * - u_template_queue SRAM
     - 1
     - 400.1 to 400.1 (400.1)
     - 458.4 to 458.4 (458.4)
   * - u_window_ingest
     - 256
     - 368.6 to 383.6 (373.5)
     - 430.9 to 441.6 (437.8)
   * - u_window_ingest gated
     - 240
     - 380.9 to 413.9 (395.8)
     - 456.5 to 476.1 (464.3)
   * - u_window_store
     - 720
     - 380.5 to 420.3 (394.6)
     - 430.0 to 476.6 (452.7)
   * - u_window_store SRAM
     - 8
     - 390.3 to 421.0 (408.9)
     - 446.3 to 471.6 (459.6)
   * - every clk pin
     - 11706
     - 320.2 to 421.0 (380.4), skew 100.8
     - 422.4 to 476.6 (440.8), skew 54.2

The placement-parasitics table of the clock stage (before and after) is in cts-5; this run's clock stage gave the same tree as cts-5's second build (39.6 ps, 454.0 to 493.6 ps).

The project's checks
--------------------

::

    signoff: build passed (11937 s)
    signoff: final-check passed (225 s)
    signoff: final-check-selftest passed (123 s)
    signoff: views passed (588 s)
    signoff: read-views passed (6 s)
    signoff: read-views-selftest passed (31 s)
    signoff: clocks passed (493 s)
    signoff: engine-loops passed (179 s)
    signoff: slvt passed (8 s)
    signoff: latency passed (50 s)
    signoff: latency-selftest passed (54 s)
    signoff: fourstate passed (1 s)
    signoff: fourstate-selftest passed (0 s)
    signoff: backend-checks-selftest passed (1486 s)
    signoff: scan-shift passed (356 s)
    signoff: scan-shift-selftest passed (418 s)
    signoff: sram-clock passed (1 s)
    signoff: sram-clock-selftest passed (0 s)
    signoff: power passed (581 s)
    signoff: power-selftest passed (145 s)
    signoff: command FAILED (3335 s), last lines of build/signoff-steps/command.log:
    verdict: SIGNOFF FAIL tmr (not signed off): 25 passed; failed: crossings, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record, exit 1
    signoff: 20 passed, 1 failed (failed: command)

Every project check and self-test passed. The scan shift compared every chain of the final netlist with no wrong bit (``scan_shift: PASS, 12180 flops in 9 chains, 2992 cycles``), and the latency check measured 10 cycles as the largest step latency. The floorplan check passed with chains of 1,461 to 1,464 flops on ``clk`` and 483 on ``hclk``, a starting utilization of 52.7% and a placed utilization of 58.3%.

Clock tree (``scripts/check_clocks.tcl``, extracted, func; the shift mode reads the same)::

    check_clocks func slow: clk clock-pin slew worst 36.3 ps at u_window_ingest.gen_window.first_part[97]$_DFF_P_/CLK, 0 of 11706 pins over 60.0 ps
    check_clocks func slow: clk, 17645 tree pins, 11706 clock pins, insertion 422.4 to 476.6 ps (mean 440.8, early mean 385.4), skew 54.2 ps, ...
    check_clocks func typical: clk clock-pin slew worst 30.0 ps ..., skew 48.3 ps
    check_clocks func fast: clk clock-pin slew worst 27.7 ps ..., skew 47.1 ps

Engine loops and SLVT share::

    check_engine_loops: accumulate worst slack 148.0 ps, engine 2, ...
    check_engine_loops: compare worst slack 69.5 ps, engine 7, ...
    check_engine_loops: terminate worst slack 197.5 ps, engine 5, ...
    check_slvt: 122001 cells, LVT 25401, RVT 95091, SLVT 1509 (1.2%, limit 32.0%)

The flow's power step on the final database (``make power``) against the command::

    power: total 50.65 mW, srams 9.73, clock 13.33, registers 14.54, combinational 13.04, leakage 1.23
    power: with the specification's 3.0 mW for each SRAM, total 77.65 mW, srams 36.73, without the srams 40.92

The command gave 78.07 mW, 37.11 mW for the SRAMs (with its fixed 3.0 mW each), 40.96 mW without them and 13.33 mW in the clock network. The step agrees within 0.42 mW in all and 0.04 mW without the SRAMs. The SRAM figures rest on the kit's SRAM power model, which charges its clock-pin energy on every edge that reaches the pin; with the gates, only the edges of cycles in which ``ce`` is high reach it.

Views
-----

The views were written in one session per mode and corner and read back (``read-views`` and its self-test passed). Insertion from the clock pin to the register clock pins with the views' derates, extracted, as the SDC views carry it::

    views: func SS insertion clk 11697 396.3 352.0 458.5, mean 413.1 with the driving cell
    views: func SS insertion hclk 483 185.6 169.8 203.6, mean 215.2 with the driving cell
    views: func FF insertion clk 11697 244.3 213.4 291.5, mean 251.4 with the driving cell
    views: func FF insertion hclk 483 121.3 110.8 133.9, mean 133.3 with the driving cell

Against release-1.0 (320.0 and 356.1 ps at SS, 196.8 and 210.3 ps at FF for ``clk``) the mean ``clk`` insertion rose by 76.3 ps at SS (57.0 ps with the driving cell) and by 47.5 ps at FF (41.1 ps). ``hclk`` moved by less than 1 ps.

Notes of the command
--------------------

The command printed the same kinds of note as in release-1.0: the DRC deck ran on 111 of the 552 windows drawn by its seed, with 68,958 markers in the 15 stock rules not judged; LVS traced metal and vias to the cells' pins with no device extracted and the SRAMs as black boxes; equivalence was compared with ``scan_en`` at 0 only, and 86 of 40,212 compare points rest on 20,000 random cycles; the power activity comes from a run without cell delays. It also notes that ``rst_n`` and ``scan_en`` are timed by ``set_max_delay`` alone.

Against the README
------------------

Every release-1.1a figure in the README's table names this run or another run with its commit. This run is not signed off, so the README's status keeps release 1.0 as the signed-off release.
