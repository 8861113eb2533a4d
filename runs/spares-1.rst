Spare groups, first layout run (spares-1)
=========================================

Release 1.2 adds spare groups to the layout (Floorplan, Spare cells). This run builds them into a full layout for the first time and judges them at placement and at the clock stage before routing. It is a development run: a fresh clone of the commit named below, in a build folder that held release-1.1's databases up to the scan stage, whose make rules kept synthesis, floorplan, power grid and scan, since their inputs are unchanged, and built every stage from the spare stage on.

First try and its fault
-----------------------

The first spare stage (13b5a82) marked each instance dont_touch as it was made, and then ran ``global_connect``, which skips a dont_touch instance::

    [WARNING ODB-0383] spare_g00_tielo is marked do not touch and will be skipped in global connections.

1,001 such warnings stood in the stage's log (the tool stops printing them), and all 4,738 supply pins of the 2,369 spare instances were open. The floorplan check found it on the placed database (its item "every supply pin on a supply net of its kind"). The routing stage of that try was stopped after its first global route. Commit 690c095 connects the supplies first and marks the instances and tie nets dont_touch afterwards; the stage's log then holds no ODB-0383, and every spare's supply pins are on VDD and VSS.

A still earlier draw of the groups let a group continue into the row segment across a macro, so that seven groups spread over 42 to 81 um (two cells in the channel, the rest beyond the inner SRAM column). The stage now keeps the rows of one group within 1 um of the group's first cell, and every group covers 4.5 to 6 by at most 0.6 um.

Placement
---------

Commit 690c095. The spare stage made 103 groups: 80 on the grid of 11 by 11 anchors, 41 anchors dropped on macros, halos and the keep-out, and 23 added where the sampled rows lay more than 14 um from a group. That is 2,266 spare cells and 103 tie cells, 2,369 instances and 261.3 um², 1.7% of release-1.1's final cell area of 15,326.8 um², where the plan gave about 1%. The floorplan check then read::

    ok   103 spare groups, 2369 cells, each group with its full mix, inputs tied and outputs open
    ok   farthest site 14.32 um from a spare group, at (2.19, 2.29), of 2356583 sites in 2264 rows, 15.0 um allowed

The placed design against release-1.1's (release-1.1, commit 9f7ae13)::

                       release-1.1    spares-1
    cells                  110,674     113,051   (2,369 spares)
    cell area (um2)        14,083.0    14,346.6
    setup at SS (ps)          +10.2       +10.1
    hold, ideal clocks (ps)   -11.7       -11.3
    tie cells by repair         717         717

The tie-fanout repair acts on the LVT tie cell, so it left the groups' RVT tie cells alone, and ``make check-spares`` found every spare at the placement stage as the spare stage made it. ``make check-spare-reach`` found release 1.2.1's 19 cells within 20 um of the logic that it changes, from four groups next to the north-east keep-out (g69, g74, g75, g79); the counters' four-input gates have a headroom of 3, the ID word's NOR4 of 1.

The sign-off command on the placed database, each item with its own folder, ``-D layout=build/flow/4_place``::

    PASS  structure    7 of 7 items passed, 36 s
    PASS  crossings    9 of 9 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 50 s
    ERROR constrained  0 of 1 items passed, 6 s
            error run: extraction found no routed net

and its early check, ``--early build/flow/4_place.odb``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    2 of 2 items passed, 16 s
    PASS  exceptions   3 of 3 items passed, 232 s
    PASS  constrained  19 of 19 items passed, 232 s
    PASS  sdc          21 of 21 items passed, 233 s
    figures: timed_endpoints=64507 exceptions=14 excepted_endpoints=37431 max_delays_ns=10.941

The structure item takes the open outputs and the tied inputs of the spares without an entry, and the equivalence item proves the netlist with spares equal to the synthesized one. The constrained item of a whole run extracts the routed wires first and cannot run on a placed database; the early check judges the same item with ideal clocks and no parasitics, and finds the 64,507 endpoints of release-1.1, so the spares add none and leave nothing unconstrained.

Clock stage
-----------

The tree balanced ``clk`` to 438.9 to 478.2 ps at SS on placement parasitics (39.3 ps, release-1.1: 39.6 ps) with 16 delay buffers (release-1.1: 25), and the clock check passed with the worst clock-pin slew at 28.8 ps::

    cts: after repair slow: setup 10.1 ps, tns 0.0 ps, hold 18.9 ps, hold tns 0.0 ps
    cts: after repair fast: setup 198.0 ps, tns 0.0 ps, hold 9.6 ps, hold tns 0.0 ps
    5_cts: cells 119987, cell area 15176.0 um2, slvt 0.4%, worst setup slack 10.1 ps, tns 0.0 ps, worst hold slack 9.6 ps

Routing stage
-------------

The first global route read::

    route: global slow: setup -325.3 ps, tns -97435.8 ps, hold -76.9 ps, hold tns -3054.1 ps
    route: global fast: setup 152.7 ps, tns 0.0 ps, hold -71.4 ps, hold tns -3998.9 ps

against release-1.1's -281.0 ps of setup and -18.4 and -19.1 ps of hold. A session of its own on the clock-stage database with the stage's global route read the worst hold path: the scan input of ``u_window_ingest.gen_window.first_part[81]``, fed from ``u_window_store.list_data1[215]``, whose capture clock arrives through the window ingest's gated branch in the channel. That branch's second-level net spans 18 by 90 um (108 um of half-perimeter, 107.9 um here and 108.5 um in release-1.1), and on the global route it loads 52.5 fF and its buffer takes 99.5 ps at SS, against 46.4 ps on placement parasitics. The same branch, of the same size, stands in release-1.1's clock-stage database, where ``first_part[81]`` hangs on another leaf of it and reads 34.9 ps of hold on placement parasitics (29.7 ps here). The routing stage mends these endpoints with hold buffers.

The stage then repaired and routed globally as release-1.1's did (8 threads, 67 minutes from the stage's start to the detailed route)::

    route: global, repaired 1 slow: setup -37.9 ps, tns -37.9 ps, hold 28.9 ps, hold tns 0.0 ps
    route: global, full 1 slow: setup -80.9 ps, tns -573.1 ps, hold 28.5 ps, hold tns 0.0 ps
    route: global, repaired 2 slow: setup 17.0 ps, tns 0.0 ps, hold 28.5 ps, hold tns 0.0 ps
    route: global, full 2 slow: setup -43.5 ps, tns -370.5 ps, hold 29.8 ps, hold tns 0.0 ps
    route: global, repaired last slow: setup 0.5 ps, tns 0.0 ps, hold 29.8 ps, hold tns 0.0 ps
    route: global, repaired last fast: setup 165.4 ps, tns 0.0 ps, hold 7.9 ps, hold tns 0.0 ps
    route: 0 violations after detailed routing
    route: detailed, extracted slow: setup 24.9 ps, tns 0.0 ps, hold 12.5 ps, hold tns 0.0 ps
    route: detailed, extracted fast: setup 194.8 ps, tns 0.0 ps, hold 3.9 ps, hold tns 0.0 ps

The hold repairs added 2,837 and 58 buffers in the first round (release-1.1: 2,643 and 118). No global route had an overflow, and the detailed route took 66 minutes (release-1.1: 89) with a peak of 41.7 GB. Before the ECO the detailed route read +24.9 ps at SS, 24.4 ps above the route that the router followed (+0.5 ps), which meets the routing stage's correlation target of 25 ps for the first time, and 68.4 ps above the last full global route (-43.5 ps), which misses it (release-1.1: 32.1 and 92.8 ps).

ECO stage, first try
--------------------

The ECO's first part balanced the extracted ``clk`` tree from 68.5 to 45.3 ps at SS with 14 swaps of tree cells, four of them on the window ingest's gated branch at the late end, recovered 6,000 LVT cells to RVT and ended at +26.6 ps of setup and +6.1 ps of hold at FF. The second part added five buffers (three for slew, two for hold) and stopped in the detailed route of their ten nets::

    [ERROR DRT-1231] Pin res_data\[0\]$_DFFE_PP_/SE does not have access point
    Error: eco_cells.tcl, 384 eco cells: detailed routing stopped: DRT-1231

``res_data[0]`` is on a leaf of ``scan_en`` (``net2856``, 67 pins) that no change touched. The stage has a retry for this case, which routes the named pin's net again, but it read the pin from the error's message, and this OpenROAD returns only the code ``DRT-1231`` there, so the retry never started. Commit 7e2b463 catches the router's own messages around the call and reads the pin from them; a session that raised the same error read ``net2856`` from them. The ECO stage was then run again from the routing stage's database.

ECO stage, second and third tries
---------------------------------

With 7e2b463 the retry started, and the router stopped on one SE pin after another, each on a net of the ``scan_en`` tree that no change touched, and each passed once its net had lost its wire::

    [ERROR DRT-1231] Pin res_data\[0\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_window_ingest.gen_window.second_part\[117\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_window_store.list_data1\[327\]$_DFF_P_/SE does not have access point

The third attempt was the last that the stage allowed. None of the three flops stands near the five new buffers: ``res_data[0]`` is at (134.5, 39.7), the buffers at y 96.7 to 138.0. Commit b2d9691 lets the first stop on an SE pin route all 202 nets with an SE load again, and allows four attempts. In its run the second attempt routed those nets for 35 minutes and then stopped on a scan input::

    eco cells: attempt 1 stopped at res_data\[0\]$_DFFE_PP_/SE, 202 nets routed again
    eco cells: attempt 2 stopped at gen_engine\[4\].u_cost_engine.tree_values\[51\]$_SDFF_PN0_/SI, 1 nets routed again

Every net that lost its wire puts the pins of all its cells before the router again, so routing the scan_en tree again brought 12,593 more pins to it, and one of them, on a chain net, had no access point either. eco-1 saw the same error on a D pin and the same spread when the nets of nearby cells were routed again. Release-1.1's ECO, on a layout without spares, routed its 89 nets with no such stop. Why the router finds no access point on pins that the main detailed route reached was not traced. No spare cell stands within 1 um of ``res_data[0]``; the cells around the other three pins were not looked at.

The third attempt of that run routed on and converged at 497 markers from its fourth pass to its 25th, most of them spacing and shorts between the rerouted ``scan_en`` nets and their neighbours in the channel (``net2817``, ``net2819``, ``net2822`` at x 49 to 52 um)::

    eco cells: 497 markers and 0 unrouted nets after detailed routing

The stage stopped, as it must on any marker, and the run ended there, with no final layout; the finishing stage, the views and the sign-off command were not run on spares-1. The rule of b2d9691 is therefore taken back: the stage again routes only the named pin's net, and allows eight attempts, since in the first run each stop cost three to six minutes and each named pin passed on the next attempt. That form has not yet been run to the end.

ECO stage, fourth try, and what stops the router
------------------------------------------------

Commit 9a4e63e (the eight-attempt rule of 99045e2), ``flow/eco_cells.tcl`` alone, 8 threads, on the ECO's first part as kept in the build folder (``5_eco_swaps.odb``, written by the unchanged ``flow/eco.tcl``). The second part added the same five buffers, and the detailed route stopped on the same pins as before::

    eco cells: attempt 1 stopped at res_data\[0\]$_DFFE_PP_/SE, net net2856 routed again
    [ERROR DRT-1231] Pin u_window_ingest.gen_window.second_part\[117\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_window_store.list_data1\[327\]$_DFF_P_/SE does not have access point
    eco cells: attempt 2 stopped at u_window_ingest.gen_window.second_part\[117\]$_DFF_P_/SE, net net2828 routed again
    eco cells: attempt 3 stopped at u_window_store.list_data1\[327\]$_DFF_P_/SE, net net2831 routed again

The second attempt named two pins, since the router's workers run in parallel, and the stage took only the first, so the third attempt stopped on the other. The fourth attempt then ran for about 20 minutes with no stop, past the point where the first three had stopped. It was stopped by hand before its end, because the release run of release 1.2, started beside it, had reached its own detailed route, and the two routers need about 42 GB each of the machine's 47. So this try, too, has no final layout; its log printed nothing of the fourth attempt, since the stage then held the router's messages until the attempt ended. Commit 2a10567 tees the messages to the log as they come and routes every named pin's net again, for up to twelve attempts.

What the stops share was measured on the routed database with sessions of OpenROAD's Python interface (scripts kept out of the repository):

- Pin access run again on the database after the threshold swaps gives every one of the 411,929 signal pins the same preferred access point as the routing stage's: the swaps change no access point.
- The four pins named in spares-1 are all on ``SDFHx1_ASAP7_75t_L`` flops in the flipped orientation. The SE pin's shapes run from 0.211 to 1.25 um along the cell, and its preferred access point is at 0.225 um. The detailed router's workers are squares of 7 gcells (3.99 um) whose grid moves by 0, 2 and 5 gcells in its first three passes. For ``res_data[0]``, ``second_part[117]`` and ``list_data1[327]``, a worker boundary of the first pass crosses the cell 1.2 um in, between the access point and the pin's far end. ``tree_values[51]`` stopped in the third pass: its SI pin (0.461 to 0.59 um, access point at 0.495 um) is crossed by a boundary of that pass at 0.57 um.
- The condition alone is far too common to be the cause: 27,483 pins lie across a boundary of the first pass with their preferred access point on one side. In the detailed router's source (worker set-up in OpenROAD), a worker takes a pin into a net when an end of the net's wire inside the worker, a wire cut at the worker's edge among them, touches the pin's shape. It stops with DRT-1231 when none of that pin's access points lies inside the worker. That reading was then checked on the routed databases (release-1.2a, What stops the router). The routing stage's router cuts a wire at its workers' boundaries and leaves the cut end there. All four pins have such an end of their own net's M2 wire on the pin's shape, beyond the line from the access point. ``scripts/eco_split_pins.py`` lists 60 such pins on this run's routed database, these four among them.

So the stops come from where worker boundaries fall on long pins, and not from the spares. That fits three other observations. A pin passes once its net has lost its wire. The named pins lie far from the changes. Release-1.1's ECO, whose grid fell differently, did not stop. The rule stays to route the named pins' nets again.

What this run leaves for the next: the ECO's detailed route on spares-1's routed database (``5_route.odb``, kept in the build folder of this run) has still not been run to its end. The first release run of release 1.2 (release-1.2a) was started without it, on 9a4e63e, and stopped in its own ECO stage.
