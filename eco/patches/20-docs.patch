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
diff -ru a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -120,6 +120,10 @@
      - ``+test=et_off +seed=10``
      - early termination disabled through ``CTRL``, with three CUs 8 wide whose L1 search runs far to the left while L0 stays near the origin. After ``rst_n`` the case runs again one CU at a time (see Pass schedule).
      - results equal those with early termination, and each CU alone keeps to its pass schedule
+   * - ``saturation``
+     - ``+test=saturation +seed=11``
+     - the workload case three times over with the ``tlast`` of every window and template beat inverted, so that every beat is a framing error (72,576 window errors). After ``rst_n``, 6,000 commands with no active list and the case's first 16, with windows held back until the template counter is full (66,176 template errors).
+     - each framing counter holds at 0xFFFF past 65,535 errors while the other framing counter counts exactly its errors and ``CU_COUNT`` goes on counting, and ``STEP_COUNT`` equals the model's in the first part. The run takes 212 us of simulated time.
 
 The second table of the reset and commit runs comes from ``table_alt.hex`` and its results from ``res_alt.hex``. ``STEP_COUNT`` is compared only where the counted CUs all used ``table.hex``, since ``steps.hex`` gives the model's steps for that table.
 
@@ -263,6 +267,8 @@
 
 The mutant that lengthens some passes of the L1 search of a bi-predicted CU 8 wide by two slots changes only the cycle count, and the pass schedule check of the ``et_off`` run catches it.
 
+The sign-off command's draw of 50 mutants takes none from the saturating counters and the revision in ``ID``, so ``eco/mutants/run.sh`` applies eleven mutants of that logic alone to a copy and fails if the bench passes on any of them. They remove the saturation of each counter, stop it at 0xFFFE, 0xFF7F or 0x7FFF, give each counter the other's all-ones detect, stop ``CU_COUNT`` or ``STEP_COUNT`` with a framing counter, and leave the revision at 0x01. ``regs`` catches the last and ``saturation`` the other ten. Its self-test passes only if a mutant that changes nothing is reported as surviving and one that does not apply as an error.
+
 Make targets
 ------------
 
