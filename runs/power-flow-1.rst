Power in the flow on the release-1.0 layout (power-flow-1)
==========================================================

``make power`` reads the power of a routed database at the typical corner, on the activity of the testbench's workload run, so that a layout attempt no longer needs a sign-off run to see its power. This run checks the step on release-1.0's final database (``6_final.odb``), netlist (``6_final.v``) and extracted parasitics (``6_final.spef``) against the sign-off command's figures of the same layout.

Method
------

``scripts/power/activity.sh`` simulates the netlist with Verilator 5.046 under the locked testbench (``+test=workload``, clk at 0.941 ns). The cell models come from the kit's typical Liberty through Yosys, and the clock gate and the SRAM from ``tb/models``. A top level of its own (``scripts/power/power_tb.v``) writes a SAIF file of every cell pin and port over the whole run. The simulation is zero-delay, so no glitch is counted.

``flow/power.tcl`` reads the kit's TT Liberty (LVT, RVT, SLVT), the SRAM's Liberty, the database, the functional SDC with propagated clocks and the SPEF, then the SAIF file with ``read_saif``. It fails when more than 1% of the pins are left without simulated activity, when the simulated clk period differs from the SDC's by more than 1%, when a loaded net has no parasitics, or when an input is missing or unreadable. Each cell is put in one group. Macro cells are the SRAMs. Buffers, inverters and clock gates that are reached from the clock ports through each other form the clock network. Other sequential cells are registers, and the rest is combinational logic. The groups must add up to the tool's own total.

Result
------

::

    power: clk simulated at 0.9410 ns, SDC 0.9410 ns, workload 35294.1 ns
    power: 429384 of 429384 pins annotated from workload.saif (scope power_tb/bench/dut), 0 unannotated (0.00%)
    power: parasitics for every loaded net but 0, 0 in part, 2123 drivers without a load
    power: 3081 cells in the clock network, 0 of 9 SRAM clock pins behind a clock gate
    power: the tool's own groups (mW) sequential 14.56, combinational 13.19, clock 13.44, macro 26.91
    power: total 68.10 mW, srams 26.91, clock 13.44, registers 14.56, combinational 13.19, leakage 1.24

The sign-off command's figures of release-1.0 are given to one decimal for the groups.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Flow (power-flow-1)
     - Sign-off (release-1.0)
     - Flow minus sign-off
   * - SRAMs
     - 26.91
     - 54.30
     - -27.39 (-50.4%)
   * - Clock network
     - 13.44
     - 13.4
     - +0.04
   * - Registers
     - 14.56
     - 14.6
     - -0.04
   * - Combinational
     - 13.19
     - 13.2
     - -0.01
   * - Leakage (part of the groups)
     - 1.24
     - 1.24
     - 0.00
   * - Total without the SRAMs
     - 41.19
     - 41.22
     - -0.03 (-0.07%)
   * - Total
     - 68.10
     - 95.52
     - -27.42 (-28.7%)

Outside the SRAMs the two agree within the rounding of the sign-off figures. These groups rest on the simulated activity of every pin and on the parasitics, so the agreement indicates that the step reads the same activity and parasitics as the sign-off command. The clk port and the ungated clock tree take the SDC's rate in the power report, which equals the simulated one, and the gated subtrees take the simulated rate.

The whole gap is in the SRAMs, where the flow reads half of the sign-off figure. The flow's figure is what the SRAM's Liberty gives. It charges 1.345 pJ on each clock edge and 0.013 pJ on each data pin transition, with 128.9 uW of leakage. At two edges per 0.941 ns that is 2.86 mW of clock-pin power and 2.99 mW in all for each SRAM (9 SRAMs, 26.9 mW), and the report gives exactly that for each of them. The sign-off command's note on its power check says that the SRAM's power is what Liberty and ``power.macro_mw`` state, and the specification's limits set ``macro_mw`` to 3.0 mW for each SRAM (``signoff/tmr.limits.toml``). The instances of the sign-off command's own report add up to 68.52 mW (sram-duty-1), and 68.52 plus 9 x 3.0 mW gives its 95.52 mW. The step therefore also prints the figures with the 3.0 mW for each SRAM added, which is the basis on which the sign-off command's ``power_mw`` is given, and without the SRAMs, which is the basis of ``power_mw`` less ``macro_power_mw``. On release-1.0 that gives 95.10 mW (SRAMs 53.91), 0.42 mW under the sign-off figure, all of it in the SRAM instances (26.91 against 27.30 mW in the sign-off command's instance report, which gives each SRAM 0.008 to 0.095 mW of switching on its nets). The saving of a clock gate in front of an SRAM lies only in the Liberty part, since the fixed part is the same with or without it.

Other inputs
------------

The routing stage's database and parasitics (``5_route.odb``, ``5_route.spef``), with the netlist written from that database, read total 68.09 mW (SRAMs 26.91, clock network 13.44, registers 14.56, combinational 13.18, leakage 1.24).

A copy of the release-1.0 database with a clock gate (ICGx1) inserted in front of each SRAM clock pin, enabled by that SRAM's ``ce`` as in the release-1.1a RTL, was read too. It is not a layout: the gates were placed on the clock buffers and the new nets had no parasitics. Before the parasitics check was added, the step found the 9 gates in the clock network (3090 cells) and 9 of 9 SRAM clock pins behind a gate, and read SRAMs 9.73 mW, clock network 13.48 mW, total 50.96 mW. The step now refuses that copy, because 9 loaded nets have no parasitics and 19 have them in part.

On a clock-tree database of the current RTL and ``flow/cts.tcl`` (``5_cts.odb``, not routed, so only the grouping was run), the walk finds 3070 cells in the clock network with every clock gate among them, and 9 of 9 SRAM clock pins behind a gate through the buffer that drives each pin.

Self-test
---------

``make power-selftest`` runs the session on six bad inputs, and each must fail with its own message::

    power-selftest: spef fails as it must: Error: power.tcl, 20 power: FAIL, .../faults/missing.spef is missing or empty
    power-selftest: hundredth fails as it must: Error: power.tcl, 147 power: FAIL, .../faults/hundredth.spef does not cover the database's nets, listed in .../faults/hundredth/parasitics.txt
    power-selftest: cut fails as it must: [ERROR STA-0169] .../faults/cut.saif line 49148,
    power-selftest: scope fails as it must: Error: power.tcl, 48 power: FAIL, scope tmr_tb/dut is not in .../workload.saif
    power-selftest: tenth fails as it must: Error: power.tcl, 96 power: FAIL, 42904 pins unannotated, above 1%, listed in .../faults/tenth/unannotated.txt
    power-selftest: slow fails as it must: Error: power.tcl, 71 power: FAIL, the simulated clk period differs from the SDC's by more than 1%
    power-selftest: pass, the step failed on each of the six bad inputs

Run time
--------

At 4 threads, from an empty work folder and with other runs on the machine, ``make power`` took 620 s: 377 s for the Verilator build, 140 s for the workload run on the netlist, and 103 s for the cell models, the netlist's copy and the OpenROAD session. Once the activity file exists, the session alone reruns in under 2 minutes. The self-test took 156 s.

Not checked
-----------

The added 3.0 mW for each SRAM is inferred from the sign-off command's note and its figures, and was not read from its method. The activity covers the whole run (37,507 clk cycles), including reset and the table programming before the first command (630 cycles outside the 36,877 from the first command to the last result). The parasitics check compares counts: the drivers without parasitics must not outnumber the drivers that load nothing, and the two lists are not compared name by name. The step was not run on a release-1.1a layout, which was not built.
