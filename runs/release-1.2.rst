Release run 1.2 (release-1.2)
=============================

The release run of 1.2 is release-1.2a's build (runs/release-1.2a.rst) resumed: ``make signoff`` started on 2026-12-27 at 19:13 on a fresh clone of commit 9a4e63e with an empty ``build/`` (a link to an empty folder under ``/var/cache``), 8 threads for the flow, and stopped twice in the ECO stage. Everything up to the routing stage's detailed route is that run's and was not built again. On 2026-12-28 the clone was moved four times to later commits, each of which changes only files that the ECO stage and the later steps read, and ``make signoff`` was started again in the same build folder. Make redid the ECO stage from its first part each time, since the content of its inputs had changed, and everything after it. The sign-off command ran with 6 cores beside the project's checks in two lanes of at most 4 threads each.

So it is not a run of one commit from an empty folder, as a release run should be: its layout up to the detailed route comes from 9a4e63e (whose flow up to that stage equals the later commits'), and its ECO, finishing, views and checks from the last commit named below.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Started
     - What it changed
     - Result
   * - 1 and 2
     - 9a4e63e, 2a10567, 8b4fbbb
     - 2026-12-27 19:13
     - (release-1.2a)
     - stopped in the ECO stage: one marker left by the routing stage, then 526 markers after four DRT-1231 stops
   * - 3
     - 4c7dfe0
     - 00:55
     - the ECO joins the wires that the router cut on pins (``flow/eco_join_cuts.py``) before its detailed route
     - build passed (2,796 s); SIGNOFF FAIL: routing, lvs, parasitics and slack, all from six open nets; 8 of 28 project steps failed
   * - 4
     - 0b411a9, then c995a42
     - 02:23
     - only truncated cut ends are joined; models of the clock gate's other flavours for the gate-level simulations
     - build passed (2,787 s); SIGNOFF FAIL on slack alone, hold -1.1 ps at FF on one endpoint; 27 of 28 project steps passed
   * - 5
     - b3d8c57
     - 04:14
     - the ECO mends input paths' hold at the fast corner as the command reads it
     - build passed (2,987 s); SIGNOFF PASS; 28 of 28 project steps passed

Between attempts 2 and 3 the ECO's second part was tried on this build's routed database as eco-7 (runs/eco-7.rst). From 00:16 to 00:33 a second fresh clone of 78b3d34 ran ``make signoff`` from an empty folder up to the routing stage's global route; it was stopped by hand to give eco-7 the memory (two detailed routes need about 42 GB each) and decided nothing.

Attempt 3: six open nets
~~~~~~~~~~~~~~~~~~~~~~~~

The join took 58 cut ends on 57 nets. The ECO's detailed route then ended clean for the first time on a layout with spares (0 markers after four passes: 237, 203, 196, 0; 26 minutes, peak 42.7 GB). But the command's routing item found six signal nets open, each at one pin, with nine markers of M2 rules beside them::

    fail opens: 6 of 123179 signal nets open: gen_engine[2].u_cost_engine.template_samples[77]
      (gen_engine[2].u_cost_engine.difference_template[77]$_DFF_P_/D on V1 at 132.921 154.017 um does not
      reach _133243_/Y), _000851_ (...), net2880 (...), net2864 (...), net2977 (...) and 1 more

All six were joined nets. In each, the router had written a piece ending on the worker boundary with the default extension and a second piece of 3 database units from the line to the pin's access point, ending with no extension. The join made one piece ending 3 units past the line with an extension of 6, which the ECO's router cut back to a single point, so the pin lost its wire::

    before the join  M2 (218133, 63063) (218310, 63063)   M2 (218310, 63063) (218313, 63063, ext 0)
    joined           M2 (218133, 63063) (218313, 63063, ext 6)
    after the ECO    M2 (218133, 63063)

The router takes only an end written with no extension (a truncated end) for a cut of its own, and only such an end stopped release-1.2a's ECO. Commit 0b411a9 therefore joins only truncated ends and leaves any piece that would need an end extension other than none or half the width. On this database that is 12 cut ends on 11 nets, the six nets that stopped release-1.2a's ECO among them; all twelve had routed without an open in attempt 3.

The opens also failed the project's clock, engine-loop, backend self-test, and power steps, whose timers met an unannotated pin. Separately, the ECO's threshold swaps had put one clock gate (``u_window_ingest.gen_window.u_clock_gate.u_icg``) on ``ICGx1_ASAP7_75t_L``, for which the gate-level simulations of the scan shift and the power step had no model. Commit c995a42 adds models of the LVT and SLVT flavours (``scripts/models``); with them the scan shift of attempt 3's netlist passed (12,180 flops in 9 chains, no wrong bit). The clone was moved to c995a42 during attempt 4's ECO stage, which that commit does not touch.

Attempt 4: one hold endpoint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO repeated attempt 3's first part exactly, joined 12 cut ends, added the same two buffers and routed clean in four passes (237, 203, 196, 0; 26 minutes, peak 43.0 GB). The six nets kept their wires. 27 of the 28 project steps passed; the command failed one item::

    SIGNOFF FAIL tmr (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, levels, faults, record
    fail hold/func/FF: -0.001101 ns (at least 0), scan_in[1] to u_compensation_unit.product_cross_high[8]$_DFF_P_/SI; 1 of 26040 endpoints miss
    fail hold/shift/FF: -0.001101 ns (at least 0), the same path; 1 of 38233 endpoints miss

The same path was the worst at SS (+10.0 ps) and TT (+4.0 ps). The flow's own reading of it at FF, on the same layout and extraction, was +17.7 ps. The SDC times each input from the register nearest the clock's mean arrival (``at_mean_arrival``). The command loads one corner at a time and takes, at FF, ``u_window_store.list_data1[270]`` (225.8 ps); the flow's sessions load the slow and the fast corner together and take the register nearest both means, ``u_window_store.list_data0[160]``, which the clock reaches 20.0 ps later at FF. So every input path's hold at FF read about 20 ps better in the flow than at sign-off, and the ECO, which mends hold to 6 ps plus a guard of 1.5 ps on its own reading, left this one. Commit b3d8c57 makes the ECO's second part read each input path's hold at the fast corner less that difference and buffer those under 7.5 ps. On attempt 4's final layout that reading gave -2.4 ps for the scan input and 5.5 to 7.2 ps for 13 stream-input endpoints (the command: 6.8 ps and up).

Other figures of attempt 4, for comparison with attempt 5: setup +24.9 ps at SS in func, power 78.10 mW (37.11 in the SRAMs, 13.36 in the clock network, 1.23 leakage), IR drop 1.44%, ``clk`` skew 45.3 ps by the command (46.1 ps by ``scripts/check_clocks.tcl`` at SS), clock-pin slew 21.5 ps at TT, 124,039 cells, 876,640 um of wire, 0 router and DRC markers.

Attempt 5 and verdict
~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS tmr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    figures: bench_cycles_per_cu=288 synth_cells=1.0787e+05 die_area_um2=52618 core_area_um2=50654 cell_area_um2=15553
      wire_length_um=8.7678e+05 power_mw=78.106 period_ns=0.941 setup_slack_ns=0.02491 hold_slack_ns=0.006566
      timed_endpoints=64507 exceptions=14 excepted_endpoints=37431 max_delays_ns=10.941

Release 1.2 is signed off by this run: every check of the command passed or had nothing to judge, in both modes at SS, TT and FF, with ``scan_en`` timed in the shift mode. The lock item had nothing beside the clone to compare; the CI run compares the lock. The command wrote its figures to ``runs/signoff.csv`` (``--record``), which is committed from this run.

The ECO (``flow/eco.tcl`` repeated attempts 3 and 4 exactly; the join took the same 12 cut ends)::

    eco cells: clk input reference u_window_store.list_data0[160]$_DFF_P_/CLK at the fast corner, 20.0 ps after u_template_queue.gen_taps[1].stage[8][51]$_DFF_P_/CLK, the register nearest the fast mean
    eco cells: BUFx2_ASAP7_75t_R on net789 for 1 loads at (79.5, 5.8), func input hold -2.0 ps as the command reads it
    eco cells: 16 buffers added, 0 pins over 90% of the slew limit, 0 over 90% of the capacitance limit
    eco cells: 33 nets to route again, 1 of them for the routing stage's markers
    eco cells: 0 markers and 0 unrouted nets after detailed routing

The 16 buffers are the two of attempts 3 and 4 and 14 on input paths: the scan input above and 13 ``skid_data`` endpoints of the window stream. The detailed route ran four passes (361, 203, 196, 0 markers; 27 minutes, peak 43.0 GB), and mended the routing stage's marker on ``net1434``. The finishing stage read setup +24.9 ps at SS and hold +7.5 ps at FF.

Main figures
------------

``report.json`` of the command::

    setup_slack_func_SS_ns=0.02491    hold_slack_func_SS_ns=0.0203
    setup_slack_func_TT_ns=0.1704     hold_slack_func_TT_ns=0.0150
    setup_slack_func_FF_ns=0.2139     hold_slack_func_FF_ns=0.0075
    setup_slack_shift_SS_ns=0.2800    hold_slack_shift_SS_ns=0.0148
    setup_slack_shift_TT_ns=0.4439    hold_slack_shift_TT_ns=0.0110
    setup_slack_shift_FF_ns=0.5376    hold_slack_shift_FF_ns=0.0066
    clock_slew_ps=21.459  clock_skew_ns=0.045314  clock_latency_ns=0.398536  port_skew_ns=0.020992
    placed_cells=124053  cell_area_um2=15553.4  utilisation_pct=58.72  wire_length_um=876784
    router_violations=0  drc_violations=0
    power_mw=78.11 (macro_power_mw=37.11, clock_power_mw=13.36, leakage_power_mw=1.23)
    ir_drop_pct=1.440 (10.08 mV)
    lines_percent=99.85  branches_percent=99.69  mutants 90% and 85% (control)
    synth_cells=107866

``scripts/check_clocks.tcl`` on the final layout: ``clk`` skew 46.1 ps at SS (411.8 to 457.9 ps), clock-pin slew 29.6, 21.7 and 17.9 ps at SS, TT and FF, none over 60 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - release-1.2 (this run)
     - Target of release 1.2
   * - setup, func SS
     - +30.7 ps
     - +24.9 ps
     - at least +17.0 ps
   * - hold, func SS, TT and FF
     - +22.4, +16.3 and +5.7 ps
     - +20.3, +15.0 and +7.5 ps
     - at least +6 ps
   * - hold, shift SS, TT and FF
     - +22.4, +16.3 and +5.7 ps
     - +14.8, +11.0 and +6.6 ps
     - at least +6 ps
   * - clk skew at SS, extracted
     - 50.4 ps (check_clocks), 49.1 ps (command)
     - 46.1 ps (check_clocks), 45.3 ps (command)
     - at most 60 ps
   * - clock-pin slew at SS, TT and FF
     - 37.3, 31.0 and 28.8 ps
     - 29.6, 21.7 and 17.9 ps
     - at most 60 ps at each
   * - power on the workload
     - 78.08 mW
     - 78.11 mW
     - at most 85.9 mW
   * - power without the SRAMs
     - 40.97 mW
     - 40.99 mW
     - at most 41.2 mW
   * - clock network
     - 13.34 mW
     - 13.36 mW
     - at most 13.4 mW
   * - static IR drop
     - 1.38%
     - 1.44%
     - at most 1.62%
   * - setup at SS before the ECO against the route that the router followed and the last full global route
     - 32.1 and 92.8 ps apart
     - 27.9 and 71.9 ps apart (release-1.2a's routing stage)
     - within 25 ps: missed
   * - placed cells, cell area, wire
     - 122,025, 15,326.8 um², 877,626 um
     - 124,053, 15,553.4 um², 876,784 um
     -

The spares: 2,369 cells (2,266 combinational in 103 groups and 103 tie-low cells), 261.3 um², every one on the final database as placed (``make check-spares`` at six stages), 0.3 uW of leakage at TT by the flow's power step. Against release-1.1 the block has 2,028 more cells, 226.6 um² (1.5%) more cell area, 842 um less wire, and 0.03 mW more power on the workload.

The archive, ``release/tmr-1.2.odb.xz`` (30,817,828 bytes), read back equal to the release database in a fresh session (``make archive-check``: 5,375,054 lines of 15 kinds compared, none differ). ``release/tmr-1.2.sha256`` gives the SHA-256 and size of the archive, the database, the GDS and every view; among them::

    1618045625e38fb38f97b2da9519529d8ac80df179aa6a2ad9bda3b96ba056b0     30817828 archive release/tmr-1.2.odb.xz
    ec7575b8b0f74e7e2b92f7a2960587a6fcc57e308e6e579b5bf68b21407889c0    333779864 layout  build/flow/6_final.odb
    70212e8ee3027dd0cb6045d8bb0be7fe305f52cea7a0408cd8339234a4b91520    203578014 gds     build/flow/6_final.gds
    a03774115a48738574fc205baded14937f91c74a2e4879f7cecb5c4d84f34f10       109338 view    build/views/tmr.lef

The LEF equals the committed ``release/tmr.lef`` (the rebuilt item passed).

Project steps of attempt 5, as ``scripts/signoff_steps.sh`` printed them: build, views, read-views and its self-test, final-check and its self-test, clocks, engine-loops, slvt, latency and its self-test, fourstate and its self-test, archive, archive-check and its self-test, backend-checks-selftest, eco-join-selftest, scan-shift and its self-test, sram-clock and its self-test, and power passed (the flow's power step: 2,369 spare cells, 0.0003 mW in all, all of it leakage; 77.68 mW with the specification's figure for each SRAM, 40.95 mW without the SRAMs). Then power-selftest, spares (2,369 spares at six stages as placed), spares-selftest, spare-reach and the command's step passed::

    signoff: 28 passed, 0 failed

Release 1.2.1 was not run by it, since the archive was not yet committed when it ran.
