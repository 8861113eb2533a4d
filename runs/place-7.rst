place-7: the floorplan check fails on planted faults
====================================================

A further change of the working-tree RTL (115,148 cells after synthesis) was placed as the first step of ``make place-check-selftest``. Setup came out 2.5 ps short at ``u_cu_sequencer.cu_count[29]``, the top bit of the 32-bit CU counter, with two more endpoints within 2.5 ps. Every engine loop has at least 94.7 ps (engine 4).

::

    floorplan: cells 13336.7 um2, macros 14004.9 um2, core 223.34 x 226.80 um, utilization 54.0%
    4_place: cells 117115, cell area 14673.7 um2, slvt 0.9%, worst setup slack -2.5 ps, tns -8.3 ps, worst hold slack -11.9 ps
    u_cu_sequencer.cu_count[29]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  884.46  886.93   -2.47 (VIOLATED)

The self-test runs the floorplan check on a copy of this database, held in memory, with one fault of each kind planted, and passes only if the check fails and names every one of them.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - The check's line
   * - template SRAM turned to R0 and moved into the keep-out
     - ``FAIL keep-out holds 1 objects``, ``FAIL template SRAM is R0``, ``lies outside the core``
   * - ``res_valid`` moved to the south edge
     - ``FAIL pin res_valid is on the south side, wanted 'east'``
   * - one tap's VDD disconnected
     - ``FAIL 1 supply pins unconnected``
   * - the buffer at ``scan_in[3]`` disconnected
     - ``FAIL chain 3 does not reach scan_out[3] (0 flops)``
   * - an SDC that names the port ``cmd_strobe``
     - ``'get_ports cmd_strobe' matches nothing``
   * - an SDC without the command inputs' budgets
     - ``check_setup gives 1 warnings``

::

    place-check-selftest: pass, the check failed on every planted fault

Each mode's constraints are now checked in an OpenROAD session of their own, because OpenSTA cannot remove one mode's constraints before the next is read. The check also stops with an error when a database or an SDC file is missing.

The continuous-integration trial of commit efa8adb, in a fresh clone, synthesized a netlist identical to this run's and placed it with the same figures (place-8 in the table).
