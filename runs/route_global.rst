Global routing at the SRAM pin walls
====================================

Stage: routing (``flow/route.tcl``), global route on the clock-tree database of 120,182
cells, signals on M2 to M7, clocks on M4 to M7, 6 threads.

With the platform's derating of 0.25 on every layer, the global router spent 50 extra
iterations and stopped after 59 minutes::

  M2   965279   363415   37.65%   2 / 0 /  16
  M4   994653   265653   26.71%   3 / 0 /  88
  M6   836840   138647   16.57%   3 / 0 / 104
  Total                 28.46%   9 / 0 / 209
  [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 128 congested cells lies within a few microns of the pin edge of a window
SRAM, at x = 40 to 50 um (outer column) or 70 to 75 um (inner column) and y = 110 to 160 um,
and all are horizontal. Their nets are SRAM read data, addresses and the row aligners' shift
registers. The rest of the block used 28% of its capacity. With a derating of 0.1 on M2 to
M7 the router met every cell's capacity after 7 extra iterations, and detailed routing is
left to clear the pin walls.

.. list-table:: Global routing
   :header-rows: 1

   * - Derating
     - Overflow
     - Wire length, um
     - Extra iterations
     - Time
   * - 0.25
     - 209
     - 1,206,642
     - 50
     - 59 min (failed)
   * - 0.1
     - 0
     - 1,071,464
     - 7
     - 7 min

On global-route parasitics the slow corner lost 213 ps of setup against the placement
estimate, on the aligned rows of ``u_row_aligner1``, which cross the inner SRAM column. The
stage repairs at both corners and then repairs hold again with ``scan_en`` at 1.

.. list-table:: Slack at global route, ps
   :header-rows: 1

   * - Point
     - Setup, slow
     - TNS, slow
     - Hold, slow
     - Hold, fast
   * - after the clock tree, placement parasitics
     - 9.7
     - 0.0
     - 12.1
     - 9.1
   * - global route, before repair
     - -208.0
     - -29,608.0
     - -24.4
     - -21.3
   * - global route, after repair
     - 5.1
     - 0.0
     - 11.7
     - 9.7

Repair resized 289 cells and added 83 buffers and 283 hold buffers (120,548 cells). Global
routing, repair and the incremental reroute took 15 minutes. The placement owns the cause: a
placement that leaves the mouths of the SRAM pins less crowded (soft blockages along the pin
edges) would let the stock derating stand.
