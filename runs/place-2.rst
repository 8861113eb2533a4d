place-2: timing met, and the floorplan check finds four faults
==============================================================

With the reworked compute RTL (111,319 cells) the same flow met setup at the slow corner in functional mode. Setup repair started from -335 ps, mostly long wires to ``u_row_aligner0.aligned``, and ended above its 10 ps margin.

::

    4_place: cells 113447, cell area 14353.9 um2, slvt 0.5%, wns 0.0 ps, tns 0.0 ps, hold -11.5 ps
    u_template_queue.gen_taps[0].stage[0][32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  884.76  875.10    9.66 (MET)

The first run of the floorplan check on this database failed in four places.

.. list-table::
   :header-rows: 1

   * - Check
     - Found
     - Cause and fix
   * - supply pins
     - 4,276 unconnected
     - buffers added by port buffering and repair had no VDD or VSS; placement now runs ``global_connect`` before it saves
   * - shift mode, ``check_setup``
     - 6,159 unconstrained endpoints
     - with ``scan_en`` at 1 each clock gate passes no rising edge in OpenSTA, because the kit's falling arc carries the condition ``(ENA) + (!ENA * SE)``; the flow now reads a copy of each register library without that condition
   * - keep-out
     - VDD and VSS pins inside
     - the check took the bounding box of each supply pin, which spans the keep-out; it now tests each pin shape
   * - scan chains
     - eight chains of 1,461 to 1,465 flops
     - 11,694 flops on ``clk`` against eight chains of at most 1,250; not fixed, see place-3

Hold is shown with ideal clocks and is not judged before the clock tree.
