Clock tree around the SRAM wall
===============================

Stage: clock tree (``flow/cts.tcl``) on the placed database of the earlier RTL, 113,447 cells.
Latencies are at the slow corner on placement parasitics, with clock wires estimated on M5.

With the SRAMs taken as obstructions (the tree builder's default), the branch buffers that
fell over the wall were moved east of the template SRAM. The leaves in the channel then hung
on wires of about 90 um::

  clkbuf_6_34__f_clk_regs at 140346 204930 BUFx12_ASAP7_75t_L
     -> clkbuf_leaf_161_clk_regs BUFx8_ASAP7_75t_L at 49950 173340
  122.9  540.7 ^ clkbuf_leaf_161_clk_regs/Y (BUFx8_ASAP7_75t_L)

The window store registers in the channel came 65 to 115 ps after the rest of ``clk``. With
``-no_obstruction_aware`` the branch buffers are placed freely and legalized afterwards (the
largest move was 17.4 um), and they stay in the channel.

.. list-table:: Late clock arrival at the slow corner, ps
   :header-rows: 1

   * - Sinks
     - Obstruction aware
     - Free, then legalized
   * - engines (gated)
     - 426 to 475
     - 369 to 417
   * - step controller
     - 438 to 495
     - 370 to 402
   * - window store (channel)
     - 475 to 541
     - 382 to 399
   * - window ingest (west strip)
     - 437 to 494
     - 371 to 400
   * - SRAM clock pins
     - 474 to 565
     - 398 to 425
   * - all registers of ``clk``
     - 426 to 541
     - 368 to 417

The SRAM clock pins are disconnected before the tree is built, since the tree builder would
otherwise give them a macro tree of their own. Each then gets a leaf buffer beside its pin, fed
from the net above the nearest leaf of ungated registers. They still arrive 10 to 30 ps after
the registers near them, which the hold repair covers.

Not checked here: arrivals on extracted parasitics, which ``scripts/check_clocks.tcl`` reads
from the final layout.
