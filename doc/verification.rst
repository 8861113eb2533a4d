KARAWANKS-TMR verification
==========================

The top-level testbench ``tmr_tb`` drives ``tmr`` only at its ports and judges it only by what the interface document states. It was written from that document and the specification, not from the RTL. The stimulus and the expected results come from the reference model, which writes one folder of test cases for each bench run under ``tests/cases/``. A run prints ``BENCH PASS`` as its last line when every check has passed, and ``BENCH FAIL`` otherwise, after a readable line for each error (at most twenty of each kind).

The bench is built by Verilator with ``--binary --timing`` and runs from the project's root. Each run is selected by plusargs, and ``+period_ns`` sets the ``clk`` period (0.941 ns by default). ``hclk`` has a period of 2.5 ns and starts 0.3137 ns after ``clk``, so the two clocks drift through every phase. The bench has no parameter override, file write, DPI call or reference inside ``dut``.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``tmr_tb``
     - clocks, resets, case files, run sequences, port rules, watchdog and verdict
   * - ``stream_source``
     - valid/ready source for windows, templates and commands, with seeded gaps and ignored bits filled at random
   * - ``result_sink``
     - result ready pattern, and the check of every result beat against the case
   * - ``ahb_master``
     - AHB-Lite master that runs a list of transfers back to back, with another slave's wait states and checked responses
   * - ``ahb_monitor``
     - AHB-Lite slave protocol check on every ``hclk`` edge

Every input is driven on the falling edge of its clock and every output is judged at the rising edge, which avoids races with the design on RTL and on netlists. Random choices come from the bench's own generators seeded by ``+seed``, so a run repeats exactly on every simulator start.

Stimulus
--------

Windows are sent in the order of ``win.hex``, which follows the command order for each list. Templates are sent one for each command in command order, and commands in the order of ``cmd.hex``. The three sources are independent, so windows run ahead of commands or behind them as the gaps and ready signals fall. Some runs hold one source back at the start to force one order (see the table of runs). No source ever waits for another.

Outside the workload run, each source leaves a gap before a beat with a set probability, and the result ready is dropped the same way. Bits that the interface marks as ignored are filled at random: template bits 127:120, bits 127:80 of the eleventh template beat and command bits 63:21. ``scan_in`` toggles at random while ``scan_en`` is held at 0. Bits 127:121 of a window beat must be 0 and are sent as 0. In the ``edges``, ``stalls`` and ``reset_core`` runs every third window and every fourth template carries one wrong ``tlast``, either early or missing, and ``FRAMING`` must count each of them once.

Checks
------

The following checks are active in every run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - result beats
     - each beat equals the next word of ``res.hex`` (or ``res_alt.hex`` where the run expects the second table), and a missing or extra beat is an error
   * - result order
     - tag and list of each beat follow the command order, with L0 before L1, and a command with no active list gives no beat
   * - reserved patterns
     - a CU without IC returns scale 32 and offset 0, and both offsets lie within ±8
   * - result handshake
     - ``res_valid`` stays high and ``res_data`` stays stable until the beat is accepted
   * - core reset
     - from the fourth ``clk`` edge with ``rst_n`` low, ``win_tready``, ``tpl_tready``, ``cmd_ready`` and ``res_valid`` are 0, while every source offers a beat and the result ready is high
   * - AHB-Lite slave
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY in every cycle except the two cycles of an ERROR response, which come for exactly the transfers that are not a word or not word aligned
   * - fabric reset
     - while ``hresetn`` is low, the slave answers OKAY with no wait state and ``ahb_hrdata`` of zero
   * - status polls
     - during traffic ``STATUS`` reads configured with bits 31:3 zero and shows the core busy at least once, and ``CU_COUNT`` and ``STEP_COUNT`` never fall. Polls in the 400 ``clk`` cycles after a reset are not judged, since the copy of the status may then be old.
   * - counters
     - at the end, ``CU_COUNT`` equals the number of commands, ``STEP_COUNT`` the model's diamond steps, ``FRAMING`` the wrong ``tlast`` beats that were sent, and ``STATUS`` reads configured, not pending and not busy
   * - watchdog
     - a run fails after 40,000 ``clk`` cycles with no transfer while traffic is due, or when it exceeds its cycle budget, and names the beat that never came

The allowance of three ``clk`` edges after ``rst_n`` falls covers the two synchronizer stages of the core reset and the port flop behind them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Stimulus
     - Checks and coverage
   * - ``workload``
     - ``+test=workload``
     - 128 CUs of 16x16, three in four bi-predicted and one in four with IC, sources always valid and results always ready
     - prints ``FIGURE cycles_per_cu``, the ``clk`` cycles from the first command accepted to the last result accepted over the number of CUs (rounded down), and the mean diamond steps per list from ``STEP_COUNT``, which must equal the model's (Design review, findings R1, R3 and R9)
   * - ``sizes``
     - ``+test=sizes +seed=1``
     - every CU size with each list mask, with and without IC, and a command with no active list. Commands are held back for 600 cycles, so windows arrive first.
     - results of every size and mask
   * - ``ic``
     - ``+test=ic +seed=2``
     - bi-predicted IC CUs, with a zero and a small denominator, a negative numerator, a saturated scale and a clamped offset. Windows are held back for 500 cycles, so commands wait for them.
     - compensation of both lists (R4)
   * - ``edges``
     - ``+test=edges +seed=3``
     - true offsets at and beyond ±8, ties, flat content, and a bi-predicted CU whose L0 ends at (2,-8) and L1 at (1,1). Templates are held back for 400 cycles.
     - range clamp and tie rules, independent taps of the two lists (R5)
   * - ``stalls``
     - ``+test=stalls +seed=4``
     - gaps before 40% of beats, result ready dropped half the time, and pauses of 200 to 711 cycles on each port. Register polls wait behind another slave's wait states.
     - every result under backpressure and starvation on every port
   * - ``regs``
     - ``+test=regs +seed=5``
     - reset values, unlisted and aliased addresses, write and read of every bit, writes to read-only registers, ERROR for each non-word size and unaligned address, IDLE, BUSY, an unselected slave, another slave's wait states and a read right after a write. A commit is followed by a second one while the first is pending, and then by traffic.
     - register map and AHB-Lite behaviour, and the later of two commits is the one applied
   * - ``reset_core``
     - ``+test=reset_core +seed=6``
     - ``rst_n`` alone for 16 cycles in mid-traffic, then the whole case again with every partner restarted and a command and a beat offered in the first cycle after reset. The reset is then moved through each of 32 ``clk`` cycles after a commit of the second table, and applied once more in mid-traffic.
     - no transfer during reset, results of the restarted case, registers kept, the committed table reloaded and the counters cleared
   * - ``reset_fabric``
     - ``+test=reset_fabric +seed=7``
     - ``hresetn`` alone for 4 cycles, moved through each cycle of a commit's crossing and applied four times in mid-traffic, once with a commit pending. Transfers are made during the reset, and a write and a read in the first ``hclk`` cycles after it.
     - registers back to reset values, the core keeps the applied second table and its counts, the access after reset is served (R6)
   * - ``reset_both``
     - ``+test=reset_both +seed=8``
     - both resets at minimum length in mid-traffic and moved through each of 32 cycles after a commit, then a case with the reset table. Last, ``rst_n`` alone with the second table written and committed during it, and a command offered from the first cycle after it.
     - the core returns to the reset table, and the first command after reset uses the table committed during it (R7)
   * - ``commit``
     - ``+test=commit +seed=9``
     - a commit of the second table during traffic, with commands paused until the pending bit reads 0. The case then runs again after ``rst_n``, with eight commits that change the table, each followed by ``hresetn`` 0 to 7 ``hclk`` cycles later.
     - each CU equals ``res.hex`` or ``res_alt.hex`` in full. In the first pass the results switch tables once and never back, and every command accepted after the pending bit reads 0 uses the second table. In the second pass a commit cut by the fabric reset is applied whole or not at all.
   * - ``et_off``
     - ``+test=et_off +seed=10``
     - early termination disabled through ``CTRL``, with three CUs 8 wide whose L1 search runs far to the left while L0 stays near the origin. After ``rst_n`` the case runs again one CU at a time (see Pass schedule).
     - results equal those with early termination, and each CU alone keeps to its pass schedule

The second table of the reset and commit runs comes from ``table_alt.hex`` and its results from ``res_alt.hex``. ``STEP_COUNT`` is compared only where the counted CUs all used ``table.hex``, since ``steps.hex`` gives the model's steps for that table.

Pass schedule
-------------

In the second part of the ``et_off`` run each command is offered only when the previous CU's results have been received and its own windows and template have been accepted at least 16 cycles earlier, so that they are stored. Streams have no gaps and results are always ready. The cycles from the acceptance of the command to that of its last result beat must not exceed the figure that ``cycles.hex`` gives for the command. The run prints the least margin over its CUs and fails if no CU had a figure.

The generator derives the figure from the search that the model performs and from the pass schedule of the microarchitecture, for eight engines. Each step's candidates are split into passes of four (bi-predicted) or eight (uni-predicted) in pattern order, and a pass takes the slots that the microarchitecture's table gives for its rows. With IC each pass is a sum pass, four idle slots and a mean pass. Successive steps of a list are 9 cycles apart, from the step loop. An IC list then uses the compensation unit, which serves the lists in the order of their requests (L0 on a tie) for ``W+H`` slots and 30 cycles each. In a bi-predicted CU the L1 beat comes at least one cycle after the L0 beat, and 16 cycles cover the start and the result path. The microarchitecture gives neither the 16 nor the 30 cycles. They were measured on the RTL with early termination disabled, and with them the figure equals the measured cycles of all 96 CUs of the ``ic``, ``sizes``, ``edges``, ``stalls`` and ``et_off`` cases exactly. With early termination a cut pass only shortens a CU, so the figure stays an upper bound. A command with no active list, or a search with a diamond step that costs no point, has the figure 0 and is not checked.

Step latency
------------

The step loop is measured by a separate bench, ``latency_tb``, which holds ``tmr_tb`` and watches the design from inside. For each list it counts the cycles from ``step_cost_done`` of the step controller to the next ``first_acc`` of an engine serving that list. A CU start ends the wait, so the gap between the last step of one CU and the first of the next is not counted. The bench runs every case with ``+nostall`` (no gaps and no backpressure) and counts the cycles in which ``res_valid`` is high while ``res_ready`` is low. It fails when a step takes more than 10 cycles, when no step was measured, or when a result had to wait. It reads ``step_cost_done`` in ``u_step_controller``, ``first_acc`` and ``acc_list`` in ``gen_engine[i].u_cost_engine``, and the start handshake of ``u_cu_sequencer``. Its parameter ``ENGINES`` must equal that of the design.

Each run prints the worst figure of each list and a line with the number of steps measured and the largest latency seen, for example::

   LATENCY run workload: 828 steps measured, largest latency 10 cycles, 0 cycles of result backpressure

The check runs on the RTL only and cannot run on a netlist. ``step_cost_done`` drives nothing, and no logic of ``tmr`` reads ``first_acc`` or ``acc_list``, so synthesis removes all three with the logic that forms them. The netlists are flat as well, so the hierarchical names through which the bench reaches ``u_step_controller``, the engines and ``u_cu_sequencer`` do not exist there, and the sequencer's ``start_valid`` and ``start_ready`` keep no net of their own. Neither the synthesized nor the final netlist of the current layout contains any of these five names.

.. list-table:: ``make latency`` on the RTL of commit 9c7bbe9
   :header-rows: 1

   * - Run
     - Steps measured
     - Largest latency (cycles)
   * - ``workload``
     - 828
     - 10
   * - ``sizes``
     - 155
     - 10
   * - ``ic``
     - 117
     - 10
   * - ``edges``
     - 154
     - 10
   * - ``stalls``
     - 180
     - 10
   * - ``regs``
     - 68
     - 10
   * - ``reset_core``
     - 239
     - 10
   * - ``reset_fabric``
     - 71
     - 10
   * - ``reset_both``
     - 186
     - 10
   * - ``commit``
     - 225
     - 10
   * - ``et_off``
     - 244
     - 10

No run had a cycle of result backpressure. ``make latency-selftest`` applies ``tb/latency/lengthen.patch``, which adds one register in the row path, to a copy of the RTL and passes only if the check then fails. On that copy the ``workload`` run measures 842 steps with a largest latency of 11 cycles.

Four-state check
----------------

``tb/fourstate/fourstate_tb.v`` runs in Icarus with the cell and SRAM models. Both resets are applied at their minimum length to a design that starts unknown, with every data input left unknown and every valid and select at 0. For 400 ``clk`` cycles after the reset, no control output (``win_tready``, ``tpl_tready``, ``cmd_ready``, ``res_valid``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_out``) may be unknown. ``make fourstate-selftest`` removes one reset from a copy of the RTL with ``tb/fourstate/noreset.patch`` and passes only if the check then fails.

SRAM checks
-----------

``make sram-clock`` runs ``tb/sram/sram_clock_tb.v`` in Icarus on the RTL with the same start as the four-state check, both resets at their minimum length, data inputs unknown, and after 200 idle cycles a few windows and templates with unknown samples, so that every SRAM is written. The reset edge is the first rising ``clk`` edge at which the core's synchronized reset is 1. After that edge each SRAM's ``ce``, its clock gate's enable and the macro's clock pin must be known at every ``clk`` edge, and at no rising or unknown edge of the macro's clock may its write condition (``ce`` and ``we``) be 1 or unknown while the clock is unknown. Every register is unknown at the edges up to the reset edge, so the check counts and prints those edges and does not fail on them. It also fails when it monitors another number of SRAMs than the design holds, or when an SRAM sees no write. ``make sram-clock-selftest`` removes the template reader's reset from a copy of the RTL with ``tb/sram/unreset_ce.patch`` and passes only if the check then fails on the template SRAM.

``make sram-duty`` runs the workload beside a counter of each SRAM's ``ce`` and ``we`` cycles and of the edges at each macro's clock pin (``tb/sram/sram_duty_tb.v``), and ``tb/sram/sram_power.py`` gives the SRAM power that the duty implies on the kit's SRAM model (sram-duty-1). The workload run must pass as usual.

Checks of the final layout
--------------------------

These run on the routed database and its netlist, from ``make signoff`` or one by one. Each has a self-test that plants bad inputs and passes only if the check then fails on every one of them, with the expected message.

``scripts/scan_shift/run.sh`` shifts a pseudo-random pattern through every scan chain of a gate-level netlist in Icarus, with the cell functions read from the kit's Liberty, ``scan_en`` at 1 and both clocks at the shift period of 10 ns. Every flop and scan input starts unknown, so each chain's length is the cycle in which its output first becomes known. The run lasts twice the longest chain plus 64 cycles, so that every chain is filled and emptied, and every output bit is compared with the bit sent, inverted when the chain holds an odd number of flops, since an SDFH flop has only QN. It fails on any wrong bit, on a chain with no flops or one that never shows a known bit, and when the chains together hold another number of flops than the netlist has. It does not judge the specification's limit of 1,500 flops a chain, which the floorplan check holds. ``make scan-shift-selftest`` (``scripts/scan_shift/selftest.sh``) runs it on a missing netlist, a cut netlist, a missing kit, and on copies written by ``scripts/scan_shift/break_chain.py`` with one chain tied low halfway, one continued from the middle of another, one flop left out, and a scan output driven straight from its input.

``scripts/check_clocks.tcl`` extracts the parasitics once and then, in one session for each mode and corner, measures for each clock the insertion delay and its spread over the register clock pins, the timer's skew, and the slew at every pin of the tree. It fails on a register that its clock reaches outside the tree, on a tree net without parasitics, on a line of a report that it cannot read, on a register or SRAM clock pin whose slew is above 60 ps, on a ``clk`` skew above 60 ps over every register and SRAM clock pin at SS, and, where the mode's SDC sets ``set_max_transition -clock_path``, on any tree pin above it. The clock-tree stage runs it on placement parasitics before anything is routed.

``scripts/check_engine_loops.tcl`` times the three loops of each of the eight engines at the slow corner in ``func``, with the mode's OCV derating and clock uncertainty and with parasitics extracted from the routed layout. The loops are set by their registers:

.. list-table::
   :header-rows: 1

   * - Loop
     - Start registers
     - End registers
   * - accumulate
     - ``accumulator``
     - ``accumulator``
   * - compare
     - ``center_cost`` of both step machines, ``accumulator``
     - ``stop``
   * - terminate (early termination)
     - ``stop``
     - ``stop``, and the pass-end and least-cost registers of the step controller that read it

The script searches from each start register the worst path to every end register, so that each pair of registers joined by a path is counted once, at its worst path. Its report (``engine_loops.txt`` in the checks folder) gives for each engine and loop the number of pairs, the number of pairs with less than 50 ps of slack, and the worst path with its slack, its start pin and its end pin. It fails on a missing engine or loop register, on a loop without a timed path, on a register that reaches a loop without a timed path into it, on a slack of zero or less, on a loop path that is not a single-cycle setup check of ``clk``, and on a path pin without extracted parasitics. It also fails when the ``func`` constraints set no global late and early derating or no setup uncertainty on ``clk``.

Exceptions are checked in both modes, with the shift constraints read in a second session. OpenSTA 3.1 has no command that lists the exceptions of a mode, so the script wraps the commands that can take a path out of timing or change its check (false paths, multicycle paths, maximum and minimum delays, case and logic values, disabled arcs, senses and clock groups) while the SDC is read. Each wrapper keeps the objects that it was given and then applies the command unchanged. A path exception fails the check when its ``-from``, its ``-to`` and each ``-through`` can all meet a path of a loop, where a clock counts as ``clk`` and an instance or a net as its pins. A case value, logic value, disabled arc or sense fails it when its pin or that pin's fanout reaches a loop register, a pin between the loop registers, or their clock tree with the enables of its clock gates. Case values on ``scan_en`` are allowed, and clock groups cannot apply because every loop register is clocked by ``clk`` alone, which the script checks. The test is conservative. It can report an exception that no single loop path meets, but it misses none of the wrapped commands that the timer would apply to a loop path, unless the SDC calls them by their ``sta::`` names. The report lists every exception of each mode with its result.

``scripts/check_slvt.tcl`` counts the SLVT share of the cells and fails above 32%.

``make backend-checks-selftest`` (``scripts/check_selftest.sh``) runs the last three on a missing database, on a skew limit of 10 ps and on one given as text, on SDC copies with a clock-path slew limit of 10 ps, with a multicycle path on an accumulator, a case value on an engine's clock-gate enable, a false path from a stop flag in the shift mode and a 400 ps clock, with nine engines expected, and with SLVT limits of 0 and of text. The exception and engine cases of the loop check use the placement estimate of the parasitics, since their faults do not depend on the wires.

The floorplan check of the placed design (``scripts/check_floorplan.tcl``) runs again on the routed database as ``make final-check``. Among its items it holds the spare groups to their mix (Floorplan, Spare cells): every group must have each kind in its count, its tie cell, every input on its tie net and every output open, the group numbers may have no gap, and no site of any row may lie more than 15 um from the nearest group's cells. The distance is taken from the centre of every site of every row, 2,356,583 sites on the placed database. Its self-test removes the group nearest the south-west corner and plants one of the other faults in each of four groups. With ``SPARES_USED`` naming the list of spares that a metal-only change connected, a listed spare may have its inputs off its tie net and must drive a net from its output, and a listed spare that is still unconnected fails. A group then counts toward the 15 um reach while one of its cells other than the tie cell is unused.

``scripts/check_spares.tcl`` (``make check-spares``) reads the database of every stage from the spare stage on and compares each spare with the spare stage's: master, location, orientation, placement status, dont_touch, the net of every input and the open outputs, and the dont_touch of the tie nets. It prints the count of each kind at each stage and fails on any difference and on a stage named in ``SPARES_REQUIRED`` that was not built. With ``SPARES_USED`` the listed spares may differ from the reference in their input nets and outputs alone, and ``SPARES_REFERENCE`` names another reference, such as the release archive for a metal-only change. ``make check-spares-selftest`` damages copies of the newest stage's database with a removed, a moved, a turned, a swapped, a resized, a renamed and a reconnected spare and one without dont_touch, and passes only if each is found.

``scripts/check_spare_reach.tcl`` (``make check-spare-reach``) counts the spares of each kind within 20 um of the logic that release 1.2.1 changes, the registers and incrementer cells of the two framing counters and the read-data registers and address decoder of ``ID``, and fails when the groups in reach cannot supply the needs of ``eco/reach.tsv``. Its self-test raises each need in turn past what the groups supply.

``make archive-check`` (``scripts/archive_layout.sh``) checks the SHA-256 of the release archive and of each of its parts against the release manifest, reads the archive back in a fresh OpenROAD session and compares it with the release database, kind by kind: outline, rows, tracks, instances with their masters, places, orientations and placement status, pin connections, nets, pins and their shapes, routed wires and vias, special wiring, via definitions, blockages, dont_touch and halos. It fails on any difference and on a kind that is missing from either dump. ``make archive-check-selftest`` passes only if a changed byte of the archive and a changed digit of the manifest are refused and a copy with one cell moved by one site and one routed segment removed is found to differ, with that cell and that segment named among the differences. Its checks compare with the layout unpacked from the committed archive, not with ``build/flow/6_final.odb``, so it reads the same after a build of every stage, whose final layout is a new one, as on the archived layout.

``make power`` (``flow/power.tcl``, ``scripts/power/activity.sh``) simulates the final netlist on the workload run in Verilator, with the cell functions from the kit's typical Liberty, writes the activity of every pin as SAIF, and reads the power of the routed database at TT with its extracted parasitics. It gives the power by group (SRAMs, clock network, registers, combinational logic, leakage), and again with the specification's fixed figure for each SRAM added, on which the sign-off command's power figure rests. It fails when more than 1% of the pins have no simulated activity, when the simulated clock period differs from the SDC's, when a loaded net has no parasitics, or when the groups do not add up to the timer's total. ``make power-selftest`` runs it on six bad inputs (power-flow-1).

``scripts/drc_windows.py`` reads the window clips of one or more runs of the sign-off command's drc check, each with its own ``--seed``, places each clip on the die's grid of 23 x 24 windows by the middle of the span of its short shapes, and prints each run's markers, its windows, the new ones and the share of the die covered.

With ``--plan`` it reads runs that were stopped as soon as their clips were written, since the drc check writes every clip before its deck starts, and chooses greedily, after the command's own draw, the seeds whose draws cover the union of the windows of all the runs read. The draw follows the layout as well as the seed: the draws of 250 seeds read on a stand-in of the same die (the power-grid database and a GDS of small shapes) shared only 61 to 70 of their 111 windows with the same seeds' draws on the release-1.1 layout (drc-seeds-1), so the stopped runs must read the layout that is to be checked. Full runs are then made only with the chosen seeds, and the script without ``--plan`` counts their coverage from their own clips and reports. It fails on a folder without clips, on two clips in one window, on a clip outside the die, and, without ``--plan``, on a folder without a drc figure in its report.

Mutant survivors
----------------

Six mutants of the sign-off draw change nothing that the ports can show under the interface's rules, so no test catches them. They stay listed as survivors. In signoff-3 the command caught 90% of the mutants and 85% of the control mutants.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``template_queue``, group 1's stage 0 loads the entering template row in every cycle
     - stage 0 is tap 0, for candidates at ``dy`` -2, and is loaded anyway in every pass that has such a candidate. In other passes it and stage 1 behind it feed only taps of rows that no candidate uses before the pass's new rows have replaced them.
   * - the clock gate of engine 2 always open
     - the gated registers then also take the values of empty slots, which are zero lanes, and a distance term in passes in which the engine has no candidate. Every pass restarts the accumulator, and the cost is read only in the cycle after a pass of the engine, so only power changes.
   * - ``fabric_reset`` no longer sets the configuration handshake's busy flag
     - capture also needs the send request of ``ahb_regs``, which ``hresetn`` clears until the first cycle after it, when the flag clears in the unchanged design too. The difference would matter only if the acknowledge were still seen high when the source leaves reset, which the minimum length of ``hresetn`` excludes (see Clock domains and crossings, Minimum lengths).
   * - the L1 machine's ``result_scale`` set to 32 in every cycle
     - the compensation result is loaded in the same edge that raises ``done_valid``, and ``done_data1`` is taken only in that cycle
   * - the step controller's ``size`` follows ``start_size`` in every cycle
     - the sequencer changes ``start_size`` only when it offers the next CU, which it does only after every list of the current CU has returned its result, and the step controller uses the size of a CU only before that
   * - the status handshake's request held for one ``clk`` cycle only
     - a request that ``hclk`` misses is followed by a new capture three ``clk`` cycles after the last, so the status copy arrives more often than with the four-phase protocol. In a simulation without delays no copy can tear, and at the interface's clock frequencies enough requests are sampled that every copy is fresher than the 32 ``hclk`` cycles allowed.

The mutant that lengthens some passes of the L1 search of a bi-predicted CU 8 wide by two slots changes only the cycle count, and the pass schedule check of the ``et_off`` run catches it.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``sim``
     - builds the bench in ``build/tb/`` and runs every run, with the time of each
   * - ``sim-RUN``
     - one run, for example ``sim-reset_both``
   * - ``latency``
     - step latency over every run without backpressure
   * - ``latency-selftest``
     - the latency check on the lengthened pipeline, which must fail
   * - ``fourstate``
     - the four-state check
   * - ``fourstate-selftest``
     - the four-state check with one reset removed, which must fail
   * - ``sram-clock``, ``sram-clock-selftest``
     - the SRAM clock check, and the same on a copy without the template reader's reset, which must fail
   * - ``sram-duty``
     - each SRAM's ``ce`` duty on the workload and the SRAM power that it implies
   * - ``power``, ``power-selftest``
     - power of the final layout on the workload by group, and the step on six bad inputs
   * - ``check-spares``, ``check-spares-selftest``
     - every stage's spares against the spare stage's, and the check on damaged copies
   * - ``check-spare-reach``, ``check-spare-reach-selftest``
     - release 1.2.1's needs from the spares within 20 um, and the check with each need raised
   * - ``archive``, ``archive-check``, ``archive-check-selftest``, ``archive-open``
     - the release archive and its manifest, the read-back against the release database, the read-back on damaged copies, and the database unpacked for a metal-only change
   * - ``eco-copy``, ``eco-function``, ``eco-quality``, ``eco-mutants``, ``eco-mutants-selftest``
     - the project with release 1.2.1's patches, the command's design and bench items on it, its coverage and mutants, and the bench against eleven mutants of the change
