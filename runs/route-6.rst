Routing and ECO of place-11 (route-6, eco-3)
============================================

Stages: ``make route`` at commit f061b18 on cts-3, then the ECO stage of that commit as the first step of ``make signoff``, 8 threads.

Two earlier attempts on the same tree were stopped. route-4 asked for 25 ps of hold at the routing stage, which found 11,454 endpoints below it, nearly every scan input, and would have taken over an hour of buffering. route-5, with 15 ps, stopped in the detailed placement after repair::

    [INFO DPL-0035]  wire7333
    [INFO DPL-0035]  wire7335
    [ERROR DPL-0036] Detailed placement failed.

Both were long-wire buffers from ``repair_design`` over the template SRAM and the inner column's top, further from a row than the placer's default reach of 500 sites and 100 rows. The stage now allows more.

Global route and repair
-----------------------

The estimate uses the platform's resistance times 1.15 and capacitance times 1.05 (correlation-1)::

    route: global slow: setup -123.2 ps, tns -22735.0 ps, hold 5.1 ps, hold tns 0.0 ps
    route: global fast: setup 171.8 ps, tns 0.0 ps, hold -7.2 ps, hold tns -48.5 ps
    [INFO RSZ-0034] Found 236 slew violations.
    [INFO RSZ-0038] Inserted 372 buffers in 186 nets.
    [INFO RSZ-0051] Resized 1107 instances: 145 up, 0 up match, 0 down, 962 VT
    [INFO RSZ-0032] Inserted 965 hold buffers.
    route: global, repaired slow: setup 11.4 ps, tns 0.0 ps, hold 17.3 ps, hold tns 0.0 ps
    route: global, repaired fast: setup 185.8 ps, tns 0.0 ps, hold 8.3 ps, hold tns 0.0 ps

Global routing had no overflow (20.7% of the capacity used, 34.8% on M2 and M3). The setup repair did not reach its 25 ps margin.

Detailed route
--------------

The router reached 0 markers in 1 h 05 min (peak 42.3 GB); the last four markers, M3 spacing and shorts to the rails in the channel, held for several passes before they cleared::

    route: 0 violations after detailed routing
    route: detailed, extracted slow: setup -59.3 ps, tns -2970.3 ps, hold -13.3 ps, hold tns -13.3 ps
    route: detailed, extracted fast: setup 215.0 ps, tns 0.0 ps, hold -7.7 ps, hold tns -7.7 ps

These lines are now read on the extracted SPEF (they repeated the global-route figures before), in a session with both corners loaded.

The worst extracted path starts at the new select register of aligner 1 and no longer at the mask registers. In a session with the slow corner alone::

    u_step_controller.read_source1$_DFF_P_/CLK  clock network delay 397.3
    rebuffer2862 (57.8, 146.3), rebuffer2861 (60.2, 146.1)
    _147786_/Y (BUFx2, 54.3, 98.3)     fanout 10, 34.3 fF, slew 169.6 ps, 95.0 ps
    _149071_/Y (AOI21x1, 56.9, 175.0)  20.1 fF, slew 213.0 ps, 86.3 ps
    wire6997/Y (BUFx4f, 106.7, 93.7)
    u_row_aligner1.aligned[137]$_DFF_P_/D  arrival 1280.1
    capture clock network delay 326.0, slack -59.3

The register sits where placement put it, but the path still runs up and down the channel, over 146, 98, 175 and 114 um in y, because the row multiplexers and the aligner's shifter spread over the height of the SRAM columns. The capture register's clock comes 71 ps before the launch register's (aligner 1's gated branch at 326.0 ps, the select register's leaf at 397.3 ps, each with its OCV derate), where place-10's worst path had 27 ps. The global-route estimate put this layout at +11.4 ps, so the estimate missed by about 70 ps here, against the -7.8 ps mean of correlation-1 on route-3's paths; the comparison on this layout's 100 worst paths is below.

The one hold miss at SS in a session with that corner alone is a port path, ``scan_in[1]`` into ``u_step_controller.gen_machine[1].option_skip_q[29]/SI`` at -11.1 ps. Its input delay counts from the mean register arrival (324.9 ps early) and the capturing flop is clocked at 383.2 ps.

ECO (eco-3)
-----------

::

    eco: round 1, 185 threshold swaps for setup, 0 resized cells put back, setup 10.0 ps
    eco: worst register clock-pin slew 56.1 ps at the slow corner, 0 leaf buffers made SLVT
    eco: 1 drivers of pins over their slew limit made SLVT, 16 pins still over at the slow corner
    eco: func, 1 cells slowed for hold, hold -3.9 ps fast, 0.0 ps slow
    eco: after slow: setup 10.0 ps, tns 0.0 ps, hold 0.0 ps, hold tns 0.0 ps
    eco: after fast: setup 215.0 ps, tns 0.0 ps, hold -3.9 ps, hold tns -3.9 ps
    eco: 187 threshold swaps made in the routed database, every wire kept

The tree holds every clock pin under 60 ps at the slow corner on extracted wires (56.1 ps), so no leaf was swapped. The 16 slew misses of the ECO's session did not show in a session with the slow corner alone (``report_check_types -max_slew -max_capacitance -violators`` printed nothing on the ECO's database with the route's SPEF). Threshold swaps cannot mend hold, and the ECO ended at -3.9 ps at the fast corner in its own two-corner session, short of its target of 6 ps. The sign-off record gives the figures of the sign-off command, one corner at a time.

Estimate against extraction on this layout
------------------------------------------

``scripts/correlate_paths.tcl`` on route-6 (the 100 worst extracted endpoints, 80 of them on aligner 1 and 20 on aligner 0), with a fresh global route of the repaired database and the scaled table:

.. list-table::
   :header-rows: 1

   * - Layout
     - Mean (estimate - extracted)
     - 10% to 90%
     - Mean of the difference's size
   * - route-3, platform table
     - +24.0 ps
     - -2.6 to +52.7 ps
     - 27.1 ps
   * - route-3, scaled table
     - -7.8 ps
     - -32.7 to +24.6 ps
     - 18.7 ps
   * - route-6, scaled table
     - +24.6 ps
     - -8.7 to +57.3 ps
     - 30.4 ps

The scaling did not carry over: on this layout's paths, which run up and down the channel, the estimate is again 25 ps optimistic on average. The fresh global route also read the worst endpoint at -116.8 ps, while the routing stage, after its incremental global route of the repaired nets, read +11.4 ps on the same database. The routing stage's own figure after repair is therefore the weaker of the two, and the next layout run should judge the repaired design on a full global route before it starts detailed routing.
