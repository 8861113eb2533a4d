Design review
=============

The plan was reviewed against the requirements before design work started, again once the interface was written, and again at timing closure and hand-off.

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
     - True offsets uniform within ±6 need about four diamond steps per list, and the cycle budget then gives about 371 cycles per CU against the specification's limit of 320.
     - The throughput workload uses true offsets within ±3, which the requirements' figures for eight and four engines imply. Offsets out to ±8 are exercised in the range-edge run.
     - Bench run ``workload``: prints ``FIGURE cycles_per_cu`` and the mean diamond steps per list from ``STEP_COUNT``, which must equal the model's.
   * - R2
     - high
     - If the two lists of a bi-predicted CU took turns in one pass, each list would wait a whole pass (33 cycles, 65 with IC) between its winner and its next first accumulate, against the specification's limit of 10.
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
     - Bench run ``ic`` against the model with both lists active, and the cell count at the first synthesis (place-1).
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
     - With four engines the budget gives about 380 cycles per CU, so a four-engine build misses the specification's limit of 320.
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
     - Choosing ``ENGINES`` by cell count could select four engines, which miss the specification's throughput limit, and the outline would then be sized for the smaller netlist.
     - ``ENGINES`` stays at 8. A smaller even value is allowed only if the workload run measures at most 320 cycles per CU with it, checked before the outline is sized.
     - Bench run ``workload``, and the cell counts of the first synthesis (place-1) and of the current RTL (Engine count record).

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
     - The plan allowed 1,250 flops a chain, a figure set for the first estimate of 50,000 cells. The full design has 11,697 flops on ``clk`` (views-2), so eight chains need about 1,462 each.
     - The limit is corrected to 1,500 flops a chain, with the eight ``clk`` chains within 8 flops of each other so that they share the shift time. The scan ports and the pin list stay as they are.
     - ``make place-check`` and ``make final-check`` (chain lengths and their spread). In place-11 the ``clk`` chains hold 1,461 to 1,464 flops.
   * - S6
     - medium
     - The core reset's buffer tree reached the four handshake outputs through an AND gate after each port flop, and ``res_valid`` missed its 425 ps budget by 2.7 ps at placement (place-5).
     - A third reset synchronizer stage clears the port flops one edge ahead, so every output is a plain flop output.
     - Placement timing of the output ports, and bench runs ``reset_core`` and ``reset_both``.

Findings at closure and hand-off
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - A slow-corner target for the clock-pin slew was scaled from 79.7 ps (SS, before the ECO's threshold swap, eco-2) over 64.7 ps (TT, after it, signoff-2), which gives 73.9 ps. The like-for-like ratio, 79.7 over 67.1 (TT before the swap, signoff-1), puts a tree built to 73.9 ps at SS at about 62.2 ps at TT, over the specification's limit of 60 ps, and no step of the flow measured TT before sign-off.
     - The tree is built to at most 60 ps on every clock pin at SS, which keeps TT under the limit. The clock check that the clock stage's make rule runs gives TT beside SS and FF.
     - The clock stage's report and ``scripts/check_clocks.tcl`` at SS, TT and FF, run by the make rule on the new tree before routing (cts-3 on placement parasitics: 40.4 ps at SS, 32.6 ps at TT, 29.3 ps at FF), then the clocks item of the sign-off command on the routed layout (signoff-3: 50.5 ps at TT).
   * - C2
     - high
     - The LEF abstract was written with bloated obstructions on every layer, which cover the north-east keep-out, so the parent can neither place the monitor there nor route to it.
     - The abstract is written from the database with obstructions per layer that leave the keep-out free, and an overlap outline without it. The read-back fails if an obstruction or a pin meets the keep-out.
     - Read-back of the views by ``scripts/read_views.tcl`` and its self-test (views-1, views-2).
   * - C3
     - high
     - The SDC views were copies of the flow's constraints, which source the sign-off command's SDC procedures by an absolute path and count the port budgets from an internal register's clock pin, so a parent cannot read them.
     - Boundary SDCs for each mode in plain SDC commands, with the budgets counted from the ``clk`` and ``hclk`` ports and the insertion delay of each corner at the head. The read-back reads each one against a parent netlist without those procedures.
     - Read-back of the views by ``scripts/read_views.tcl`` and its self-test (views-1, views-2).
   * - C4
     - medium
     - Hold was mended only to zero. route-2 lost 5.4 ps of hold at FF from global route to extraction (eco-1), and a block's hold reads a few picoseconds worse in the chip's flat timing than it does alone.
     - The ECO stage mends hold on extracted parasitics to a target of +6 ps at SS and FF in both modes, by threshold swaps and then by a buffer in front of each endpoint that stays short. The routing stage repairs hold with a margin of 15 ps, which covers the 5.4 ps of route-2 and the 6 ps kept for the chip. The integration notes state the rule.
     - Hold at SS and FF in both modes in the sign-off command's timing, with the ECO stage's hold target of 6 ps (``flow/eco.tcl`` and ``flow/eco_cells.tcl``). signoff-2 predates the rule. signoff-3, with threshold swaps only, read -0.157 ps at FF on one scan input. On the database of eco-4, with the hold buffers, hold passed at every corner in both modes, and release-1.0 reads +10.9, +9.6 and +7.4 ps at SS, TT and FF. release-1.1 read +5.7 ps at FF, 0.3 ps short of the 6 ps, on a path that the ECO had read at 6.72 ps before its changed nets were routed again; with the ECO's guard of 1.5 ps (commit b7e541a), eco-6 reads +8.2 ps at FF on the same routed database.
   * - C5
     - medium
     - In eco-1 and route-3 the worst extracted setup paths ran from the step controller's list mask registers over about 130 um to the row multiplexers in the channel. Copies of the mask registers with the same D input, clock and enable are merged by synthesis, and copies loaded in the same cycle only move the long wire onto the logic of the step loop's cycle 3.
     - Each row aligner's select comes from a register of its own, loaded one cycle after the mask is formed, kept and counted in the synthesized netlist, and placed at its aligner's row multiplexers. Placement alone was tried first. With the mask registers placed in the channel, their other loads read -155 ps at placement before repair (place-11).
     - The synthesized netlist holds ``u_step_controller.read_source0`` and ``read_source1``, and placement moves them into the channel (place-11). eco-1 and correlation-1 give the worst extracted paths before the change, and route-6 gives them after it. The worst path now starts at ``read_source1``.
   * - C6
     - medium
     - Liberty views made from the functional constraints, with ``scan_en`` held at 0, carry no arcs for ``scan_en``, so the parent has no model of the block in scan shift.
     - Shift-mode models at each corner, with ``scan_en`` free. The integration notes state which model serves which mode.
     - Read-back of the views by ``scripts/read_views.tcl``, which fails on a Liberty view without scan arcs, and its self-test (views-1, views-2).

Findings on release 1.1
-----------------------

Release 1.1 adds a clock gate in front of each SRAM and rebuilds the clock tree, the repair steps and the ECO around it (Floorplan, Clock tree). Its plan was reviewed on the figures of release-1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - Extraction took release-1.0's hold from +17.3 ps (SS) and +8.3 ps (FF) at global route to -13.2 and -7.7 ps, and a hold margin of 25 ps asked for a buffer on 11,454 endpoints (route-4). A power step at the routing stage that mends hold only to 6 ps, sizes drivers toward their slew limits and makes the RVT swaps that the ECO uses for hold would send thousands of endpoints to an ECO built for a few hundred.
     - The routing stage keeps its margins of 25 ps setup, 15 ps hold and 20% on slew and load. Fewer hold buffers come from the balanced tree alone. Threshold recovery is done only in the ECO, on extracted parasitics.
     - The routing stage's margins and repair counts in route-7, release-1.1a and release-1.1, where the hold buffers came to 3,325, 2,928 and 2,928 against release-1.0's 965 by the log (the same added area); counted in the databases, release-1.0's routing stage added 2,711, and release-1.1's 2,928 (hold-chains-1), and the ECO's hold and limit counts in release-1.1: 6 threshold swaps for hold and 55 buffers, no pin near a limit. Hold at FF came to +5.7 ps in release-1.1, short of the 6 ps kept by 0.3 ps, and to +8.2 ps with the ECO's hold guard on the same routed database (eco-6; README, Open items). The balanced tree did not lower the hold buffers: 2,928 against 2,711 counted in release-1.0's database.
   * - P2
     - high
     - The estimate was 24.6 ps optimistic on average and 57.3 ps at the 90th percentile on route-6's worst paths. The ECO swapped only while setup was below 0 ps, to a 10 ps margin, so a result between 0 and +17 ps would ship unchanged and release-1.0's +17.0 ps would be lost.
     - No sizing down at the routing stage beyond what its margins allow. The ECO's threshold swaps aim at +25 ps of setup at SS, which covers the 5 ps that the detailed router varies between builds, and threshold recovery keeps that target.
     - The ECO's log and the release run's setup at SS: +30.7 ps in release-1.1 (+30.8 ps in release-1.1a), against release-1.0's +17.0 ps.
   * - P3
     - medium
     - Skew reads the same on placement parasitics and on extracted wires, so the skew on the worst path costs it in both and opens no gap between them. The gap of 76 ps between the routing stage's figure (+11.4 ps) and extraction (-64.8 ps) in route-6 comes from the estimate of the channel wires and from judging the repaired design on an incremental global route.
     - The estimate's capacitance is raised by layer, from extraction of release-1.0 (correlation-2). The repaired design is routed globally again from the start and judged on that route, whose guides the detailed router follows.
     - correlation-2, correlation-3, route-7, release-1.1a and release-1.1. In route-7 the detailed route read +28.2 ps at SS before the ECO, 18.0 ps above the route that the router followed and 121.9 ps above the last full global route, whose misses lay on nets that it alone detoured; in release-1.1a +24.7 ps, 30.1 and 90.8 ps above them; in release-1.1 +26.7 ps, 32.1 and 92.8 ps. The estimate is now pessimistic, and the 25 ps target is missed on that side.
   * - P4
     - medium
     - A saving of 4.1 mW outside the SRAMs has three small sources (1.24 mW of leakage, hold buffers that must partly stay, sizing down on a thin setup budget), while padding buffers add to the 13.4 mW of the clock network, and each attempt costs a sign-off run of over four hours.
     - A clock gate for each SRAM, since the kit's model charges the SRAM's clock-pin energy on every edge whatever ``ce``. The saving is measured first from each SRAM's ``ce`` duty on the workload, and power is read in the flow on the routed database. The clock network is held at 13.4 mW and the logic without the SRAMs at 41.2 mW.
     - sram-duty-1, the flow's power report by group (``make power``), and the sign-off command's power figure: 78.08 mW in all, 40.97 mW without the SRAMs and 13.34 mW in the clock network in release-1.1 (78.07, 40.96 and 13.33 mW in release-1.1a).
   * - P5
     - medium
     - Padding delays early branches, so the mean insertion rises above release-1.0's 356.1 ps at SS and 210.3 ps at FF. A parent that clocks its registers one insertion delay after the pin loses the growth on every output and on input hold. The notes also leave the parent 1.38% of IR drop beside the block's 1.62%.
     - The integration notes give the new insertion at each corner and its change from release-1.0. IR drop stays at most 1.62%, or the notes give the block's new share.
     - The views' read-back and the integration notes (Port timing, Power): in release-1.1 the ``clk`` insertion rose by 56.9 ps at SS and 41.2 ps at FF, and the IR drop was 1.38%.
   * - P6
     - medium
     - The SRAM's ``ce`` is now timed to the clock gate, whose clock pin arrives one gate delay before the macro's, and a gate placed away from its macro puts a long gated clock wire on the macro pin. Before the first reset edge the gate's enable is unknown, so the macro's clock is unknown in the four-state simulation.
     - Each gate stands beside its macro's clock pin, with a clock buffer between them for the pin's 25 fF. The ``ce`` paths are read at placement and after the tree. ``ce`` is known from the first reset edge, for which the step controller's ``uni`` flag, which selects the list-1 window SRAMs' row valid, needed a reset.
     - The ``ce`` endpoints at placement (76.3 to 427.8 ps of setup at SS, ideal clocks) and after the tree (10.8 to 311.6 ps, propagated) in cts-5. ``make sram-clock``, which checks that every SRAM's ``ce``, gate enable and macro clock are known after the reset edge and that no write comes on an unknown clock, with its self-test. The sign-off command's gate-level simulations.

Findings on release 1.2
-----------------------

Release 1.2 adds spare cells for metal-only changes and keeps the released layout in the repository. Release 1.2.1, its first metal-only change, makes the framing error counters saturate. Both plans were reviewed against the project as it stood at release-1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - high
     - Two spare flip-flops in each of about 90 groups give about 180 scan flops whose clock pin sits on a tie net. The timer reports them as unclocked registers and their D, SI and SE pins as unconstrained, so check_setup is not clean in either mode, which fails the command's constrained item, its early check and the floorplan check, which stops on any warning. The stitching, the scan shift check's flop count and the floorplan check's chain count would also take them for scan flops on no chain. Clocking them instead adds about 0.2 mW to a clock network held at 13.4 mW.
     - The groups hold combinational cells only (Floorplan, Spare cells). A fix that needs a new register is not a metal-only change for this block, and the integration notes say so.
     - The command's structure, crossings and equivalence items and its early check on the placed database with spares (spares-1): structure 7 of 7, crossings 9 of 9, equivalence 6 of 6, and the early check's constrained 19 of 19 with 64,507 timed endpoints, as in release-1.1. The floorplan check on the placed database in CI and on the final one in the release run.
   * - Q2
     - high
     - The views written from the extracted layout carry figures that move with the route (the boundary SDCs' insertion delays to 0.1 ps, the Liberty arcs through the clock tree), and the detailed router does not repeat exactly between builds (+24.7 against +26.7 ps in release-1.1a and release-1.1). Views committed from one build fail the rebuilt item in the next.
     - Only the LEF, which depends on outline, pins and grid alone, is committed and held by the rebuilt item. The release record gives the size and SHA-256 of every other view.
     - The rebuilt item in the release run, and the release record.
   * - Q3
     - high
     - ``make signoff`` from a clean checkout rebuilds release 1.2 before the ECO, and the rebuild differs from the release: its detailed route varies, and the ECO stage decides hold buffers, threshold swaps and tree-cell swaps from that route's extraction by fixed thresholds (eco-6 added 70 buffers). An endpoint at 7.6 ps in the release and 7.4 ps in the rebuild gets a buffer only in the rebuild. The frozen item then passes the metal-only change against a base whose masks differ from the taped-out layout.
     - The release run's final layout is kept in the repository in compressed form with its SHA-256, and the metal-only change starts only from it.
     - The archive's read-back against the release database, the metal-only stage's check of the archive's SHA-256, and the frozen item of the change's own configuration, whose start is the archived layout.
   * - Q4
     - low
     - The plan's 70 us for a framing counter to wrap is reached by neither counter: one error in every cycle gives 61.7 us, the window stream at the workload's rate about 94 us, and the template counter, with at most 11 errors a template, about 1.6 ms.
     - The plan gives these figures. The reason for saturation stands.
     - The patched bench's run that drives each counter past 65,535 errors.
   * - Q5
     - low
     - "Every target of release 1.1 holds" cannot be met as written, since release-1.1 listed two misses, hold at FF (+5.7 ps against 6) and the routing stage's correlation (32.1 ps against 25, three attempts), and release 1.2 changes nothing in the routing stage.
     - Every target that release-1.1 met holds. The listed misses keep their figures and causes unless the run improves them, and the hold guard of b7e541a is expected to meet 6 ps at FF.
     - The release run's record and the README's open items.

State of the covering runs at release-1.2 (runs/release-1.2.rst). Q4's bench run is done: it runs in CI on the patched copy. Q1 is done: the command's items on the placed database with spares (spares-1), the floorplan check on the placed database in CI and on the final one in the release run (final-check passed). Q2 is done for release 1.2: the rebuilt item passed in the release run, and the release record gives the size and SHA-256 of every view. Q3 is done in part: the archive read back equal to the release database in the release run (archive-check), and its SHA-256 is in the manifest; the metal-only stage's check of that sum and the frozen item of the change's configuration wait for release 1.2.1's run. Q5 is done: the release record and the README's open items give every target of release-1.1 with release 1.2's figure.
