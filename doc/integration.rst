KARAWANKS-TMR integration notes
===============================

The block is delivered as one flat hard macro, ``tmr``, with GDS, LEF, Liberty at the SS and FF corners, the routed netlist, SPEF and the SDC of each mode. Two instances are planned, one in each decoder core. This page lists what the parent level must provide and what it may assume.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 941 ps in functional mode, 10 ns in scan shift. Setup uncertainty 28 ps, hold 8 ps.
   * - ``hclk``
     - 2.5 ns in functional mode, 10 ns in scan shift, asynchronous to ``clk``. Setup uncertainty 75 ps, hold 8 ps.
   * - ``rst_n``
     - Asynchronous assertion, at least 16 ``clk`` cycles low. The path from the pin to the first synchronizer flop is bounded by ``set_max_delay`` and has no hold check.
   * - ``hresetn``
     - Released on an ``hclk`` rising edge, at least 4 ``hclk`` cycles low, timed as an AHB-Lite input with the 1.25 ns budget.

The partners of the window, template, command and result ports must be reset with ``rst_n``. After a core reset, the first beat accepted on each stream starts a new window or template, the first command accepted is the first CU, and results not accepted before the reset are lost. A source that keeps its position across ``rst_n`` would pair later windows with the wrong commands.

Port timing
-----------

Every input is timed as driven by ``BUFx2_ASAP7_75t_R``, and every output drives 10 fF. Port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Budget in functional mode
   * - ``win_*``, ``tpl_*``
     - west
     - 375 ps in and out, on ``clk``
   * - ``cmd_*``
     - south
     - 470 ps in and out, on ``clk``
   * - ``res_*``
     - east, below the keep-out
     - 425 ps in and out, on ``clk``
   * - ``ahb_*``, ``hresetn``
     - south
     - 1.25 ns in and out, on ``hclk``
   * - ``scan_*``
     - south
     - 40% of the period of the chain's clock
   * - every port in scan shift
     -
     - 40% of 10 ns

Keep-out and layers
-------------------

A 20 x 20 um area at the north-east corner of the block is empty on every layer and is reserved for the SoC's process and temperature monitor. Signals use M1 to M7. M8 and M9 carry only the power grid, and the supply pins are on M9.

Power
-----

The block's supply pins are its M9 straps: 1.6 um wide, VDD and VSS alternating, one pair every 21.6 um across the die, running north to south. The parent grid must join every strap, with a connection point at least every 43.2 um along it. The block's static IR-drop figure is computed with exactly these points as its sources: the first at 21.6 um from the strap's south end and then every 43.2 um, 55 points on each net (``scripts/power_sources.tcl`` prints them from the power grid). A sparser connection raises the drop inside the block above the signed-off figure. Below M9 the block carries its own mesh (M8 every 21.6 um, M7 every 10.8 um, M5 and M6 every 5.4 um) down to the M1 and M2 rails.

Views and clock latency
-----------------------

``make views`` writes the hand-off views into ``build/views``: ``tmr.gds``, ``tmr.lef`` (abstract with the occupied layers bloated), ``tmr.v`` (routed netlist), ``tmr_SS.lib`` and ``tmr_FF.lib`` with ``tmr_SS.spef`` and ``tmr_FF.spef``, and ``tmr_func.sdc`` and ``tmr_shift.sdc``. Each Liberty view is written in a session that has only its own corner loaded, since with both loaded the fast view took the slow clock-to-output, and from a copy of the functional SDC without ``set_driving_cell`` (``tmr_func_model.sdc``), so that the parent adds its own driver once. The SRAMs are black boxes in the GDS, as in the kit.

In the signoff-1 run the mean clock arrival at the block's ``clk`` registers was 360 ps at SS, 263 ps at TT and 210 ps at FF, and at its ``hclk`` registers 206, 155 and 127 ps. A parent tree should deliver the clock to the block's pins that much earlier than to its own registers on paths to and from the block; the port budgets of the block already count from these mean arrivals.
