ECO on the routed database (eco-1)
==================================

Stage: ``flow/eco.tcl`` on the routed database of route-2 (commit 8131ee5 for the layout), 8 threads.

Timing on extracted parasitics
------------------------------

The routing stage repaired on global-route parasitics, which read +9.4 ps of setup slack at the slow corner. With the routed wires extracted, the same database reads 67 ps worse::

    eco: routed slow: setup -57.7 ps, tns -1766.2 ps, hold 5.9 ps, hold tns 0.0 ps
    eco: routed fast: setup 210.9 ps, tns 0.0 ps, hold -0.4 ps, hold tns -0.4 ps

All 60 worst endpoints are ``aligned`` registers of the two row aligners. The worst path runs from ``u_step_controller.mask[1]`` through twelve gates, two of them AO21x1 cells of SLVT driving 19.5 and 19.7 fF of wire with 215 ps of slew: the row aligners sit east of the inner SRAM column while the step controller's masks come from the engine area, so the wires are long, and extraction gives them more capacitance than the global-route estimate did.

Attempts
--------

1. ``repair_timing -setup -hold`` with every move: stopped with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_173340_/Y' ... found route to 1 pins, expected 10``. A database read back from disk has no global routes, which rebuffering follows. Fix: no buffering or cloning moves for setup.
2. Sizing and threshold swaps (``-sequence "sizeup,vt_swap,swap"``): 147 cells up, 43 swapped, setup +5.6 ps; the routing then stopped with ``[ERROR DRT-1231] Pin u_window_ingest.skid_data\[12\]$_DFFE_PN_/D does not have access point``, on a net that no change had touched.
3. Threshold swaps first, which keep every cell's layout, and sizing only if they do not suffice: 123 swaps and 2 cells up gave +10.1 ps; hold repair added 5 buffers, and 14 cells were new, moved or resized. The nets of the cells within 1 um of the changed cells were routed again as well (439 nets); the router stopped at the same pin.
4. On DRT-1231, the named pin's net and the nets of the cells within 1 um of it routed again (104 more nets): the second attempt passed that pin, but the router's first pass then worked through the whole block (18,135 markers at 70% of its first pass after 14 minutes), as a full detailed route would. It was stopped, since a full route takes 73 minutes (route-2).
5. Threshold swaps only, with no new cell and no resized one, so that no wire needs to change. The setup repair's threshold swaps are kept and any cell that it resized is put back; hold misses are mended by swapping one cell of the failing path at a time to the slowest flavour, kept only where the endpoint gains and setup stays met. Without a global-route session the swap crashed the tool (``Signal 11`` in ``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``); within one, the router destroyed the wires of every net on a swapped cell, and the finishing stage stopped with ``finish: 417 signal nets have no wire``.
6. As 5, with the swaps decided in the timing session and then made on a second copy of the routed database that no router watches, which keeps every wire (a swap of one cell in a plain session was seen to keep its nets' wires first). Figures of this form::

       eco: round 1, 131 threshold swaps for setup, 0 resized cells put back, setup 10.0 ps
       eco: func, 1 cells slowed for hold, hold 2.6 ps fast, 5.9 ps slow
       eco: shift, 0 cells slowed for hold, hold 2.6 ps fast, 5.9 ps slow
       eco: after slow: setup 10.0 ps, tns 0.0 ps, hold 5.9 ps, hold tns 0.0 ps
       eco: after fast: setup 210.9 ps, tns 0.0 ps, hold 2.6 ps, hold tns 0.0 ps

What follows for the next layout: the routing stage should repair with a setup margin that covers the 67 ps between its global-route estimate and extraction, so that the ECO stage is left with little or nothing.
