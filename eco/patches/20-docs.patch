diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -281,8 +281,8 @@
    * - 0x000
      - ``ID``
      - RO
-     - 0x544D5201
-     - block identifier
+     - 0x544D5202
+     - block identifier, with the revision in bits 7:0
    * - 0x004
      - ``CTRL``
      - RW
@@ -353,7 +353,11 @@
 Counters
 ~~~~~~~~
 
-``FRAMING``, ``CU_COUNT``, ``STEP_COUNT`` and ``STATUS`` bits 0 and 2 are kept in the core domain and copied to ``hclk`` continuously. A read returns a copy that is at most 32 ``hclk`` cycles old. For 400 ``clk`` cycles after either reset ends they may still show values from before it. The counters clear on ``rst_n`` and wrap at their width.
+``FRAMING``, ``CU_COUNT``, ``STEP_COUNT`` and ``STATUS`` bits 0 and 2 are kept in the core domain and copied to ``hclk`` continuously. A read returns a copy that is at most 32 ``hclk`` cycles old. For 400 ``clk`` cycles after either reset ends they may still show values from before it. The counters clear on ``rst_n``.
+
+Each of the two framing error counters stops at 0xFFFF and holds that value until the next ``rst_n``, whatever the other one does. A count of 0xFFFF therefore means 65,535 errors or more. ``CU_COUNT`` and ``STEP_COUNT`` wrap at their width.
+
+Revision 0x01 of the block (``ID`` 0x544D5201) behaves the same except that its framing error counters wrap to 0 after 0xFFFF. Software reads ``ID`` bits 7:0 to know which rule applies. Bits 31:8 read 0x544D52 in both revisions.
 
 Resets
 ------
diff -ru a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -113,3 +113,6 @@
    * - The step controller's ``uni`` flag, which is loaded when a CU starts, is reset to 0.
      - Design review P6 asks that each SRAM's ``ce`` be known from the first reset edge. ``uni`` selects the row valid of each engine group, which gates the list's SRAM enables, and had no reset, so in the four-state simulation the list-1 window SRAMs' ``ce`` and gated clock stayed unknown until the first CU started, although both bits that it selects are 0 after reset. A select in place of the bit index passed too, but changed lines that the step-latency check's self-test patches.
      - ``make sram-clock``, which failed without the reset and passes with it, the step-latency check and its self-test, and the checks of the row above.
+   * - The window and template framing error counters (``win_framing`` and ``tpl_framing`` in the CU sequencer) stop at 0xFFFF instead of wrapping, and the revision in ``ID`` bits 7:0 goes from 0x01 to 0x02 (0x544D5202). ``CU_COUNT`` and ``STEP_COUNT`` still wrap. This is release 1.2.1, made by metal and vias alone on release 1.2's archived layout from its spare cells, so no cell is added, moved or resized. The change is kept in ``eco/patches`` and applied to a copy of the project, so that make still builds release 1.2.
+     - At one error in every ``clk`` cycle the window counter wrapped after 61.7 us, at the workload's rate of window beats after about 94 us, and the template counter, with at most 11 errors a template, after about 1.6 ms. All three are far shorter than the interval at which software polls, so a stream that was broken for long could read as having few or no errors. The new revision lets software tell which rule it reads.
+     - The bench, which expects ``ID`` to read 0x544D5202 and has a run that drives each framing counter past 65,535 errors and checks that it holds at 0xFFFF while the other framing counter and ``CU_COUNT`` go on counting, with every other bench run, coverage and mutants on this RTL. The equivalence item of the ECO's sign-off configuration compares the ECO's netlist with this RTL synthesised afresh.
