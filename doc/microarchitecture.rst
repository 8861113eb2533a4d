KARAWANKS-TMR microarchitecture
===============================

The compute datapath of ``tmr`` costs the candidates of each list's search, chooses the next step, and forms the compensation parameters of IC lists. It is built from two groups of ``ENGINES/2`` cost engines. Each group has its own row stream from the window memories, its own row aligner and its own five template taps, so the two lists of a bi-predicted CU search independently. A uni-predicted CU drives both groups with the same rows, and its candidates are spread over all engines. The step controller sends the row addresses, collects the costs, and decides each step from values it has prepared while the previous pass ran, so that the last cost of a step reaches the first accumulate of the next step in 10 cycles.

The units below are instantiated in ``tmr``. The command queue, bank and slot ownership, the result formatting and the registers belong to the periphery units and are described in the interface document.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Function
   * - ``step_controller``
     - ``u_step_controller``
     - search state of each list, slot generators, pass sequencing, best select, visited map, distance terms, pass parameters
   * - ``window_store``
     - ``u_window_store``
     - eight window SRAMs, write and read addressing, one read-data register per list
   * - ``row_aligner``
     - ``u_row_aligner0``, ``u_row_aligner1``
     - the 24-sample span of a row stream
   * - ``template_queue``
     - ``u_template_queue``
     - template SRAM, template register of the current CU, five taps per group
   * - ``cost_engine``
     - ``gen_engine[i].u_cost_engine``
     - local select, difference, magnitude, lane tree, accumulate, compare and early termination, mean term
   * - ``compensation_unit``
     - ``u_compensation_unit``
     - four-lane sums of the final offset and the scale and offset arithmetic

Engines ``0`` to ``ENGINES/2-1`` form group 0 and the others group 1.

Slots and passes
----------------

A slot is one cycle of a row stream: one window row, read once, and the phase of that row. A pass is the sequence of slots that costs a set of candidates of one step, all of which share the step's center. A candidate at vertical offset ``dy`` from the center (``dy`` from -2 to 2) reads window rows ``8+cy+dy`` to ``11+cy+dy+H``. A pass whose candidates span ``ymin`` to ``ymax`` therefore streams rows ``8+cy+ymin`` to ``11+cy+ymax+H``.

The first ``ymax-ymin+4`` rows are a top row of some candidate. For a CU 16 wide these rows are held for two slots (phase 0 carries template columns 0 to 7, phase 1 columns 8 to 15), and the remaining ``H`` rows take one slot. For a CU 8 wide every row takes one slot. A candidate that uses a two-slot row as a left-part row adds its four samples in phase 0 only.

.. list-table:: Slots of a pass
   :header-rows: 1

   * - Pass
     - Width 16
     - Width 8
   * - center, diamond or cross pass
     - ``2*(ymax-ymin+4) + H``
     - ``(ymax-ymin+4) + H``
   * - full diamond (``ymin`` -2, ``ymax`` 2), 16 high
     - 32
     - 24
   * - cross, 16 high
     - 28
     - 22
   * - center, 16 high
     - 24
     - 20
   * - compensation pass
     - ``16 + H``
     - ``8 + H``

Each slot carries a kind. A cost pass accumulates ``|T-R|``. With IC, a step first runs a sum pass over its candidates, in which each engine accumulates ``T-R`` (the difference of the two sums), then four idle slots while each engine forms its mean term, then a mean pass that accumulates ``|T-R-m|``. The compensation pass feeds only the compensation unit and holds each top row for four slots (two for a CU 8 wide), four samples a slot.

The distance term ``dist[|x|] + dist[|y|]`` of each candidate enters the lane tree on the fourth slot of a cost or mean pass. A candidate that stops earlier has lost in any case, and a later entry only lets early termination act later.

Engine assignment and pass schedule
-----------------------------------

The candidates of a step that are not skipped are ranked in pattern order. Rank ``j`` goes to pass ``j / E`` and engine ``j mod E`` of its list, where ``E`` is ``ENGINES/2`` for a bi-predicted CU and ``ENGINES`` for a uni-predicted one. In a uni-predicted CU, engine ``e`` of group 1 is engine ``ENGINES/2 + e`` of the list. Earlier candidates thus always sit on lower engines and in earlier passes, which gives the tie order of the specification.

.. list-table:: Passes of one step
   :header-rows: 1

   * - CU
     - Sub-passes
     - Gap between sub-passes
   * - without IC
     - cost pass 0, cost pass 1, ...
     - none
   * - with IC
     - sum pass 0, mean pass 0, sum pass 1, mean pass 1, ...
     - 4 idle slots before each mean pass, none elsewhere

With eight engines a diamond step takes one pass in a uni-predicted CU and one or two in a bi-predicted one. A pass whose engines have all stopped by early termination is cut. If its slots are still being sent, the generator moves on to the next sub-pass, or stops. Slots of a cut pass that are already in flight reach only stopped engines.

Row streams, taps and local select
----------------------------------

``window_store`` addresses the L0 SRAMs with the row of group 0 and the L1 SRAMs with the row of group 1. In a uni-predicted CU both groups read the same rows, and the list of each stream is selected after the read-data registers. The select of each stream comes from a register of its own, loaded a cycle after the CU's list mask, and is placed beside the stream's multiplexers in the channel. ``row_aligner`` cuts 24 samples from column ``clamp(6+cx, 0, 12)``, which hold every column that a candidate within 2 of the center can read. An engine's candidate starts at local column ``8+x-start`` (0 to 4) of the span. Its left-part samples are span columns ``local`` to ``local+3``, top phase 0 columns ``local+4`` to ``local+11`` and phase 1 columns ``local+12`` to ``local+19``.

``template_queue`` loads the eight words of the CU's template into the template register in the eight cycles after the start, and template writes wait through ``write_ready`` meanwhile. The center pass starts in the same cycle as the first read, and template word ``k`` is in the register by the cycle in which the first slot that needs it is at the align stage, so the load adds no cycles to a CU. Each group has a shift register of nine 8-sample stages. Stage ``2k`` is tap ``k``, which carries template row ``t0+2-k`` for candidates at ``dy = k-2``, where ``t0`` is the template row of a candidate at ``dy = 0`` in the current slot. A new template row enters at the tap of the pass's lowest ``dy`` (the taps before it are unused in that pass), always starting with row -4. During two-slot rows the register moves one stage a slot, so an odd stage holds the other half of the row ahead of it. During one-slot rows it moves two stages a slot. Each engine takes the tap of its own ``dy``.

Cost engine
-----------

.. list-table:: Engine stages
   :header-rows: 1

   * - Stage
     - Work
   * - align
     - lane plan from ``t0``, the engine's ``dy`` and the phase: top, left or unused, and the span offset of the eight samples
   * - select
     - transport of the span and taps, local select of eight reference samples and the tap of the candidate's row
   * - difference
     - ``T - R - m`` per lane as one three-input add (the mean term is stored negated), inversion of negative values
   * - tree
     - carry-save tree of eight lanes and the distance term, the eight plus-one corrections in the free carry bits, final add
   * - accumulate
     - ``acc + v``, ``acc + v - best`` and the stop decision in one cycle

The accumulator is 19 bits and holds ``T-R`` sums in two's complement during a sum pass. ``best`` is the cost of the step's center, the best cost known when every pass of the step starts, so an engine stops when its partial cost reaches it (``CTRL`` bit 0 set, diamond and cross steps only). After the last slot of a sum pass the engine forms ``m = (D*rmean + 2^15) >> 16`` in two cycles: ``D*683`` and ``D`` are registered, then the rounded shift for the CU's size is selected and negated.

Step loop
---------

The table gives the cycles of the RTL from the last accumulate of a step (cycle 0) to the first accumulate of the next step of the same list. Cycle 0 is the last slot of the step's last cost pass at the accumulate stage, or the cycle in which its last engine stops.

.. list-table:: Step loop
   :header-rows: 1

   * - Cycle
     - Work
     - Unit
   * - 0
     - last accumulate, cost and stop flag registered
     - ``cost_engine``
   * - 1
     - pass end detected, least cost of each group with every pair of engines compared at once
     - ``step_controller``
   * - 2
     - group winners against the running best (strictly less), pattern position of the winner registered
     - ``step_controller``
   * - 3
     - decision: the prepared next step of the winner is selected and its first slot loaded into the slot generator
     - ``step_controller``
   * - 4
     - first row address at the SRAM inputs, captured by the macros
     - ``window_store``
   * - 5
     - SRAM read, bank select, read-data register
     - ``window_store``
   * - 6
     - list select and span alignment, tap update, lane plan
     - ``row_aligner``, ``template_queue``, ``cost_engine``
   * - 7
     - transport to the engines and local select
     - ``cost_engine``
   * - 8
     - difference and magnitude
     - ``cost_engine``
   * - 9
     - lane tree
     - ``cost_engine``
   * - 10
     - first accumulate of the next step
     - ``cost_engine``

The per-engine parameters of a pass (``pass_active``, ``pass_dy``, ``pass_local``) are computed in cycles 4 and 5 and change just before the pass's first slot reaches the align stage. They are held while the pass's slots are at that stage, and the next pass of the step may follow without a gap. The distance terms are computed one engine a cycle from cycle 6 and reach the engines before the fourth slot's tree stage.

Decision and visited map
------------------------

Each search machine keeps the center, its cost, the step kind (center, diamond or cross), the skip mask of the current step and a 17 x 17 visited map. The map is held in two banks of even and odd rows. After each decision a sweep marks the step's candidates and cuts the 9 x 9 neighbourhood of the new center out of the map, two rows a cycle, one from each bank, with points outside ±8 marked as visited. It ends six cycles after the decision.

From the 9 x 9 cut the machine prepares, for each of the nine possible winners (the center and eight diamond points), the next step's kind, skip mask, first row, span start and row range of its first pass. These values are registered two cycles after the sweep, eight cycles after the decision and so before the earliest possible next decision, ten cycles after it. The decision in cycle 3 is then a one-hot selection by the winner. A diamond step with no candidate left (every point visited) ends at once with the center as winner.

.. list-table:: Winner and next step
   :header-rows: 1

   * - Current step
     - Winner
     - Next step
   * - center
     - (0, 0)
     - diamond around (0, 0)
   * - diamond
     - center
     - cross around the center
   * - diamond
     - a point on the ±8 boundary
     - cross around that point
   * - diamond
     - another point
     - diamond around that point
   * - cross
     - any
     - result, then compensation for an IC list


Compensation and bank release
-----------------------------

After the cross step of an IC list, the list's machine requests the compensation unit, which serves the lists one at a time, L0 first. The compensation pass streams the final offset's rows on the list's group. The unit takes four reference samples from the span and four template samples from tap 2, forms the four squares and the four products in halves of the second factor, sums them through a carry-save tree, and accumulates ``Sx``, ``Sy``, ``Sxx`` and ``Sxy``. Its final steps then run over 22 cycles through one shared 18 x 9 multiplier of two cycles: ``Sx*Sy``, ``Sx*Sx``, ``num`` and ``den``, the bit length and shift, the reciprocal table entry, ``scale`` and ``offset``.

.. list-table:: Bank and template release
   :header-rows: 1

   * - Event
     - Condition
   * - ``bank_release`` of a list without IC
     - the cycle after its cross decision, when every read of the bank has been sent
   * - ``bank_release`` of an IC list
     - the cycle after the last slot of its compensation pass is sent
   * - ``tpl_release``
     - the cycle after the eighth template word is read
   * - ``start_ready``
     - both machines idle, the compensation unit idle and the template load over

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gated registers
     - Enable
   * - engine datapath (select to accumulate, mean and distance registers)
     - a slot of the engine in any stage, the mean term cycles, or a distance write
   * - row aligner span register
     - a slot of its group at the align stage
   * - compensation unit datapath
     - from the start of a compensation pass to its result

Control flops (stage valid bits, stop flags) run on ``clk``.

Observation points
------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``u_step_controller.step_cost_done[1:0]``
     - 1 for one cycle per list in the cycle in which the last cost of a step (center, diamond or cross) is registered: the last slot of the step's last cost pass at the accumulate stage, or the last engine stopping. It drives nothing and is removed by synthesis.
   * - ``gen_engine[i].u_cost_engine.first_acc``
     - 1 in the cycle of the engine's first accumulate of a pass in which it has a candidate, sum passes included
   * - ``gen_engine[i].u_cost_engine.acc_list``
     - the list the engine serves in the current CU

Interfaces between the compute units
------------------------------------

.. list-table:: Slot at the align stage, one set per group
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``slot_valid``
     - 1
     - a slot of the group is at the align stage
   * - ``slot_first``, ``slot_last``
     - 1
     - first and last slot of a sub-pass
   * - ``slot_distance``
     - 1
     - the slot that carries the distance term
   * - ``slot_kind``
     - 2
     - 0 cost, 1 mean, 2 sum, 3 compensation
   * - ``slot_row``
     - 6
     - template row ``t0`` of a candidate at ``dy = 0``, two's complement
   * - ``slot_phase``
     - 2
     - slot within a held row
   * - ``slot_single``
     - 1
     - the row takes one slot
   * - ``slot_entry``
     - 3
     - tap at which a new template row enters, ``ymin+2``
   * - ``slot_start``
     - 4
     - span start column

.. list-table:: Pass parameters and engine results
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pass_active``, ``pass_dy``, ``pass_local``
     - 1, 3, 3 per engine
     - the engine has a candidate in the pass, its ``dy`` and its local span column
   * - ``pass_best``, ``pass_early``, ``pass_list``
     - 19, 1, 1 per group
     - center cost of the step, early termination allowed, list of the group
   * - ``init_write``, ``init_value``
     - 1 per engine, 13 per group
     - distance term write
   * - ``engine_cost``
     - 19 per engine
     - accumulator, read the cycle after a pass ends
   * - ``engine_stopped``, ``engine_stopping``
     - 1 per engine
     - the engine has no live candidate in the pass at the accumulate stage, and its next value

Performance
-----------

The cycle figures come from simulation of the RTL with the reference model's cases, streams always valid and results always ready. The loop estimate comes from a synthesis of the RTL to ASAP7 RVT cells at the slow corner, timed without placement or wires, and the last row from the routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - workload, cycles per CU, ``ENGINES = 8``
     - 288 in signoff-3 (uni-predicted 160, uni-predicted IC 400, bi-predicted 213, bi-predicted IC 538)
   * - workload, cycles per CU, ``ENGINES = 6`` and ``4`` (Engine count record, RTL before commit fa0b88a)
     - 326 and 388
   * - worst step latency, every case run without backpressure (Verification, Step latency)
     - 10 cycles, and the latency step of signoff-3 passed
   * - accumulate, compare and terminate loop, estimated slack at 941 ps
     - +170 ps
   * - the same loops on the routed layout at SS, extracted (signoff-3)
     - +125.4, +53.4 and +299.8 ps
