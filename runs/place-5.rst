place-5: pins spread over their edges
=====================================

The floorplan now places every pin itself, spread evenly over a span of its edge in bus order, in place of the IO placer's tight groups. The same run also rounds positions in whole nanometres, which moved the outer SRAM column from 13.392 to the intended 12.960 um (place-4, which changed only that).

.. list-table::
   :header-rows: 1

   * - Run
     - South pins within
     - Cells
     - Cell area (um2)
     - Worst setup slack (ps)
     - Worst endpoint
   * - place-4
     - 17 um
     - 118,571
     - 14,887
     - above 0
     - (not kept)
   * - place-5
     - 217 um
     - 118,541
     - 14,879
     - -2.7
     - ``res_valid``

The slack of place-4 was printed clipped at 0, which the report no longer does. The only failing endpoint of place-5 is the output ``res_valid``, 2.7 ps short of its 425 ps budget. Its path starts at ``u_reset_sync.second_stage``, crosses 290 ps of the reset's buffer tree to the gate ``head_valid & !reset`` in ``result_port``, and then needs 170 ps of wire to the pin on the east edge. The port is therefore not driven straight from a flop, and ``cmd_ready``, ``win_tready`` and ``tpl_tready`` are gated by the reset the same way. This is within the goal of -47 ps at placement, and it is left to the RTL, where the gate can move into a register.

::

    4_place: cells 118541, cell area 14879.2 um2, slvt 0.3%, worst setup slack -2.7 ps, tns -2.7 ps, worst hold slack -11.3 ps
    res_valid (output)                    488.00  490.71   -2.71 (VIOLATED)
    u_row_aligner0.aligned[92]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  881.67  871.96    9.71 (MET)

Every engine's accumulate, compare and terminate loop, the paths that end on its ``accumulator`` and ``stop`` registers, has positive slack:

.. list-table::
   :header-rows: 1

   * - Engine
     - Loop slack (ps)
     - Worst loop path
   * - 0
     - 46.1
     - ``accumulate_first`` to ``stop``
   * - 1
     - 174.5
     - ``accumulator[1]`` to ``accumulator[17]``
   * - 2
     - 188.0
     - ``accumulator[18]`` to ``stop``
   * - 3
     - 194.1
     - ``accumulator[16]`` to ``stop``
   * - 4
     - 29.9
     - ``accumulate_first`` to ``stop``
   * - 5
     - 150.7
     - ``accumulator[10]`` to ``stop``
   * - 6
     - 197.0
     - ``accumulator[0]`` to ``accumulator[17]``
   * - 7
     - 117.6
     - ``accumulate_value[15]`` to ``stop``

The run was repeated from the same inputs with the same figures. ``make place-check`` passed every item except the chain lengths (see place-3), and the early sign-off run passed as in place-3. The timing is with ideal clocks and estimated wires, and hold (ideal clocks, fast corner) is not judged before the clock tree.
