Rebuild of every stage with the SRAM's checks derated (rebuild-1)
=================================================================

rebuild-1 is ``make signoff`` of every stage from the RTL (the default from 1c79f4d) on a fresh clone of commit c74f2ef with an empty ``build/``, started on 2026-12-28 at 19:07 with 8 threads for the flow. It is a development run, not a release: its layout is a new one, and it was stopped by the end of the session in the ECO stage, before the finishing stage, the views and the sign-off command. Its purpose was to see whether the flow's own repairs close against the SRAM's hold times of 55 ps.

Up to the detailed route
------------------------

::

    4_place: cells 113051, cell area 14346.6 um2, slvt 0.2%, worst setup slack 10.1 ps, tns 0.0 ps, worst hold slack -16.3 ps
    cts: after repair slow: setup 10.1 ps, tns 0.0 ps, hold 18.9 ps, hold tns 0.0 ps
    cts: after repair fast: setup 198.0 ps, tns 0.0 ps, hold 9.6 ps, hold tns 0.0 ps
    5_cts: cells 120188, cell area 15190.6 um2, slvt 0.4%, worst setup slack 10.1 ps, tns 0.0 ps, worst hold slack 9.6 ps
    route: global, full 2 slow: setup -38.0 ps, tns -251.3 ps, hold 26.4 ps, hold tns 0.0 ps
    route: global, repaired last slow: setup 22.0 ps, tns 0.0 ps, hold 24.2 ps, hold tns 0.0 ps
    route: global, repaired last fast: setup 168.4 ps, tns 0.0 ps, hold 2.4 ps, hold tns 0.0 ps
    route: 0 violations after detailed routing
    route: detailed, extracted slow: setup 22.6 ps, tns 0.0 ps, hold 13.4 ps, hold tns 0.0 ps
    route: detailed, extracted fast: setup 191.2 ps, tns 0.0 ps, hold -2.6 ps, hold tns -2.6 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2a (old SDCs)
     - rebuild-1
   * - cells after the clock tree
     - 119,987
     - 120,188
   * - setup at SS after the detailed route, extracted
     - +28.4 ps
     - +22.6 ps
   * - the same against the route that the router followed
     - 27.9 ps apart (+0.5 ps)
     - 0.6 ps apart (+22.0 ps)
   * - the same against the last full global route
     - 71.9 ps apart (-43.5 ps)
     - 60.6 ps apart (-38.0 ps)
   * - hold at FF after the detailed route, before the ECO
     - +3.1 ps
     - -2.6 ps
   * - router markers after the detailed route
     - 1
     - 0

The clock-tree stage added 201 cells more than release-1.2a's, which its hold repair against the longer SRAM hold times accounts for in part; the split was not counted. Hold at FF after the detailed route is left to the ECO stage, as in every build. In this build the routing stage's estimate came within 25 ps of the detailed route (0.6 ps), where release-1.2a missed by 2.9 ps; one build does not show that the target now holds.

The ECO stage
-------------

The ECO's first part read the routed layout and mended it by threshold swaps alone, and its second part added buffers on the extracted wires::

    eco: clock balanced fast: setup 190.9 ps, tns 0.0 ps, hold 0.7 ps, hold tns 0.0 ps
    eco: func, 6 cells slowed for hold, hold 6.2 ps fast, 20.4 ps slow
    eco: threshold recovery, 3000 LVT cells now RVT, 12336 put back, setup 23.8 ps, hold 6.2 ps
    eco: 3025 threshold swaps made in the routed database, every wire kept
    eco join: 13 cut ends on pins joined on 12 nets, 1 pins still with a cut end on their shape
    eco cells: 32 buffers added, 0 pins over 90% of the slew limit, 0 over 90% of the capacitance limit
    eco cells: buffered, estimated slow: setup 23.8 ps, tns 0.0 ps, hold 20.4 ps, hold tns 0.0 ps
    eco cells: buffered, estimated fast: setup 190.9 ps, tns 0.0 ps, hold 7.5 ps, hold tns 0.0 ps
    eco cells: 64 nets to route again, 0 of them for the routing stage's markers

On the ECO's own reading, with the changed nets estimated from placement, hold at FF reached its 7.5 ps (6 ps and the guard) and setup at SS stood at +23.8 ps. Of the 32 buffers, 8 mend hold on register paths, 23 on input paths as the command reads them, and one splits a net whose slew neared its limit.

What was not reached
--------------------

The ECO's detailed route of the 64 changed nets ran without a DRT-1231 stop and was in its fourth pass at 22:32 (markers after each pass so far: 438, 211, 206) when the session ended. Its result, the finishing stage, the views, the sign-off command and the project's checks were not reached, so this run gives no sign-off figure, and whether a build of every stage from c74f2ef signs off is still open.
