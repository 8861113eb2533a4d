Global-route estimate against extraction on release 1.0 (correlation-2)
=======================================================================

Layout: the release-1.0 build (flow of commit 2ee3c4a). Extraction is the routing stage's ``5_route.odb`` with its ``5_route.spef``. The estimate is taken on the stage's ``5_grt.odb``, the repaired netlist and placement, over two routes. The first is the stage's own route, which ``estimate_parasitics -global_routing`` rebuilds from the guides that the stage wrote into the database, and which the detailed router followed. The second is a full global route of the same database from the start, with the stage's settings (pin access, signals on M2 to M7, clocks on M4 to M7, adjustment 0.1). Functional mode, propagated clocks, OCV and uncertainty are as signed off, with one corner in each session. ``scripts/correlate_paths.tcl`` writes every endpoint's slack for each session and layer table, and ``scripts/correlate_rc.py`` compares them (``compare``), splits the paths into stages (``stages``) and compares each net's wire capacitance and resistance (``nets``).

Full and incremental route
--------------------------

The stage's own route gives back the stage's figure exactly. The full route used 20.74% of the capacity, with no overflow and 1,087,256 um of wire. With the release-1.0 table (resistance x 1.15, capacitance x 1.05)::

    correlate_paths: r115_c105_stage setup_SS, worst slack 11.4 ps, tns 0.0 ps
    correlate_paths: r115_c105_full setup_SS, worst slack -114.0 ps, tns -1279.8 ps
    correlate_paths: extracted setup_SS, worst slack -64.8 ps, tns -3063.3 ps

With the platform's own table the full route reads -84.3 ps. On nets under 20 um it agrees with the stage's route in wire capacitance within 0.1% at the 10% and 90% points, but on nets over 80 um those points lie at 0.87 and 1.11 times the stage's figure, and it takes detours on some of the aligners' shift nets that repair had changed. ``u_row_aligner1.shift_1[150]`` has 1,228 ohm on the full route, 739 ohm on the stage's route and 679 ohm extracted. The full route's worst endpoint, ``u_row_aligner1.aligned[150]``, reads -114.0 ps on it and -33.8 ps extracted. With every table below, the full route's slack spreads about twice as far from extraction as the stage's route does (10% to 90% over 55 ps wide against 25 to 32 ps).

The full route is therefore not the better judge of the repaired design. Its worst figure comes from detours that the router did not make, and the router follows the guides of the route that the stage ends with.

Cause
-----

On the stage's own route with the release-1.0 table, the estimate was 64.0 ps optimistic on the 100 worst extracted endpoints, 84 of them on aligner 1 and 16 on aligner 0. The clock paths cancel. Launch arrives 60.5 ps and capture 55.5 ps later than extracted, with 3.1 ps more reconvergence credit. The data paths are 65.4 ps too fast, and the stages put the difference in the drivers' cell delay rather than in the wires, so the drivers see too little load. In these lines from ``correlate_rc.py stages`` the stage delays are taken on the release-1.0 table, and the estimated capacitance and resistance on the platform table::

    net                           paths   stage d_stage  d_wire   span driver                 C ext/est fF, R ext/est ohm, routed um M2..M7, vias
    _081215_                          3   160.3   -40.6    -6.4   64.7 AO21x1_ASAP7_75t_R     C 17.9/11.6 R 1853/1641 L 2 8 1 17 6 39 v 43
    _085423_                          1   123.0   -27.9    -4.8   54.5 AO21x1_ASAP7_75t_R     C 15.4/9.6 R 1017/1021 L 1 0 1 1 7 54 v 16
    u_row_aligner0.shift_1[94]        1   114.0   -23.0    -3.0   41.5 AO21x1_ASAP7_75t_R     C 11.0/7.4 R 648/683 L 0 0 0 0 41 0 v 9

Over all signal nets, the ratio of extracted to estimated wire capacitance depends on where the wire runs (``correlate_rc.py nets``, channel from x 46.21 to 71.28 and columns east from x 71.28 to 137.79, both above y 38.88)::

    nets                          count   C x/e     10%     90%  x fF/um  e fF/um    R x/e
    0 to 5 um                     94904   0.602   0.288   0.954    0.179    0.273    0.686
    over 20 um, 70% in channel     2563   1.273   1.035   1.452    0.213    0.168    0.994
      channel, 70% on M3            325   1.216   1.006   1.334    0.192    0.161    0.957
      channel, 70% on M5            334   1.299   1.071   1.406    0.218    0.173    0.980
      channel, 70% on M7            254   1.518   1.281   1.731    0.229    0.151    0.973
    over 20 um, 70% in columns_east 2103   1.084   0.831   1.295    0.186    0.174    0.959
    over 20 um, 70% elsewhere      4712   1.020   0.803   1.161    0.173    0.180    0.955

Extraction gives the long wires of the channel 0.19 to 0.23 fF/um, and the nets of the worst paths up to 0.27 fF/um, where the platform's table has 0.15 to 0.19 fF/um. These wires run in dense bundles beside each other over their whole length, so coupling to neighbours on both sides is the likely cause, which a table per layer averages away. Their resistance agrees with the table within a few percent. Other long wires read less than the table. The template stream inputs run about 140 um on M6 from the west ports over the three SRAM columns, and ``scan_in[1]`` runs 121 um on M4 along the band below them. They have 14 to 16 fF extracted and 24 to 27 fF estimated. Nets under 5 um are estimated 66% high, since the global route connects them through gcell centres rather than from pin to pin.

The factors of correlation-1 were chosen on a full global route. On this layout the full route's detours make up for part of the missing capacitance, and the release-1.0 table reads 32.2 ps optimistic there against 64.0 ps on the stage's own route. On the route that the stage judges and the router follows, the factors therefore left most of the 76 ps between the stage's +11.4 ps and extraction's -64.8 ps.

Factors
-------

Slack of the 100 worst extracted endpoints at SS, estimate minus extraction (a negative difference is pessimistic). Resistance and the M2 capacitance keep the platform's values where the table names no factor.

.. list-table::
   :header-rows: 1

   * - Table
     - Stage's route: mean
     - 10% to 90%
     - Mean of the size
     - Full route: mean
     - 10% to 90%
     - Mean of the size
   * - platform table
     - +86.1 ps
     - +73.3 to +100.0 ps
     - 86.1 ps
     - +57.9 ps
     - +28.4 to +85.6 ps
     - 58.9 ps
   * - R x 1.15, C x 1.05 (release 1.0)
     - +64.0 ps
     - +51.3 to +76.6 ps
     - 64.0 ps
     - +32.2 ps
     - +0.1 to +58.3 ps
     - 35.0 ps
   * - R x 1.30, C x 1.10
     - +41.3 ps
     - +27.9 to +54.7 ps
     - 41.3 ps
     - +4.9 ps
     - -24.8 to +31.5 ps
     - 19.6 ps
   * - C x 1.25
     - +8.1 ps
     - -5.4 to +20.1 ps
     - 10.7 ps
     - -24.1 ps
     - -59.2 to +8.3 ps
     - 28.3 ps
   * - R x 1.15, C x 1.25
     - +0.4 ps
     - -13.0 to +13.6 ps
     - 8.2 ps
     - -34.5 ps
     - -65.9 to -6.2 ps
     - 36.1 ps
   * - C x 1.30
     - -7.6 ps
     - -21.4 to +5.2 ps
     - 10.3 ps
     - -40.6 ps
     - -78.5 to -7.6 ps
     - 41.6 ps
   * - R x 1.15, C x 1.30
     - -15.5 ps
     - -29.5 to -1.9 ps
     - 16.0 ps
     - -51.1 ps
     - -85.2 to -21.7 ps
     - 51.6 ps
   * - C x 1.35
     - -23.3 ps
     - -37.5 to -9.7 ps
     - 23.4 ps
     - -57.0 ps
     - -96.6 to -22.5 ps
     - 57.4 ps
   * - C by layer, fitted to the path nets: M3 1.20, M4 1.15, M5 1.30, M6 1.15, M7 1.60
     - +14.2 ps
     - 0.0 to +28.2 ps
     - 16.2 ps
     - -8.9 ps
     - -42.9 to +22.6 ps
     - 23.0 ps
   * - C by layer: M3 1.30, M4 1.20, M5 1.30, M6 1.30, M7 1.50
     - +1.0 ps
     - -13.8 to +16.3 ps
     - 9.2 ps
     - -25.4 ps
     - -61.7 to +7.4 ps
     - 30.2 ps
   * - C by layer: M3 1.30, M4 1.20, M5 1.35, M6 1.30, M7 1.55
     - -4.8 ps
     - -20.5 to +10.7 ps
     - 9.8 ps
     - -30.6 ps
     - -68.9 to +3.7 ps
     - 34.1 ps
   * - C by layer: M3 1.30, M4 1.20, M5 1.40, M6 1.30, M7 1.60
     - -10.4 ps
     - -26.9 to +4.7 ps
     - 12.5 ps
     - -35.9 ps
     - -76.5 to -1.0 ps
     - 38.6 ps

The first layer table comes from a per-layer fit of the extracted capacitance of the nets on these paths, which ``correlate_rc.py fit --paths`` gives as M2 0.98, M3 1.16, M4 1.17, M5 1.27, M6 1.18 and M7 1.60 times the platform's values over the 448 routed ones. The last three were chosen from the slack changes of the 100 endpoints when one layer at a time was raised by 30%, with M2 kept at the platform's value, because M2 carries most of the short nets that the estimate already overstates. Raising M2 moved the estimate's worst endpoint to a path that extraction reads with +64.4 ps.

Of the tables that are pessimistic on average, a uniform factor of 1.30 spreads least on these endpoints, but it raises the short nets too. On the estimate's own 100 worst endpoints it is then 36.0 ps pessimistic on average and 97.6 ps at the 10% point, on step-controller paths that extraction reads with 75 to 102 ps of slack (``generator_start[2]``: -44.9 ps estimated, +102.1 ps extracted), and the stage's route reads a TNS of -17.3 ns. The layer factors M3 1.30, M4 1.20, M5 1.35, M6 1.30 and M7 1.55 are 4.8 ps pessimistic on average, and no endpoint is more than 18.7 ps optimistic. On the estimate's own 100 worst endpoints they are 13.8 ps pessimistic (-32.8 to +2.1 ps). The stage's route then reads -67.8 ps and a TNS of -5.2 ns, against extraction's -64.8 ps and -3.1 ns.

The estimate still puts the register clock pins later than extraction does, 60 ps with the release-1.0 table and 92 ps with the layer factors, because the clock nets' wire capacitance is estimated 30% high (4,183 fF against 3,224 fF extracted on 1,499 clock nets). Launch and capture move together, and the clock terms of the setup paths cancel to about 2 ps on average.

Hold
----

Hold slack of the 100 worst extracted endpoints at FF, estimate minus extraction, on the stage's route. The full route is within 0.5 ps of these figures for every table.

.. list-table::
   :header-rows: 1

   * - Table
     - Mean
     - 10% to 90%
     - Mean of the size
   * - platform table
     - +8.3 ps
     - +3.1 to +15.7 ps
     - 8.3 ps
   * - R x 1.15, C x 1.05 (release 1.0)
     - +9.7 ps
     - +4.1 to +19.0 ps
     - 9.7 ps
   * - R x 1.30, C x 1.10
     - +11.1 ps
     - +4.6 to +22.3 ps
     - 11.1 ps
   * - C x 1.25
     - +12.8 ps
     - +5.2 to +24.7 ps
     - 12.8 ps
   * - R x 1.15, C x 1.25
     - +13.3 ps
     - +5.6 to +26.6 ps
     - 13.3 ps
   * - C x 1.30
     - +13.7 ps
     - +5.6 to +26.6 ps
     - 13.7 ps
   * - R x 1.15, C x 1.30
     - +14.3 ps
     - +6.0 to +28.6 ps
     - 14.3 ps
   * - C x 1.35
     - +14.6 ps
     - +5.9 to +28.3 ps
     - 14.6 ps
   * - C by layer, fitted to the path nets
     - +10.0 ps
     - +4.0 to +19.3 ps
     - 10.0 ps
   * - C by layer, M5 1.30, M7 1.50
     - +11.9 ps
     - +4.0 to +24.8 ps
     - 11.9 ps
   * - C by layer, M5 1.35, M7 1.55
     - +11.7 ps
     - +3.9 to +24.2 ps
     - 11.7 ps
   * - C by layer, M5 1.40, M7 1.60
     - +11.6 ps
     - +3.9 to +23.7 ps
     - 11.6 ps

The estimate is optimistic for hold with every table, and more capacitance makes it more so. Two thirds of these endpoints are stream and scan inputs, whose long input wires and short nets the estimate overstates. Their data paths read 10.5 ps slow on the platform table and 17.8 ps slow with the layer factors. The 33 register paths are 4.4 to 6.4 ps optimistic, about half of it from the clock. The stage's hold margin of 15 ps covers 84% of the endpoints with the release-1.0 table and 79% with the layer factors, and the largest miss is 31 ps. At SS, the worst extracted endpoint, ``scan_in[1]`` into the SI pin of ``u_step_controller.gen_machine[1].option_skip_q[29]`` at -11.1 ps, reads +13.2 ps on the stage's route with the release-1.0 table and +16.9 ps with the layer factors. Layer factors cannot mend this, so what extraction takes from hold beyond the margin stays with the ECO stage.

Recommendation
--------------

The routing stage keeps the platform's resistance and raises the capacitance of M3 to M7 by the layer factors M3 1.30, M4 1.20, M5 1.35, M6 1.30 and M7 1.55. It should keep judging the repaired design on the incremental route that it ends with, because that route is the one the detailed router follows and, with the corrected capacitance, it tracks extraction within -20.5 to +10.7 ps on the worst endpoints. A full route after repair should not replace it. The full route did not track extraction better, and its guides would hand its detours to the detailed router.

What the routing stage took
---------------------------

The routing stage of release 1.1 takes the layer factors. It still judges the repaired design on a full global route after repair and hands that route's guides to the detailed router, as design review finding P3 asks, because this record could not show what the router builds from the full route's guides. With the detailed router following the full route, extraction and the full route's figure can be compared on the same wires. The routing record of release 1.1 gives that comparison.

Not done
--------

The full route's guides were not detail-routed, so whether the router would build its detours is not known. The factors rest on one layout, whose 100 worst endpoints all lie on the two row aligners. The routing stage was not run with the new factors, so the extra repair that they ask for is not known. TT, shift mode and the slew and capacitance limits were not compared. Every session here held one corner, while the routing stage and the ECO time both corners in one session, which reads hold differently (-11.1 against -13.2 ps at SS, -10.4 against -7.7 ps at FF, on the same extraction).
