Release run 1.1 (release-1.1)
=============================

``make signoff`` on a fresh clone of commit 9f7ae13 with an empty ``build/`` (a link to an empty folder under ``/var/cache``), 8 threads for the flow, 6 cores for the sign-off command and two lanes of the project's checks at up to 4 threads each. The run started at 00:57 and ended at 06:19 (5 h 22 min): the layout took 4 h 6 min and the command 77 minutes beside the project's checks. From 01:10 to 02:36, through the end of the clock stage and the routing stage's global part, short runs of the drc item on a stand-in layout (drc-seeds-1) used up to six further cores, and during the sign-off command the DRC runs of drc-seeds-1 on this run's layout used up to ten. Later commits change documents, run records and ``scripts/drc_windows.py`` only, so the run holds for them too.

Verdict
-------

::

    SIGNOFF PASS tmr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_cu=288 synth_cells=1.0787e+05 die_area_um2=52618 core_area_um2=50654 cell_area_um2=15327
      wire_length_um=8.7763e+05 power_mw=78.08 period_ns=0.941 setup_slack_ns=0.030675 hold_slack_ns=0.005685
      timed_endpoints=64507 exceptions=14 excepted_endpoints=37431 max_delays_ns=10.941

Release 1.1 is signed off by this run: every check of the command passed or had nothing to judge, in both modes at SS, TT and FF, with ``scan_en`` timed in the shift mode. The lock item had nothing beside the fresh clone to compare; the CI run compares the lock. The command wrote its 14 figures to ``runs/signoff.csv`` (``--record``), which is committed from this run.

One target of the release plan is missed by this run: hold at FF is +5.7 ps in both modes, against the +6 ps that the ECO keeps for the chip's flat timing (release-1.1a: +6.0 ps). The worst endpoint is the template SRAM's address pin ``u_template_queue.u_template_memory.u_macro/addr_in[2]``, whose timing rests on the SRAM's typical-only view. The ECO's own reading after its buffers, on estimated parasitics for the changed nets, was +6.1 ps at FF; the command read the extracted layout after those 89 nets were routed again. Which of the two moved that endpoint was traced later, in eco-6: the reroute moved the clock arrivals, not the estimate of the data path. The sign-off bar, hold of at least 0, is met by 5.7 ps.

Flow
----

Synthesis to the clock tree took 18 minutes (00:57 to 01:15). The routing stage, 8 threads, 163 minutes from 01:15, of which 89 minutes in the detailed route (peak 41.9 GB)::

    route: global slow: setup -281.0 ps, tns -87579.8 ps, hold -18.4 ps, hold tns -114.2 ps
    route: global fast: setup 137.9 ps, tns 0.0 ps, hold -19.1 ps, hold tns -602.4 ps
    route: global, repaired 1 slow: setup -16.5 ps, tns -22.0 ps, hold 25.3 ps, hold tns 0.0 ps
    route: global, full 1 slow: setup -167.1 ps, tns -1118.6 ps, hold 25.7 ps, hold tns 0.0 ps
    route: global, repaired 2 slow: setup -5.3 ps, tns -5.3 ps, hold 25.7 ps, hold tns 0.0 ps
    route: global, full 2 slow: setup -66.1 ps, tns -348.4 ps, hold 25.7 ps, hold tns 0.0 ps
    route: global, repaired last slow: setup -5.4 ps, tns -5.4 ps, hold 25.7 ps, hold tns 0.0 ps
    route: global, repaired last fast: setup 145.3 ps, tns 0.0 ps, hold 12.8 ps, hold tns 0.0 ps
    route: 0 violations after detailed routing
    route: detailed, extracted slow: setup 26.7 ps, tns 0.0 ps, hold 19.8 ps, hold tns 0.0 ps
    route: detailed, extracted fast: setup 184.8 ps, tns 0.0 ps, hold -1.2 ps, hold tns -1.2 ps

Every figure up to the detailed route equals release-1.1a's, as the stages repeat exactly at a fixed thread count. The detailed route read +26.7 ps at SS where release-1.1a's read +24.7 ps, so the detailed router varies by a few picoseconds between builds of the same database. The hold repairs found 2,558, 117 and 167 endpoints and added 2,643, 118 and 167 buffers, as in release-1.1a. No global route had an overflow.

Correlation (item 4 of the release plan): the detailed route read +26.7 ps at SS before the ECO, 32.1 ps above the route that the router followed (-5.4 ps) and 92.8 ps above the last full global route (-66.1 ps). Both miss the 25 ps target, on the pessimistic side.

The ECO (``flow/eco.tcl``, 13 minutes, then ``flow/eco_cells.tcl``, 46 minutes with a router peak of 42.8 GB)::

    eco: routed slow: setup 26.7 ps, tns 0.0 ps, hold 19.8 ps, hold tns 0.0 ps
    eco: clock clk, 11706 clock pins, skew 61.2 ps at the slow corner before, 48.4 ps after 15 flavour swaps of tree cells (422.2 to 470.6 ps), target 45.0 ps
    eco: round 1, 16 threshold swaps for setup, 0 resized cells put back, setup 31.0 ps
    eco: 1 drivers of pins over their slew limit made SLVT, 10 pins still over at the slow corner
    eco: func, 6 cells slowed for hold, hold 2.1 ps fast, 23.3 ps slow
    eco: shift, 0 cells slowed for hold, hold 2.1 ps fast, 23.3 ps slow
    eco: threshold recovery, 6000 LVT cells now RVT, 9527 put back, setup 30.5 ps, hold 2.1 ps
    eco: 6023 threshold swaps made in the routed database, every wire kept
    eco cells: swapped fast: setup 192.3 ps, tns 0.0 ps, hold -2.6 ps, hold tns -6.3 ps
    eco cells: 55 buffers added, 0 pins over 90% of the slew limit, 0 over 90% of the capacitance limit
    eco cells: buffered, estimated fast: setup 192.3 ps, tns 0.0 ps, hold 6.1 ps, hold tns 0.0 ps
    eco cells: 89 nets to route again
    eco cells: 0 markers and 0 unrouted nets after detailed routing
    finish: 0 antenna violations
    finish slow: setup 30.7 ps, tns 0.0 ps, hold 22.4 ps, hold tns 0.0 ps
    finish fast: setup 194.4 ps, tns 0.0 ps, hold 4.0 ps, hold tns 0.0 ps

Of the 55 buffers, 22 are on ``scan_en`` SE pins for the shift mode's hold (up to 2.4 ps of estimated hold each before them), 48 of the 55 are ``BUFx2_ASAP7_75t_R`` for one load, and 7 are ``BUFx4f_ASAP7_75t_R`` for 8 to 29 loads. The finishing stage's fast hold reads low in its two-corner session (flow slack lines in the README); the command's figure below decides. The build step took 14,734 s (4 h 6 min).

Main figures
------------

``report.json`` of the command::

    setup_slack_func_SS_ns=0.030675   hold_slack_func_SS_ns=0.02235
    setup_slack_func_TT_ns=0.139161   hold_slack_func_TT_ns=0.016279
    setup_slack_func_FF_ns=0.18466    hold_slack_func_FF_ns=0.005685
    setup_slack_shift_SS_ns=0.217236  hold_slack_shift_SS_ns=0.02235
    setup_slack_shift_TT_ns=0.392116  hold_slack_shift_TT_ns=0.016279
    setup_slack_shift_FF_ns=0.494918  hold_slack_shift_FF_ns=0.005685
    clock_slew_ps=31.014  clock_skew_ns=0.049067  clock_latency_ns=0.413039  port_skew_ns=0.015254
    clock_arrival_clk_func_TT_ns=0.309986  clock_arrival_clk_func_FF_ns=0.251467
    placed_cells=122025  cell_area_um2=15326.8  utilisation_pct=58.27  die_area_um2=52617.7
    wire_length_um=877626  router_violations=0  drc_violations=0  drc_stock_markers=69162
    power_mw=78.08 (macro_power_mw=37.11, clock_power_mw=13.34, leakage_power_mw=1.23)
    ir_drop_pct=1.380 (9.66 mV)
    lines_percent=99.85  branches_percent=99.69  mutants 90% and 85% (control)
    synth_cells=107866  registers=12180

The worst paths, the same in both modes for hold: setup at SS in func from ``u_step_controller.read_source1`` into ``u_row_aligner1.aligned[176]``; hold at SS and TT on a scan path into ``gen_engine[0].u_cost_engine.select_offset[1]/SI``; hold at FF from ``u_template_queue.read_word[2]`` into the template SRAM's ``addr_in[2]``, whose timing view is typical only. Setup in the shift mode is worst on ``rst_n`` into the reset synchronizer (+217.2 ps at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1 (this run)
     - Target of release 1.1
   * - setup, func SS
     - +17.0 ps
     - +30.7 ps
     - at least +17.0 ps
   * - hold, func SS, TT and FF
     - +10.9, +9.6 and +7.4 ps
     - +22.4, +16.3 and +5.7 ps
     - at least +6 ps kept (the specification: at least 0)
   * - hold, shift SS, TT and FF
     - the same as func, with ``scan_en`` constant
     - +22.4, +16.3 and +5.7 ps, with ``scan_en`` timed
     - at least +6 ps kept (the specification: at least 0)
   * - clk skew over every clock pin at SS, extracted
     - 100.8 ps (check_clocks), 94.8 ps (command)
     - 50.4 ps (check_clocks), 49.1 ps (command)
     - at most 60 ps
   * - clock-pin slew at SS, TT and FF
     - 55.9, 50.0 and 48.6 ps
     - 37.3, 31.0 and 28.8 ps
     - at most 60 ps at each
   * - power on the workload
     - 95.52 mW
     - 78.08 mW
     - at most 85.9 mW
   * - power without the SRAMs (power_mw less macro_power_mw)
     - 41.22 mW
     - 40.97 mW
     - at most 41.2 mW
   * - clock network
     - 13.4 mW
     - 13.34 mW
     - at most 13.4 mW
   * - static IR drop
     - 1.62% (11.35 mV)
     - 1.38% (9.66 mV)
     - at most 1.62%
   * - setup at SS before the ECO against the routing stage's last full global route
     - -64.8 against +11.4 ps on the incremental route
     - +26.7 against -66.1 ps (92.8 ps apart); -5.4 ps on the route that the router followed (32.1 ps apart)
     - within 25 ps
   * - placed cells, wire
     - 126,327, 887,206 um
     - 122,025, 877,626 um
     -

Clock tree: insertion by group
------------------------------

At SS in func on extracted wires (``scripts/check_clocks.tcl``), as earliest to latest (mean) in ps. The release-1.1 column was written by ``scripts/clock_groups.py func slow`` from this run's ``clocks`` step; the release-1.0 column is copied from release-1.1a's record, where the same check was run on release-1.0's final database.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - release-1.0
     - release-1.1
   * - gen_engine[*]
     - 214
     - 365.0 to 395.7 (379.2)
     - 425.5 to 451.9 (441.0)
   * - gen_engine[*] gated
     - 2808
     - 320.2 to 400.1 (378.7)
     - 423.1 to 453.6 (440.2)
   * - top level
     - 70
     - 366.3 to 383.5 (371.7)
     - 431.4 to 445.8 (440.0)
   * - u_compensation_unit
     - 20
     - 365.0 to 389.7 (372.1)
     - 435.7 to 444.1 (440.7)
   * - u_compensation_unit gated
     - 976
     - 356.3 to 382.8 (364.1)
     - 424.4 to 447.8 (436.9)
   * - u_config_crossing
     - 114
     - 377.2 to 383.0 (380.1)
     - 434.7 to 445.0 (440.0)
   * - u_cu_sequencer
     - 352
     - 365.2 to 393.9 (376.7)
     - 430.3 to 445.9 (437.9)
   * - u_reset_sync
     - 3
     - 381.8 to 400.5 (394.2)
     - 440.0 to 442.4 (441.5)
   * - u_result_port
     - 66
     - 365.3 to 380.3 (371.3)
     - 431.7 to 444.6 (440.3)
   * - u_row_aligner0 gated
     - 240
     - 374.2 to 386.1 (377.3)
     - 452.4 to 455.5 (453.5)
   * - u_row_aligner1 gated
     - 240
     - 363.3 to 382.5 (370.9)
     - 448.9 to 469.4 (454.1)
   * - u_status_crossing
     - 102
     - 375.8 to 393.8 (384.5)
     - 430.1 to 438.7 (434.8)
   * - u_step_controller
     - 2173
     - 363.9 to 404.3 (382.9)
     - 424.3 to 460.2 (439.5)
   * - u_template_ingest
     - 252
     - 379.2 to 388.4 (382.6)
     - 433.8 to 443.6 (436.1)
   * - u_template_ingest gated
     - 120
     - 369.2 to 374.1 (370.8)
     - 448.7 to 453.3 (450.4)
   * - u_template_queue
     - 2731
     - 372.6 to 394.6 (384.0)
     - 422.3 to 452.9 (437.8)
   * - u_template_queue SRAM
     - 1
     - 400.1 to 400.1 (400.1)
     - 458.7 to 458.7 (458.7)
   * - u_window_ingest
     - 256
     - 368.6 to 383.6 (373.5)
     - 431.8 to 442.4 (438.7)
   * - u_window_ingest gated
     - 240
     - 380.9 to 413.9 (395.8)
     - 448.4 to 469.5 (456.8)
   * - u_window_store
     - 720
     - 380.5 to 420.3 (394.6)
     - 430.9 to 472.7 (452.1)
   * - u_window_store SRAM
     - 8
     - 390.3 to 421.0 (408.9)
     - 447.5 to 471.5 (459.9)
   * - every clk pin
     - 11706
     - 320.2 to 421.0 (380.4), skew 100.8
     - 422.3 to 472.7 (440.8), skew 50.4

The placement-parasitics table of the clock stage (before and after) is in cts-5; this run's clock stage gave the same tree as cts-5's second build and release-1.1a. The ECO's 15 threshold swaps of tree cells took the extracted skew from 61.2 to 48.4 ps on its own reading, against its 45 ps aim, and ``scripts/check_clocks.tcl`` read 50.4 ps after the finishing stage. At TT and FF it read 46.4 and 46.0 ps. ``hclk`` spans 227.2 to 235.5 ps at SS (8.2 ps).

Views
-----

The views were written in one session per mode and corner and read back (``read-views`` and its self-test passed). Insertion from the clock pin to the register clock pins with the views' derates, extracted, as the SDC views carry it::

    views: func SS insertion clk 11697 396.3 352.1 454.6, mean 413.0 with the driving cell
    views: func SS insertion hclk 483 185.6 169.7 203.6, mean 215.2 with the driving cell
    views: func FF insertion clk 11697 244.3 213.6 290.4, mean 251.5 with the driving cell
    views: func FF insertion hclk 483 121.3 110.7 133.9, mean 133.2 with the driving cell

Against release-1.0 (356.1 ps at SS and 210.3 ps at FF for ``clk`` with the driving cell) the mean ``clk`` insertion rose by 56.9 ps at SS and 41.2 ps at FF; ``hclk`` moved by less than 1 ps. The shift views are the same. The abstract has the same 503 signal pins on the same spans as release-1.0's, and the read-back found the keep-out free of pins, obstructions and shapes of the kit's layers. Sampled port margins from the read-back (``figures:`` lines, SS, at the pin and with the parent's registers one mean insertion later)::

    figures: streams  west  win_tdata[0]  setup  -188.1 hold   267.6 budget  375.0 margin setup   726.1 /   329.8 hold  -275.6 /   120.7
    figures: streams  west  win_tready    clock-to-output   721.9 at 10 fF budget  375.0 margin setup  -183.9 /   212.4 hold   713.9 /   317.6
    figures: commands south cmd_ready     clock-to-output   706.6 at 10 fF budget  470.0 margin setup  -263.6 /   132.7 hold   698.6 /   302.3
    figures: results  east  res_data[0]   clock-to-output   720.5 at 10 fF budget  425.0 margin setup  -232.5 /   163.8 hold   712.5 /   316.2
    figures: scan0    south scan_out[0]   clock-to-output   718.4 at 10 fF budget  376.4 margin setup  -181.8 /   214.5 hold   710.4 /   314.1

Notes of the command
--------------------

The command's notes, which the integration notes (What was not checked) carry in full: the DRC deck ran on 111 of the 552 windows drawn by its seed, with 69,162 markers in the 15 stock rules not judged and the SRAMs as black boxes; LVS traced metal and vias to the cells' pins with no device extracted and the SRAMs as black boxes; equivalence was compared with ``scan_en`` at 0 only and without the nine ``scan_out`` ports, and 86 of 40,212 compare points rest on 20,000 random cycles; 67 unread inputs are listed; the power activity comes from a run without cell delays and the SRAM power is an estimate; the IR drop is static with ideal supplies at the 55 points of each net; paths that touch the SRAMs are estimates and one set of RC rules serves both corners; the crossing check takes ``scan_en`` and ``scan_in[0]`` to ``scan_in[8]`` as 0, checks structure only and takes inputs timed against a clock as synchronous; ``rst_n`` and ``scan_en`` are timed by ``set_max_delay`` alone; fanout is not limited; nets with a non-default rule were held to the LEF's spacing; six mutants survive; 14 figures were written to ``runs/signoff.csv`` and not compared.
