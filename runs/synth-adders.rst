synth-adders: carry-save trees in synthesis
===========================================

Yosys can turn chains of additions into carry-save trees (``synth -arith_tree``). It was tried because the engine lane sum of place-1 rippled through nine XOR2 levels. Both settings were run on one copy of the RTL, after the engines had gained their own carry-save lane sum, and timed on the synthesized netlist at the slow corner with ideal wires.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2, Liberty)
     - Worst setup slack (ps)
   * - ``-booth``, Kogge-Stone carries
     - 113,014
     - 26,810
     - +205.0
   * - the same with ``-arith_tree``
     - 113,445
     - 26,826
     - +151.6

The tree pass made the netlist larger and slower once the RTL sums were already balanced, so it is not used. Neither netlist was placed.
