First release run of 1.2 (release-1.2a)
=======================================

``make signoff`` on a fresh clone of commit 9a4e63e with an empty ``build/`` (a link to an empty folder under ``/var/cache``), 8 threads for the flow. The run started at 19:13. It stopped twice in the ECO stage and has no final layout, so the finishing stage, the views, the sign-off command and the project's checks of the final layout were not run. Release 1.2 is not signed off by it.

How the run went
----------------

- 19:13: started on 9a4e63e. From 19:14 to 20:08 the fourth ECO try of spares-1 ran beside it on 8 threads (runs/spares-1.rst), through synthesis, placement, the clock stage and the routing stage's global part. It was stopped by hand when this run's detailed route began, since the two routers need about 42 GB each.
- 20:08: the clone was moved to 2a10567, during the routing stage's detailed route. That commit changes only ``flow/eco_cells.tcl``, ``eco/metal/metal.mk`` and run records, which no stage before the ECO reads.
- 21:18: the build stopped at the start of the ECO stage (7,488 s). The detailed route had left one marker, and the ECO stage then refused any marker.
- 21:29: commit 8b4fbbb lets the ECO's second part route the nets of leftover markers again. The clone was moved to it, and ``make signoff`` started again in the same build folder. It began at the ECO stage, since every earlier stage's inputs were unchanged.
- 23:47: the ECO's detailed route ended with 526 markers after five attempts, and the build stopped there.

Synthesis to the routing stage
------------------------------

Every figure up to the detailed route equals spares-1's (same synthesis, placement with spares, clock tree, and the same global route, repairs and hold buffers), as the stages repeat exactly at a fixed thread count::

    5_cts: cells 119987, cell area 15176.0 um2, slvt 0.4%, worst setup slack 10.1 ps, tns 0.0 ps, worst hold slack 9.6 ps
    route: global slow: setup -325.3 ps, tns -97435.8 ps, hold -76.9 ps, hold tns -3054.1 ps
    route: global, repaired 1 slow: setup -37.9 ps, tns -37.9 ps, hold 28.9 ps, hold tns 0.0 ps
    route: global, full 1 slow: setup -80.9 ps, tns -573.1 ps, hold 28.5 ps, hold tns 0.0 ps
    route: global, repaired 2 slow: setup 17.0 ps, tns 0.0 ps, hold 28.5 ps, hold tns 0.0 ps
    route: global, full 2 slow: setup -43.5 ps, tns -370.5 ps, hold 29.8 ps, hold tns 0.0 ps
    route: global, repaired last slow: setup 0.5 ps, tns 0.0 ps, hold 29.8 ps, hold tns 0.0 ps
    route: global, repaired last fast: setup 165.4 ps, tns 0.0 ps, hold 7.9 ps, hold tns 0.0 ps
    route: 1 violations after detailed routing
    route: detailed, extracted slow: setup 28.4 ps, tns 0.0 ps, hold 11.5 ps, hold tns 0.0 ps
    route: detailed, extracted fast: setup 194.0 ps, tns 0.0 ps, hold 3.1 ps, hold tns 0.0 ps

The detailed route took about 71 minutes (peak about 42 GB). It ended at one marker, which stayed from its 23rd pass to its 25th and last::

    violation type: Metal Spacing
        srcs: inst:u_window_store.gen_list\[1\].gen_bank\[1\].gen_half\[0\].u_sram.u_macro net:net1434
        bbox = (71.2670, 125.1180) - (71.2800, 125.1360) on Layer M2

``net1434`` carries write data bit 139 from one ``BUFx16f_ASAP7_75t_R`` to two window SRAMs, one in each column, across the channel. The marker lies 13 nm from the inner SRAM's west edge. Releases 1.0 and 1.1 and spares-1 ended their detailed routes with no marker.

Correlation (the routing stage's target): +28.4 ps at SS before the ECO, 27.9 ps above the route that the router followed (+0.5 ps) and 71.9 ps above the last full global route (-43.5 ps). Both miss the 25 ps target, on the pessimistic side (spares-1: 24.4 and 68.4 ps; release-1.1: 32.1 and 92.8 ps).

ECO stage
---------

The first part (``flow/eco.tcl``, 8b4fbbb)::

    eco: the router left 1 markers on 1 nets, which the second part routes again: net1434
    eco: clock clk, 11706 clock pins, skew 67.6 ps at the slow corner before, 46.0 ps after 10 flavour swaps of tree cells (411.1 to 457.1 ps), target 45.0 ps
    eco: round 1, 14 threshold swaps for setup, 0 resized cells put back, setup 25.0 ps
    eco: func, 1 cells slowed for hold, hold 6.5 ps fast, 20.3 ps slow
    eco: threshold recovery, 4000 LVT cells now RVT, 11679 put back, setup 25.0 ps, hold 6.5 ps
    eco: 4015 threshold swaps made in the routed database, every wire kept

The second part added two buffers, a ``BUFx4f_ASAP7_75t_R`` on ``net2917`` for slew and a ``BUFx2_ASAP7_75t_R`` on ``net3067`` for hold. That put the estimate at +25.0 ps of setup at SS and +7.6 ps of hold at FF, and left five nets to route again, ``net1434`` among them. The detailed route stopped four times on pins without access points (DRT-1231). Each time the named pins' nets lost their wires, and the route started again::

    eco cells: attempt 1 stopped at res_data\[0\]$_DFFE_PP_/SE, net net2856 routed again
    eco cells: attempt 2 stopped at u_window_ingest.gen_window.second_part\[117\]$_DFF_P_/SE, net net2828 routed again
    eco cells: attempt 2 stopped at u_window_store.list_data1\[327\]$_DFF_P_/SE, net net2831 routed again
    eco cells: attempt 3 stopped at gen_engine\[4\].u_cost_engine.tree_values\[51\]$_SDFF_PN0_/SI, net _005365_ routed again
    eco cells: attempt 3 stopped at u_step_controller.gen_machine\[1\].follow_shape\[10\]$_SDFF_PP0_/SE, net net2863 routed again
    eco cells: attempt 4 stopped at u_row_aligner0.aligned\[113\]$_DFF_P_/SE, net net2885 routed again

The first four pins are spares-1's four, on the same placement. Attempts 1 and 2 stopped in the router's first pass, attempts 3 and 4 in its third, after about 35 minutes each. The fifth attempt ran all 25 passes. Its markers went 851, 741, 730 and then 526 from the fourth pass to the last (release-1.1's ECO: 496, 222, 214, 5, 0)::

    eco cells: 526 markers and 0 unrouted nets after detailed routing
    Error: eco_cells.tcl, 440 eco cells: the routed ECO is not clean

Of the 526 markers, 469 are metal spacing, 24 end-of-line keep-out, 23 shorts and 10 others. They name ``VSS`` 214 times and ``VDD`` 175 times. Among signal nets, ``net1434`` comes 33 times, the clock nets ``clknet_0_clk``, ``clknet_2_1_0_clk_regs`` and others 14 to 18 times each, and ``net2856`` (the ``scan_en`` leaf of ``res_data[0]``, 67 pins) 15 times. They lie mostly at x 130 to 150 um, around the rerouted ``scan_en`` leaves, and in the channel. So routing whole ``scan_en`` leaves and a write-data net across the channel again disturbed supply rails and clock nets that no change touched, as the ``scan_en`` tree's reroute did in spares-1 (497 markers).

What stops the router
---------------------

Traced on this run's routed database (``5_route.odb``) with ``scripts/eco_split_pins.py``, committed with this record.

The routing stage's detailed router cuts a wire where it crosses the boundary of one of its workers. The workers are squares of 7 gcells (3.99 um), and their grid moves by 0, 2 and 5 gcells in the router's first three passes. The two pieces are written with a shared end on the line. On each of the six pins above, the pin's net has such an end on the pin's own M2 shape, and the pin's preferred access point lies on the other side of the line. For ``res_data[0]``, the SE pin's M2 strip runs from x 134.671 to 135.689 um and its access point is at 134.685 um. The net comes down by a via at 135.657 um and runs east on M2, cut at 135.660 um (34 worker widths, offset 0)::

    seg M2 (135657, 39915) (135660, 39915)
    seg M2 (135660, 39915) (135801, 39915)

In the detailed router's worker set-up (OpenROAD's source), a worker takes a pin into a net when a cut end of the net's wire inside the worker touches the pin's shape. It stops with DRT-1231 when none of the pin's access points lies inside that worker. A later detailed route of the routed database, as in the ECO, meets the cut end in the worker beyond the line. The first detailed route built those cuts itself and never met them so. That also explains why a pin passes once its net has lost its wire, and why the stops do not depend on where the changes are.

The script lists the pins whose net has a wire end on a worker boundary of the first three passes and on the pin's shape, with the pin's preferred access point off that line. On this run's routed database it lists 58 pins on 57 nets: 5 at offset 0, 20 at -2 and 33 at -5. All six pins that stopped the ECO are among them, and the offsets match the passes in which they stopped. Only the preferred access point of a pin can be read from the database, so the list holds more pins than stop the router. 24 of the 58 pins are SE pins, on 23 ``scan_en`` leaves (45 to 79 pins on the five whose detail was printed), 23 are scan inputs and 10 are D pins. On spares-1's routed database the script lists 60 pins on 59 nets, among them its four named pins.

What this leaves
----------------

- The ECO must route a changed net without meeting those cut ends, and without routing whole ``scan_en`` leaves again, which leaves markers on supplies and clock nets that it cannot clear. The fix that this record points to is to join the two pieces of each listed wire at its cut end, which changes no shape, before the ECO's detailed route. ``scripts/eco_join_cuts.py`` is a first form, not yet part of the flow. On this run's routed database it joined 12 cut ends on 12 nets, with each net's shapes compared before and after and after being read back. It could not read 83,347 of the 122,406 wires, since they hold the router's patch rectangles, whose corners OpenROAD's Python interface does not give. The six nets that stopped the ECO are among those. No ECO route has been run with it.
- The routing stage's single marker against the window SRAM's edge. Routing its net again in the ECO was part of the failed fifth attempt.
- This run's routed database stays in its build folder (``/var/cache/tmr-r12/build/flow``) if the machine is kept. A release run resumed from its ECO stage would not need the routing stage again, and would be recorded as such.

Continued
---------

The build was resumed on 2026-12-28 at later commits and ended with SIGNOFF PASS; that is the release run of 1.2, recorded in runs/release-1.2.rst.
