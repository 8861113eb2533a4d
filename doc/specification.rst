KARAWANKS-TMR specification
===========================

KARAWANKS-TMR refines the merge vectors of one luma coding unit (CU) per command by template matching, for the decoder side of an ECM-class video system. For each active reference list it searches integer offsets within ±8 samples of the signaled merge vector and returns the offset of least cost. When the CU's illumination compensation (IC) flag is set, the cost is mean-removed and the block also returns a least-squares scale and offset. The companion encoder runs the same procedure, so every result must equal that of the reference model (``model/tmr_model.py``) bit for bit.

The block is one flat ASAP7 level, ``tmr``, clocked at 1.0625 GHz (941 ps), with nine ``fakeram7_64x256`` macros. Ports, formats and registers are given in the interface document. This document gives the algorithm, the arithmetic, the schedule and the physical plan.

Algorithm
---------

Window and template
~~~~~~~~~~~~~~~~~~~

A window ``R`` is 36 x 36 samples with the CU's origin at row 12, column 12. A CU is ``W`` wide and ``H`` high, each 8 or 16. The template ``T`` is L-shaped and four samples deep. Its top part is rows -4 to -1 over columns 0 to ``W-1``, and its left part is rows 0 to ``H-1`` over columns -4 to -1. It has ``N = 4W + 4H`` samples (64, 96 or 128).

For an offset ``(x, y)``, template sample ``T(r, c)`` is compared with window sample ``R(12 + y + r, 12 + x + c)``.

Cost
~~~~

Without IC the cost of ``(x, y)`` is

``cost = sum |T - R| + dist[|x|] + dist[|y|]``

over the ``N`` template positions, where ``dist`` is the applied nine-entry distance table of 12-bit entries.

With IC each difference is reduced by a mean term ``m`` of that candidate:

``D = sum T - sum R``

``m = (D * rmean[N] + 2^15) >> 16``

``cost = sum |T - R - m| + dist[|x|] + dist[|y|]``

where ``>>`` is an arithmetic shift (floor) and ``rmean`` is the model's reciprocal table: 1024 for ``N = 64``, 683 for ``N = 96`` and 512 for ``N = 128``. Every cost fits in 19 bits.

Search
~~~~~~

The search keeps a center, its cost and a 17 x 17 visited map of the offsets already costed for this list. It starts by costing ``(0, 0)``.

A diamond step costs the points ``(0,-2)``, ``(1,-1)``, ``(2,0)``, ``(1,1)``, ``(0,2)``, ``(-1,1)``, ``(-2,0)``, ``(-1,-1)`` around the center, in that order. A point outside ±8 in either coordinate, or already visited, is skipped. The point of least cost wins, and a tie goes to the earlier point, the center being earliest. The diamond repeats until the center wins or the new center has ``|x| = 8`` or ``|y| = 8``. A diamond step is counted when it is begun, even if all its points are skipped.

One cross step follows, with the points ``(0,-1)``, ``(1,0)``, ``(0,1)``, ``(-1,0)`` and the same rules. Its winner is the list's result, with the winner's cost.

Skipping visited points changes no result, because the center's cost is never above that of a visited point and the center is always the earlier candidate. Early termination of a candidate whose partial cost has reached the best cost known at the start of its pass changes no result either, since that best belongs to an earlier candidate.

Compensation
~~~~~~~~~~~~

Without IC the result has ``scale = 32`` and ``offset = 0``. With IC the compensation unit takes the reference samples ``X`` at the final offset and the template samples ``Y`` over the same ``N`` positions and forms

``Sx = sum X``, ``Sy = sum Y``, ``Sxx = sum X*X``, ``Sxy = sum X*Y``

``num = N*Sxy - Sx*Sy``, ``den = N*Sxx - Sx*Sx``

If ``den`` is 0 the scale is 32. Otherwise, with ``k = max(0, bitlen(den) - 6)``, ``dn = den >> k`` and ``nk = num >> k`` (arithmetic):

- If ``nk < 0``, the scale is 0.
- Otherwise ``scale = min(127, (min(nk, 511) * rdiv[dn] + 2^10) >> 11)``, where ``rdiv[d] = (2^16 + d/2) / d`` in integer division, for ``d`` from 1 to 63.

The offset is

``offset = clamp(((32*Sy - scale*Sx) * rmean[N] + 2^20) >> 21, -1024, 1023)``

``Sx`` and ``Sy`` fit in 17 bits, ``Sxx`` and ``Sxy`` in 27, and ``num`` and ``den`` in 36 bits signed.

Reference model and cases
~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model is the definition of every rounding above. ``model/gen_cases.py`` writes the test cases in ``tests/cases/`` from fixed seeds, and the testbench reads them.

Throughput workload
~~~~~~~~~~~~~~~~~~~

The workload run sends 16x16 CUs, three in four bi-predicted and one in four with IC, on smooth synthetic content whose true offsets are uniform within ±3, from a fixed seed. Streams are always valid and results always ready. The bench prints ``FIGURE cycles_per_cu N``, the cycles from the first command accepted to the last result accepted over the number of CUs, and the mean number of diamond steps per list, read from ``STEP_COUNT``. The specification's limit is 320 cycles per CU with eight engines.

RTL freeze
----------

The RTL was frozen at commit a6fa834. The outline was then derived from the synthesized netlist at a starting utilization of 54%, and ``flow/floorplan.tcl`` now sets it as fixed figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 227.66 x 231.12 um, 52,618 um² (0.0526 mm²)
   * - core
     - 223.34 x 226.80 um, 50,654 um²
   * - aspect ratio
     - 1.015
   * - starting utilization
     - 54.0% (13,336.7 um² of cells in the synthesis of place-7 and place-8, and 14,004.9 um² of SRAMs)

The floorplan check holds every later placement to this outline, and the specification's die-area goal holds it to 52,618 um². From now on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message, and a change that alters the outline needs the outline above changed with it.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Checked by
   * - The row stream select (``read_source``) of each row aligner comes from a register of its own, loaded a cycle after the CU's list mask, in place of logic on the mask. Two flops are added, and cells of the synthesized netlist went from 13,336.7 to 13,178.9 um² (place-11).
     - In eco-1 and route-3 every one of the worst extracted setup paths ran from the step controller's mask registers, in the engine area, to the aligners' registers, over about 130 um of wire to the select fanout in the channel (Design review, finding C5).
     - All bench runs, the step latency check, equivalence (6 of 6) and the gate-level simulations (22 of 22) in signoff-3. The synthesized netlist holds both registers (``u_step_controller.read_source0`` and ``read_source1``).
   * - Each SRAM wrapper (``sram_64x256``) has an integrated clock gate beside the macro's clock pin, enabled by the macro's ``ce``, with its scan enable tied low. The macro does nothing on an edge without ``ce``, so no result changes. In scan shift the gate follows ``ce`` as in function, since the SRAMs are in no chain.
     - release-1.0 measured 95.5 mW on the workload, of which 54.3 mW in the SRAMs, because the kit's SRAM power model charges its clock-pin energy on every edge whatever ``ce``. Each SRAM's ``ce`` is high in 5% (template) to 38% (window banks) of the workload's cycles, which gives an expected 17.2 mW less (runs/sram-duty-1.rst).
     - All bench runs, coverage and mutants (``signoff run --only lock,design,bench,coverage,mutants``), the step latency check, the four-state simulation, and the SRAM clock check (``make sram-clock``). Equivalence and the gate-level simulations run in the release run.
   * - The step controller's ``uni`` flag, which is loaded when a CU starts, is reset to 0.
     - Design review P6 asks that each SRAM's ``ce`` be known from the first reset edge. ``uni`` selects the row valid of each engine group, which gates the list's SRAM enables, and had no reset, so in the four-state simulation the list-1 window SRAMs' ``ce`` and gated clock stayed unknown until the first CU started, although both bits that it selects are 0 after reset. A select in place of the bit index passed too, but changed lines that the step-latency check's self-test patches.
     - ``make sram-clock``, which failed without the reset and passes with it, the step-latency check and its self-test, and the checks of the row above.
