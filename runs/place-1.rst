place-1: first placement of the full design
===========================================

The first synthesis of the whole RTL gave 100,223 cells (11,773 um2 of cells and 14,005 um2 of SRAMs), well above the planned 50,000, and the outline was sized from it: a core of 216.86 by 220.32 um at 54.0%. Global placement, port buffering, electrical repair and setup repair then left the slow corner 60 ps short in functional mode.

::

    4_place: cells 102836, cell area 13162.2 um2, slvt 6.4%, wns -59.7 ps, tns -34738.8 ps, hold -12.5 ps
    [WARNING RSZ-0062] Unable to repair all setup violations.

The misses were spread over 1,435 endpoints at -52 to -60 ps, which is the mark of logic that is too deep for one cycle rather than of placement. The worst paths, all from the RTL:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Logic
   * - ``u_compensation_unit.product[21]``
     - -59.7
     - a multiplier of about 30 gate levels from ``final_step`` in one stage
   * - ``gen_engine[1].u_cost_engine.r_values[92]``, ``c_value[13]``
     - -58.7, -56.5
     - the lane sum feeding ``c_value`` rippled through nine XOR2 levels
   * - ``u_step_controller.gen_group[1].distance_x[1]``
     - -56.6
     - next-center arithmetic from ``center_x`` through a comparator and carry chain
   * - ``res_valid``, ``tpl_tready`` (outputs)
     - -56.0
     - gated by ``core_reset`` after the register, so the port is not driven straight from a flop

Every flop's name was also reduced to its top-level net (``engine_cost`` for the engine accumulators), so the engine loop report could not group registers by engine. Synthesis now marks each register's own output wire before flattening, which keeps names such as ``gen_engine[3].u_cost_engine.accumulator[5]``.

The compute RTL changed before the next run, and the engines gained a carry-save lane sum (see place-2). Hold, overflow and DRC were not judged at this stage.
