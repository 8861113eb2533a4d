Engine count
============

The plan sets ``ENGINES`` after the first synthesis to bring the design nearest 50,000 cells. The first synthesis of the full RTL with eight engines gave 100,223 cells (place-1), and the current RTL gives 115,148 (place-8), so every count of engines lies well above the estimate. The cost engines take about 4,500 of Yosys's generic cells each, so fewer engines cannot reach 50,000 either.

The rule would select four engines, which miss the throughput limit. The workload run was measured at each even count before the outline was fixed:

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Cycles per CU on the workload
     - Limit
   * - 8
     - 288
     - 320
   * - 6
     - 326
     - 320
   * - 4
     - 388
     - 320

``ENGINES`` therefore stays at 8, as design review finding S4 requires, and the outline is sized for the eight-engine netlist. The figures were measured with a scratch harness, not kept in the repository, that drives the workload case through the top with the parameter changed, on the RTL as it stood just before commit fa0b88a. Results matched the model at every count. They have not been measured again on the current RTL.
