Global-route estimate against extraction on route-7 (correlation-3)
===================================================================

Layout: route-7, the first routed layout of release 1.1 (``flow/route.tcl`` of commit 3286a1d, runs/route-7.rst). Extraction is the routing stage's ``5_route.odb`` with its ``5_route.spef``. The estimate is taken on the stage's ``5_grt.odb``, on the stage's own route, which the detailed router followed (``ROUTES=stage``). Functional mode at SS, as in correlation-2, with the same scripts: ``scripts/correlate_paths.tcl`` (``PARASITICS=extracted``, then ``PARASITICS=estimate`` with five layer tables, 4 threads each) and ``scripts/correlate_rc.py`` (``compare`` and ``fit``). The layer tables are those that ``correlate_rc.py scale`` wrote for correlation-2.

Worst slack
-----------

::

    correlate_paths: extracted setup_SS, worst slack 28.2 ps, tns 0.0 ps
    correlate_paths: r100_c100_stage setup_SS, worst slack 38.4 ps, tns 0.0 ps
    correlate_paths: layers_a_stage setup_SS, worst slack 13.9 ps, tns 0.0 ps
    correlate_paths: layers_m_stage setup_SS, worst slack 10.2 ps, tns 0.0 ps
    correlate_paths: layers_b_stage setup_SS, worst slack 6.6 ps, tns 0.0 ps
    correlate_paths: r100_c125_stage setup_SS, worst slack -3.6 ps, tns -3.6 ps

``layers_m`` is the routing stage's own table (capacitance factors M3 1.30, M4 1.20, M5 1.35, M6 1.30, M7 1.55) and gives back the stage's last figure, +10.2 ps, exactly.

Endpoint by endpoint
--------------------

Slack of the 100 worst endpoints, estimate minus extraction (negative is pessimistic), ``correlate_rc.py compare``::

    estimate                         worst of      mean      10%      90%  mean|d|   worst estimate (extracted there)
    r100_c100_stage_setup_SS         extracted    +52.2    +38.8    +68.8     52.4   +38.4 (+73.0)
    layers_a_stage_setup_SS          extracted     -7.1    -19.9     +7.8     10.7   +13.9 (+42.5)
    layers_m_stage_setup_SS          extracted    -10.2    -22.5     +4.6     12.7   +10.2 (+42.5)
    layers_b_stage_setup_SS          extracted    -13.2    -25.0     +2.8     15.0   +6.6 (+42.5)
    r100_c125_stage_setup_SS         extracted    -15.8    -28.0     -1.1     16.7   -3.6 (+73.0)

``layers_a`` is M3 1.30, M4 1.20, M5 1.30, M6 1.30, M7 1.50; ``layers_b`` M3 1.30, M4 1.20, M5 1.40, M6 1.30, M7 1.60; ``r100_c100`` the platform's table and ``r100_c125`` its capacitance times 1.25.

On release-1.0's layout the stage's table was 4.8 ps pessimistic on the same measure (correlation-2). On route-7 it is 10.2 ps pessimistic, and the platform's table is 52.2 ps optimistic (86.1 ps on release-1.0).

Factors fitted on this layout's paths
-------------------------------------

``correlate_rc.py fit`` on the 536 signal nets of the 100 worst extracted paths, from each net's routed length by layer and its vias::

    layer  length_um  cap_pF_per_um  res_ohm_per_um  cap_factor  res_factor
    M2          1224     2.0645e-04         29.7058        1.12        0.64
    M3          3083     1.8148e-04         31.2759        1.18        0.86
    M4          1355     2.1969e-04         18.0278        1.16        0.89
    M5          2105     1.9904e-04         18.9834        1.16        0.98
    M6          3877     2.1786e-04         11.8660        1.24        1.00
    M7           604     2.3762e-04         12.4950        1.62        1.00
    capacitance fit: median ratio 0.961, 5% 0.837, 95% 1.198

The worst paths of route-7 carry 12 to 24% more capacitance per micron than the platform's table on M2 to M6, and 62% more on M7, where release-1.0's paths gave M3 1.20, M4 1.15, M5 1.30, M6 1.15 and M7 1.60 by the same fit. Resistance agrees with the table on M5 to M7; the short lengths on M2 to M4 make their resistance figures loose.

Decision
--------

The stage's table stays as it is for release 1.1. It reads 10.2 ps pessimistic on this layout's worst endpoints, and the stage's figure of +10.2 ps lies 18.0 ps under the detailed route's +28.2 ps, inside the 25 ps target of the correlation (route-7). A table fitted on this layout alone would give up that margin, and the two layouts' fits differ by up to 0.14 on a layer, which is the spread to expect between layouts. The release run's route is the next point of comparison.

Not done here
-------------

No full global route of route-7 was estimated in this run (route-7's own record gives its last one, -93.7 ps), and no hold comparison was made.
