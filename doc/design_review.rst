Design review
=============

The plan was reviewed against the requirements before design work started, and again once the interface was written. Each finding below gives the failing case, its severity, the change made and the test or run that covers it. The status column gives the result of the last run named in the run records, or says that the test is not built yet.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - True offsets uniform within ±6 need about four diamond steps per list, and the cycle budget then gives about 371 cycles per CU against the limit of 320.
     - The throughput workload uses true offsets within ±3, which the requirements' figures for eight and four engines imply. Offsets out to ±8 are exercised in the range-edge run.
     - Bench run ``workload``: prints ``FIGURE cycles_per_cu`` and the mean diamond steps per list from ``STEP_COUNT``, which must equal the model's.
   * - R2
     - high
     - If the two lists of a bi-predicted CU took turns in one pass, each list would wait a whole pass (33 cycles, 65 with IC) between its winner and its next first accumulate, against the limit of 10.
     - The lists never share a pass. A bi-predicted CU splits the engines evenly, and each list has its own row stream, aligner and template taps. Latency is counted per list.
     - Step-latency check (``make latency``) on every step of every run without backpressure.
   * - R3
     - medium
     - The bi-predicted rows of the budget left out the dependent gaps before the cross and the compensation pass, and the extra steps of the list that searches longer.
     - The budget counts every dependent gap and the difference in step counts.
     - Bench run ``workload``.
   * - R4
     - medium
     - The engines cannot form the sums of squares and products, and eight-sample lanes for both lists would need 32 multipliers.
     - The compensation unit has four lanes of its own and serves the lists one after the other, 32 cycles for a 16x16 list.
     - Bench run ``ic`` against the model with both lists active; cell count at the first synthesis.
   * - R5
     - medium
     - Two lists sharing one set of template taps drift apart at a range edge, for example L0's cross at (2,-8) and L1's at (1,1).
     - Each list has its own five taps, fed from the template register loaded when the CU starts.
     - Bench run ``edges``, which holds a bi-predicted CU whose lists end at (2,-8) and (1,1).
   * - R6
     - high
     - With ``hresetn`` through a two-flop synchronizer, a transfer in the first ``hclk`` cycle after reset is answered OKAY and lost.
     - ``ahb_regs`` uses ``hresetn`` directly as a synchronous reset, timed against the AHB-Lite budget.
     - Bench run ``reset_fabric``: a write and a read in the first cycles after ``hresetn`` rises, alone and in mid-traffic.
   * - R7
     - high
     - A distance table written while ``rst_n`` is low reaches the core about 80 ns after reset, so the first command is costed with old entries.
     - ``ahb_regs`` keeps the committed copy. The core asks for it after every ``rst_n`` and holds ``cmd_ready`` low until it arrives.
     - Bench run ``reset_both``: a table committed during ``rst_n`` and a command accepted in the first cycle that ``cmd_ready`` is high.
   * - R8
     - medium
     - Clock gates closed during reset leave gated control flops holding a scan pattern, and the first CU starts from it.
     - The synchronized reset is ORed into each gate's functional enable.
     - Four-state simulation (``make fourstate``) and gate-level runs from random and all-ones starts.
   * - R9
     - medium
     - With four engines the budget gives about 380 cycles per CU, so a four-engine build misses the limit of 320.
     - The limit stays. ``ENGINES`` stays at 8 unless a smaller even value measures at most 320 on the workload run before the outline is sized.
     - Bench run ``workload`` at the chosen ``ENGINES``.
   * - R10
     - medium
     - Rows crossing the SRAM wall were drawn on M5, which is vertical. The longest row and tap runs are about 200 um, and the SRAM inputs need about 30 ps of hold at the fast corner.
     - Crossings use M6. The transport cycle of the step loop carries no other logic, and the channel leaves room for hold buffers.
     - Placement and global-route timing of the transport stage, and hold at the fast corner in the sign-off run.

Findings on the interface
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The nine distance entries take five AHB writes while the core copies the table at CU boundaries, so a CU can start with four new and five old entries. In the idle case, whether the first CU after a table write uses the old or the new table depends on when the copy is taken.
     - The table and ``CTRL`` are staged. A write to ``COMMIT`` sends one complete snapshot, which the core applies only between CUs, and the pending bit clears once it has been applied.
     - Bench run ``commit`` (each CU's results equal either the old or the new table's, switching once) and bench run ``regs``.
   * - S2
     - high
     - A window beat carries no list, so a window sent before its command cannot be stored. A source that waits for its window to be accepted before sending the command then deadlocks, and a block that guesses the list searches stale data.
     - Bit 120 of each window beat gives the list. Each list keeps its own pair of banks and its own write pointer, so windows are stored without their command.
     - Bench run ``stalls``, which sends windows ahead of their commands.
   * - S3
     - high
     - A core reset in the middle of a window leaves the source holding beat 51. After the reset the block takes it as row 0, and every later window is paired with the wrong command.
     - The interface requires every partner of a core port to restart with ``rst_n``, so the first beat accepted after the reset starts a window. The integration notes repeat the rule.
     - Bench run ``reset_core``, which restarts its sources with ``rst_n`` in mid-window.
   * - S4
     - medium
     - Choosing ``ENGINES`` by cell count could select four engines, which miss the throughput limit, and the outline would then be sized for the smaller netlist.
     - ``ENGINES`` stays at 8. A smaller even value is allowed only if the workload run measures at most 320 cycles per CU with it, checked before the outline is sized.
     - Bench run ``workload``; the cell counts of the first synthesis in the run records.

Findings from the first runs
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S5
     - low
     - Eight core chains of at most 1,250 flops hold 10,000 flops, but the full design has 11,696 flops on ``clk``, so each chain holds about 1,462.
     - None yet. Either the flop count falls by 1,700 or the scan port count rises, which changes the pin list. The miss is listed as open.
     - ``make place-check`` (chain lengths), listed in ``signoff/pending``.
   * - S6
     - medium
     - The core reset's buffer tree reached the four handshake outputs through an AND gate after each port flop, and ``res_valid`` missed its 425 ps budget by 2.7 ps at placement.
     - A third reset synchronizer stage clears the port flops one edge ahead, so every output is a plain flop output.
     - Placement timing of the output ports; bench runs ``reset_core`` and ``reset_both``.
