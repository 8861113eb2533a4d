SRAM enable duty on the workload, and SRAM power with clock gates (sram-duty-1)
================================================================================

``make sram-duty`` at commit b801e13, with the SRAM clock gates of release 1.1 in ``rtl/sram_64x256.v`` before they were committed. The target builds ``tb/sram/sram_duty_tb.v``, which wraps the testbench, runs the workload (``+test=workload +period_ns=0.941``, as ``make sim`` does) and counts, at every rising ``clk`` edge, the cycles in which each SRAM's ``ce`` is 1 and those in which ``we`` is 1 as well. It also counts the rising edges at each macro's clock pin. They equal the ``ce`` cycles for all nine SRAMs, so each gate passes exactly the edges of its enabled cycles. The workload run passed as usual (BENCH PASS, 288 cycles per CU).

Duty
----

The run has 37,507 ``clk`` cycles, and the measured span from the first command to the last result has 36,877. The two halves of a bank share ``ce`` and ``we``, so each row below holds for both of them.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Cycles with ce
     - Share of the run
     - Share of the span
     - Writes
     - Reads
     - Expected power (mW)
   * - list 0, bank 0, each half
     - 13,797
     - 0.3679
     - 0.3741
     - 2,052
     - 11,745
     - 4.226
   * - list 0, bank 1, each half
     - 14,070
     - 0.3751
     - 0.3815
     - 2,016
     - 12,054
     - 4.247
   * - list 1, bank 0, each half
     - 13,068
     - 0.3484
     - 0.3544
     - 2,016
     - 11,052
     - 4.171
   * - list 1, bank 1, each half
     - 14,091
     - 0.3757
     - 0.3821
     - 1,980
     - 12,111
     - 4.249
   * - template
     - 2,048
     - 0.0546
     - 0.0555
     - 1,024
     - 1,024
     - 3.331
   * - nine SRAMs
     -
     -
     -
     -
     -
     - 37.12

Every ``ce`` cycle of the run falls inside the measured span.

Power
-----

The kit's SRAM model (``fakeram7_64x256.lib`` of the ASAP7 platform, typical corner only) charges 1.345 pJ of internal energy on each rising and each falling transition of ``clk``, whatever the slew. It charges 0.013 pJ a transition on ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in``, nothing on ``rd_out`` beyond the switching of its nets, and 128.9 uW of leakage. A clock pin that sees every edge therefore costs 2.690 pJ a cycle, or 2.859 mW at 0.941 ns.

In release-1.0's power report each SRAM instance has 2.859 to 2.862 mW of internal power, 0.008 to 0.095 mW of switching on its nets and 0.129 mW of leakage, 27.30 mW for the nine. The sign-off command adds the 3.0 mW per SRAM of ``macro_mw`` in the ``[power]`` table of ``signoff/tmr.limits.toml`` to each instance, which makes the reported 54.30 mW (6.03 mW each) and is part of the block's 95.52 mW. Only the clock-pin term depends on the gate. Each SRAM is therefore expected to save 2.859 mW times the share of cycles without ``ce``. The share over the whole run is used, because the sign-off power averages over the whole workload run (35,294 ns).

::

    SRAMPOWER clock pin with every edge: 2.8587 mW an SRAM at 0.941 ns
    SRAMPOWER SRAMs 54.30 -> 37.12 mW, saving 17.18 mW; block 95.52 -> 78.34 mW (18.0% less); aim 85.9 mW met by 7.56 mW
    SRAMPOWER with the duty of the measured span instead of the whole run: SRAMs 37.26 mW, block 78.48 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - With the gates (expected)
   * - nine SRAMs
     - 54.30 mW
     - 37.12 mW
   * - block
     - 95.52 mW
     - 78.34 mW, 7.56 mW below the release 1.1 aim of 85.9 mW (10% below 95.5 mW)

What the figure rests on
------------------------

The figure is an estimate. It rests on the kit's SRAM power model, which is typical-only and charges a fixed energy on every clock-pin transition, and on the RTL's ``ce`` duty. No layout with the gates has been built and no power run has been made on one. Left out are the nine clock gates, which take the place of the leaf buffers beside the SRAM clock pins (17.3 uW each in release-1.0), the switching of the gated nets to the clock pins, and any change in the clock tree. The saving does not depend on the 3.0 mW per SRAM that the sign-off configuration adds, since that amount is the same with or without the gates.
