Routing of release 1.1's first layout (route-7)
===============================================

``make route`` (``flow/route.tcl`` of commit 3286a1d) on the clock-tree database of cts-5, 8 threads. The RTL of that database is commit eca8038's, with the row-valid select in the step controller that commit 5cabc3c later replaced by a reset of ``uni``, and its tree is the first version of the balancing step (39.8 ps at SS on placement parasitics). The routing stage estimates wires with the platform's resistance and the capacitance factors by layer of correlation-2 (M3 1.30, M4 1.20, M5 1.35, M6 1.30, M7 1.55).

First try
---------

The first try ran three rounds of repair and full global route and stopped before the detailed route, since the last full route missed timing::

    route: global slow: setup -309.9 ps, tns -94247.5 ps, hold -14.2 ps, hold tns -32.5 ps
    route: global fast: setup 121.8 ps, tns 0.0 ps, hold -23.9 ps, hold tns -552.4 ps
    route: global, repaired 1 slow: setup -9.3 ps, tns -26.0 ps, hold 26.3 ps, hold tns 0.0 ps
    route: global, full 1 slow: setup -96.7 ps, tns -921.4 ps, hold 24.6 ps, hold tns 0.0 ps
    route: global, repaired 2 slow: setup 12.9 ps, tns 0.0 ps, hold 29.7 ps, hold tns 0.0 ps
    route: global, full 2 slow: setup -93.7 ps, tns -354.3 ps, hold 23.0 ps, hold tns 0.0 ps
    route: global, repaired 3 slow: setup 10.2 ps, tns 0.0 ps, hold 29.8 ps, hold tns 0.0 ps
    route: global, full 3 slow: setup -25.8 ps, tns -52.6 ps, hold 29.7 ps, hold tns 0.0 ps
    Error: route.tcl, 95 route: the full global route misses timing, so the detailed route does not start

Each full route missed on a handful of endpoints (its total is a few times its worst), on nets that the route before it had not detoured, while the repair on the incremental route met every endpoint but a few within its 25 ps margin. With the layer factors the first global route read -309.9 ps at SS, against -123.2 ps in release-1.0 with the release-1.0 factors. No route had an overflow: 20.3% to 20.5% of the capacity was used.

The stage now runs two rounds of repair and full route, then a last repair on the second full route where that still misses the margins, and the detailed router follows the route that the stage ends with. The first try of the hold repair was also stopped once, in its first round, for a fault that was not one: its table shows the worst endpoint of the start until the last iteration, while it mends the others one by one (release-1.0's log shows the same).

Second try
----------

``make route`` with the stage of commit 3286a1d on the same clock-tree database, 8 threads, 142 minutes in all, of which 75 in the detailed route (peak 42.1 GB)::

    route: global slow: setup -309.9 ps, tns -94247.5 ps, hold -14.2 ps, hold tns -32.5 ps
    route: global, repaired 1 slow: setup -9.3 ps, tns -26.0 ps, hold 26.3 ps, hold tns 0.0 ps
    route: global, full 1 slow: setup -96.7 ps, tns -921.4 ps, hold 24.6 ps, hold tns 0.0 ps
    route: global, repaired 2 slow: setup 12.9 ps, tns 0.0 ps, hold 29.7 ps, hold tns 0.0 ps
    route: global, full 2 slow: setup -93.7 ps, tns -354.3 ps, hold 23.0 ps, hold tns 0.0 ps
    route: global, full 2 fast: setup 178.9 ps, tns 0.0 ps, hold 5.0 ps, hold tns 0.0 ps
    route: global, repaired last slow: setup 10.2 ps, tns 0.0 ps, hold 29.8 ps, hold tns 0.0 ps
    route: global, repaired last fast: setup 178.9 ps, tns 0.0 ps, hold 15.0 ps, hold tns 0.0 ps
    route: 0 violations after detailed routing
    route: detailed, extracted slow: setup 28.2 ps, tns 0.0 ps, hold 2.5 ps, hold tns 0.0 ps
    route: detailed, extracted fast: setup 207.6 ps, tns 0.0 ps, hold -1.6 ps, hold tns -4.3 ps

The figures up to the second full route equal those of the first try, since the stages up to global routing rebuild bit for bit. The detailed router followed the route of the last repair, which it reached with 0 markers in 19 passes (41,237 after the first, release-1.0: 41,419), 876,556 um of wire (release-1.0: 887,147 um) and 1,304,997 vias.

Correlation
-----------

.. list-table:: Setup at SS in func, before the ECO
   :header-rows: 1

   * - Figure
     - release-1.0 (route-6 stage)
     - route-7
   * - routing stage, route that the detailed router followed
     - +11.4 ps (incremental route after repair)
     - +10.2 ps (last repair on the second full route)
   * - routing stage, last full global route
     - not made (a later full route of the same design read -114.0 ps, correlation-2)
     - -93.7 ps
   * - detailed route, extracted
     - -64.8 ps
     - +28.2 ps
   * - extracted minus the route followed
     - -76.2 ps
     - +18.0 ps
   * - extracted minus the last full route
     - 
     - +121.9 ps

With the capacitance factors by layer, the estimate of the route that the detailed router followed is now 18.0 ps pessimistic on the worst endpoint, against 76.2 ps optimistic in release-1.0, and the detailed route meets setup at SS before the ECO for the first time. Against the last full global route the detailed route is 121.9 ps better. The full route's misses lay on a few nets that it detoured and that the last repair then mended, so it is no judge of the wires that the router built. The release 1.1 target of the detailed route within 25 ps of the routing stage's figure is met against the route that the router followed and missed against the full route.

Hold at FF reads -1.6 ps extracted, with 4.3 ps in all, where the stage read +15.0 ps: extraction takes about 17 ps of hold at the fast corner, as in release-1.0 (from +8.3 to -7.7 ps). The ECO stage mends it.

Clock tree on extracted wires
-----------------------------

``scripts/check_clocks.tcl`` on ``5_route.odb``, with its own extraction, in functional mode::

    check_clocks func slow: clk, 17629 tree pins, 11706 clock pins, insertion 410.8 to 489.0 ps (mean 446.1, early mean 389.5), skew 78.3 ps
    check_clocks func typical: clk, insertion 313.1 to 370.1 ps (mean 333.8), skew 57.0 ps
    check_clocks func fast: clk, insertion 251.8 to 302.3 ps (mean 270.5), skew 50.4 ps
    check_clocks func slow: clk clock-pin slew worst 60.6 ps at u_row_aligner1.aligned[127]$_DFF_P_/CLK, 1 of 11706 pins over 60.0 ps
    check_clocks func typical: clk clock-pin slew worst 50.5 ps at u_row_aligner1.aligned[127]$_DFF_P_/CLK, 0 of 11706 pins over 60.0 ps

The tree that spread over 39.8 ps on placement parasitics spreads over 78.3 ps on extracted wires at SS, so the check fails on the skew limit and on one clock pin at 60.6 ps. The groups did not move alike. The compensation unit's gated registers came earlier (410.8 to 448.1 ps, against 453.8 to 489.1 on placement parasitics), and the window ingest's gated registers and the window SRAMs came later relative to the rest (up to 489.0 and 483.7 ps, while the mean fell by 29 ps). In release-1.0 the two spreads agreed (100.4 and 100.8 ps), but by chance: the balancing step now tunes each branch to within a few picoseconds of the placement estimate, which gives every clock wire the resistance and capacitance of M5, and the branches differ in how far that is from their routed wires. The step must be judged on a better estimate of the clock wires, for example one fitted to the extracted clock nets of this layout, or on the clock nets' global route.

Power
-----

``make power`` on ``5_route.odb`` with the routing stage's extraction (``5_route.spef``) and the netlist written from the database, before the ECO (17 minutes at 4 threads)::

    power: 412324 of 412324 pins annotated from workload.saif (scope power_tb/bench/dut), 0 unannotated (0.00%)
    power: 3070 cells in the clock network, 9 of 9 SRAM clock pins behind a clock gate
    power: total 50.66 mW, srams 9.73, clock 13.45, registers 14.52, combinational 12.95, leakage 1.25
    power: with the specification's 3.0 mW for each SRAM, total 77.66 mW, srams 36.73, without the srams 40.93

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - release-1.0 (sign-off)
     - route-7 (flow, before the ECO)
     - release 1.1 target
   * - in all, with 3.0 mW for each SRAM
     - 95.52
     - 77.66
     - at most 85.9
   * - SRAMs, with 3.0 mW for each
     - 54.30
     - 36.73
     - 
   * - without the SRAMs
     - 41.22
     - 40.93
     - at most 41.2
   * - clock network
     - 13.4
     - 13.45
     - at most 13.4
   * - registers
     - 14.6
     - 14.52
     - 
   * - combinational
     - 13.2
     - 12.95
     - 
   * - leakage (part of the groups)
     - 1.24
     - 1.25
     - 

The SRAM gates take 17.6 mW from the SRAMs, close to the 17.2 mW that sram-duty-1 expected from the ``ce`` duty. The clock network stays within 0.05 mW of release-1.0's figure, with the nine gates, their buffers, the builder's 23 delay buffers and the balancing step's 23 added and the nine SRAM leaf buffers of release-1.0 gone; the parts were not measured one by one. It is 0.05 mW over its target here, before the ECO's threshold recovery, which does not touch clock cells. The figure rests on the kit's SRAM model and on the flow's own power step, not on the sign-off command, which was not run on this layout.

Repair counts
-------------

.. list-table::
   :header-rows: 1

   * - Repair at the routing stage
     - release-1.0
     - route-7
   * - slew and load buffers (repair_design)
     - 372 in 186 nets
     - 686, 74 and 50
   * - setup buffers, resized cells
     - 119, 1,107 (962 threshold swaps)
     - 198, 2,195 (1,798 swaps); 6, 159; 1, 56
   * - hold buffers
     - 965 (2,723 endpoints under 15 ps)
     - 2,931 (2,780 endpoints), 333 and 61
   * - endpoints under 15 ps of hold with ``scan_en`` free after each round
     - not repaired
     - 7, 7 and 7, each at +7.5 ps or more, which the repair could not raise (RSZ-0064)

The hold buffers are three times release-1.0's, for about the same number of endpoints under the margin. The balanced tree did not lower the hold repair as the plan expected. The cause of the larger count was not traced in this run. The hold buffers count against the power outside the SRAMs.

Not done
--------

The ECO, the finishing stage and the sign-off command were not run on this layout in this session. The layout comes from the RTL before ``uni`` got its reset and from the first version of the balancing step. The correlation of the 100 worst endpoints (correlate_paths) was not made on this layout.
