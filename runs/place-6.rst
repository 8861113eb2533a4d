place-6: ready and valid ports after the RTL change
===================================================

This run followed an RTL change, not yet committed, in the reset synchronizer, the result port, the stream ingest, the command queue and the top. The synthesized netlist shrank to 112,106 cells (13,062 um2), so the outline, which is still derived from each synthesis, narrowed to a core of 222.91 by 224.64 um at 54.1%.

::

    floorplan: cells 13061.6 um2, macros 14004.9 um2, core 222.91 x 224.64 um, utilization 54.1%
    4_place: cells 114321, cell area 14439.0 um2, slvt 0.5%, worst setup slack 9.0 ps, tns 0.0 ps, worst hold slack -11.3 ps

``res_valid``, the worst endpoint of place-5 at -2.7 ps, no longer appears among the worst paths, which now end inside the template taps and the row aligner at 9.0 to 10.5 ps. The engine loops have 85.9 ps (engine 7) to 228.9 ps (engine 3) of slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack (ps)
     - Worst endpoint
     - Least engine loop slack (ps)
   * - place-5
     - -2.7
     - ``res_valid``
     - 29.9
   * - place-6
     - +9.0
     - ``u_template_queue.gen_taps[0].stage[8][7]``
     - 85.9

``make place-check`` again passed every item but the chain lengths (1,461 to 1,463 flops), and the early sign-off run passed lock, placement, constrained, exceptions and sdc. The density map shows the 10.8 um strip west of the wall nearly empty: global placement pulls the stream ingest registers toward the channel, so the strip could be narrowed when the outline is fixed.
