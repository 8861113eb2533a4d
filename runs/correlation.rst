Global-route estimate against extraction (correlation-1)
=========================================================

Layout: route-3, the routed database of place-10 (commit dd09eca for the flow). Extraction is the routing stage's ``5_route.spef`` (OpenROAD's extractor with the platform's ``rcx_patterns.rules``). The estimate is a new global route of the stage's ``5_grt.odb`` with the routing stage's settings, then ``estimate_parasitics -global_routing``. Slow corner, functional mode, OCV and uncertainty as signed off.

Cause
-----

route-3 read -10.7 ps of setup at global route and -39.5 ps once its wires were extracted. Hold went from 14.1 ps (slow) and 8.2 ps (fast) at global route to -0.1 and 1.6 ps extracted. route-2 showed the same, 67 ps of setup (eco-1).

``scripts/correlate_rc.py`` fits each layer's resistance and capacitance per micron to the extracted totals of 79,710 signal nets, from their routed length on each layer and their vias. The fit agrees with the platform's table within a few percent on most layers, and reproduces each net's extracted resistance within 0.5% (5% to 95% of nets). Capacitance spreads more, from coupling::

    layer  length_um  cap_pF_per_um  res_ohm_per_um
    M2        169067     1.6890e-04         29.7184
    M3        296062     1.6364e-04         31.2928
    M4        169541     1.7677e-04         18.0184
    M5        101848     1.6872e-04         18.9848
    M6         57898     1.4240e-04         11.8724
    M7         51768     2.1083e-04         12.5056
    capacitance fit: median ratio 0.985, 5% 0.797, 95% 1.311
    resistance fit: median ratio 1.001, 5% 0.999, 95% 1.005

The platform gives 46, 36, 20, 19, 12 and 13 ohm/um on M2 to M7. The fitted table is therefore no better, and taken alone it moved the estimate further from extraction (below). The wire capacitance of each net, estimate against extraction, agrees within 1% to 8% on nets of more than 3 fF (12,906 nets). Nets under 1 fF are overestimated by a third, which does not matter to timing. What the estimate misses is the router's detours and via stacks on the long nets, which add resistance along the path and not per micron of a layer.

Fix
---

The routing stage scales the platform's resistance of M2 to M7 by 1.15 and its capacitance by 1.05 (``flow/route.tcl``). The factors were chosen by comparing the slack of the 100 worst endpoints of extraction with their slack on the estimate (``scripts/correlate_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Mean (estimate - extracted)
     - 10% to 90%
     - Mean of the difference's size
   * - platform table
     - +24.0 ps
     - -2.6 to +52.7 ps
     - 27.1 ps
   * - fitted per-layer table
     - +42.0 ps
     - +13.6 to +66.4 ps
     - 42.6 ps
   * - resistance x 1.15, capacitance x 1.05
     - -7.8 ps
     - -32.7 to +24.6 ps
     - 18.7 ps
   * - resistance x 1.3, capacitance x 1.05
     - -24.3 ps
     - -50.8 to +3.8 ps
     - 27.2 ps

With the scaled table the estimate is slightly pessimistic on average and half as far off. It still spreads about 25 ps either side of extraction path by path, so the routing stage keeps a setup margin of 25 ps. A hold margin of 25 ps asked for a buffer on 11,454 endpoints, nearly every scan input, and that run (route-4) was stopped in its hold repair. The stage now repairs hold to 15 ps, which covers route-2's loss at the fast corner and the 6 ps left for the chip; the ECO stage mends what extraction takes beyond that.

Not done: the factors were chosen on one layout, at the slow corner, for setup only. Hold paths and the clock nets' estimate (M5 resistance for clock wires) were not compared. On the next layout (route-6) the same factors left the estimate 24.6 ps optimistic on its 100 worst paths, so the factors do not carry from one layout to the next; the route-6 record gives the comparison.
