KARAWANKS-TMR interface
=======================

The block has one core clock domain (``clk``) for the streams, commands, results and all computation, and one fabric clock domain (``hclk``) for the AHB-Lite registers. Every port is registered at the boundary, and every ready output comes from a flip-flop, so no combinational path joins an input to an output.

Ports
-----

All signals are active high unless the name ends in ``_n`` or the AHB-Lite standard says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released on an ``hclk`` rising edge
   * - ``win_tdata``
     - in
     - 128
     - ``clk``
     - reference window beat
   * - ``win_tvalid``, ``win_tlast``
     - in
     - 1
     - ``clk``
     - AXI4-Stream valid and last
   * - ``win_tready``
     - out
     - 1
     - ``clk``
     - AXI4-Stream ready
   * - ``tpl_tdata``
     - in
     - 128
     - ``clk``
     - template beat
   * - ``tpl_tvalid``, ``tpl_tlast``
     - in
     - 1
     - ``clk``
     - AXI4-Stream valid and last
   * - ``tpl_tready``
     - out
     - 1
     - ``clk``
     - AXI4-Stream ready
   * - ``cmd_data``
     - in
     - 64
     - ``clk``
     - command word
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - command ready
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result word
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result ready
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - HSELx
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - HADDR[11:0]
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - HTRANS
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - HWRITE
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - HSIZE
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - HREADY of the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - HREADYOUT
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - HRESP (0 OKAY, 1 ERROR)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - HRDATA
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs, driven low until the chains are stitched

Sample format
-------------

A sample is a 10-bit unsigned luma value. A 128-bit beat carries twelve samples. Sample ``i`` of a beat lies in bits ``10*i+9`` to ``10*i``, so bits 119:0 hold samples and bits 127:120 are sideband.

Reference window stream
-----------------------

A window is 36 rows of 36 samples for one list of one CU. The CU's origin is at window row 12, column 12, and the window covers every offset within ±8 of it. Rows are sent from row 0 to row 35, each as three beats: columns 0 to 11, 12 to 23 and 24 to 35. A window is therefore 108 beats, and ``win_tlast`` is 1 on beat 108 only.

Bit 120 of every beat gives the window's list (0 for L0, 1 for L1). Bits 127:121 must be 0 and are ignored. The list is taken from the window's first beat.

Windows of one list must be sent in the order of the commands that use that list. A bi-predicted CU may send its L0 and L1 windows in either order or interleaved by whole windows, but no window may be sent before every window of the CUs two or more commands earlier. A window may be sent before or after its command, but a source must never wait for a window to be accepted before sending an earlier command. The block stores up to two windows per list: the one that the current CU is searching and the next one. Each stream has an input buffer of two beats. When the next window of a list has no free bank, its beats wait in the block's input buffer and ``win_tready`` falls, so a window for the other list waits behind it.

The block counts beats. A window ends after its 108th beat whatever ``win_tlast`` says, and each beat whose ``win_tlast`` disagrees with the count increments the window framing error counter (register ``FRAMING``).

Template stream
---------------

A template is 128 samples, sent as eleven beats of twelve samples with ``tpl_tlast`` on the eleventh. The last beat carries samples 120 to 127 in bits 79:0, and the rest of it is ignored, as are bits 127:120 of every beat. The 128 samples fill eight words of sixteen samples, in order:

.. list-table::
   :header-rows: 1

   * - Word
     - Samples
     - Content
   * - 0 to 3
     - 0 to 63
     - template rows -4 to -1 above the CU, columns 0 to 15
   * - 4 to 7
     - 64 to 127
     - template rows 0 to 15 left of the CU, four rows per word, columns -4 to -1 of each row

Word ``4+j`` holds rows ``4j`` to ``4j+3`` in that order, each as columns -4, -3, -2, -1. Columns 8 to 15 of the top rows are ignored for a CU 8 wide, and words 6 and 7 are ignored for a CU 8 high, but the template is always eleven beats. One template is sent for every command, in command order, whatever its list mask. The block holds up to eight templates that have not yet been used. The same framing rule applies as for windows, with eleven beats, and disagreements increment the template framing error counter.

Commands
--------

A command starts one CU. The command queue accepts a command when it has room and the core holds a valid configuration (see Resets). The command queue holds four commands that have not started.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - returned with each result
   * - 17:16
     - ``size``
     - 0: 8x8, 1: 8 wide and 16 high, 2: 16 wide and 8 high, 3: 16x16
   * - 18
     - ``l0``
     - list 0 active
   * - 19
     - ``l1``
     - list 1 active
   * - 20
     - ``ic``
     - illumination compensation
   * - 63:21
     - reserved
     - ignored

A CU starts when its command, its template and a complete window for each active list are present. A command with neither list active consumes its template and produces no result.

Results
-------

The block returns one beat for each active list, in command order, and within a CU the L0 beat before the L1 beat. Once ``res_valid`` is 1, it and ``res_data`` hold until the beat is accepted. The sources of the other core ports must likewise hold a beat or command until it is accepted, as AXI4-Stream requires.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - the command's tag
   * - 16
     - ``list``
     - 0 for L0, 1 for L1
   * - 21:17
     - ``dx``
     - horizontal offset, two's complement, -8 to 8
   * - 26:22
     - ``dy``
     - vertical offset, two's complement, -8 to 8
   * - 45:27
     - ``cost``
     - cost of the offset, unsigned
   * - 52:46
     - ``scale``
     - compensation scale, unsigned with 5 fractional bits, 32 without IC
   * - 63:53
     - ``offset``
     - compensation offset, two's complement, 0 without IC

The values are those of the reference model for the command, its window and template, and the distance table and control values applied when the CU started.

Registers
---------

The registers are a 4 KB AHB-Lite slave on ``hclk``. Every transfer completes with no wait state. A transfer whose size is not a word (``ahb_hsize`` other than 2) or whose address is not word aligned gets a two-cycle ERROR response and has no effect. Addresses not listed read as zero and ignore writes. ``ahb_htrans`` values IDLE and BUSY, and ``ahb_hsel`` low, give an OKAY response with no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x544D5201
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0: early termination enabled (staged)
   * - 0x008
     - ``COMMIT``
     - RW
     - 0
     - write 1 to bit 0 to commit ``CTRL`` and ``DIST``, read bit 0 as commit pending
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bit 0: core configured, bit 1: commit pending, bit 2: core busy (a command queued, a CU started and not finished, or a result beat waiting)
   * - 0x010
     - ``FRAMING``
     - RO
     - 0
     - bits 15:0 window framing errors, bits 31:16 template framing errors
   * - 0x020
     - ``DIST01``
     - RW
     - 0x00040000
     - bits 11:0 entry 0, bits 27:16 entry 1 (staged)
   * - 0x024
     - ``DIST23``
     - RW
     - 0x000C0008
     - entries 2 and 3 (staged)
   * - 0x028
     - ``DIST45``
     - RW
     - 0x00140010
     - entries 4 and 5 (staged)
   * - 0x02C
     - ``DIST67``
     - RW
     - 0x001C0018
     - entries 6 and 7 (staged)
   * - 0x030
     - ``DIST8``
     - RW
     - 0x00000020
     - bits 11:0 entry 8 (staged)
   * - 0x040
     - ``CU_COUNT``
     - RO
     - 0
     - CUs completed: the last result beat accepted, or started with no active list
   * - 0x044
     - ``STEP_COUNT``
     - RO
     - 0
     - diamond steps begun, over all lists

Unused bits read as zero. A read returns the value of every write completed before it, including one in the cycle just before. The reset distance table is ``4*k`` for entry ``k``.

Staged values and commit
~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL`` and the ``DIST`` registers are staged. A write changes only the staged copy, which the core never reads. A write of 1 to ``COMMIT`` bit 0 copies every staged value into the committed copy in the same cycle and sets the commit pending bit. The committed copy is sent to the core as one snapshot, held stable until the core has taken it.

The core applies a snapshot only between CUs. A CU uses the values that were applied when its search started, so every CU uses one complete table. The pending bit clears once the core has applied the latest committed copy. A command that is accepted after software reads the pending bit as 0 therefore uses the new values. A commit while another is pending replaces it, and the pending bit then clears when the newer copy has been applied.

The early-termination bit changes only the number of cycles. Results are the same with it set or clear.

Counters
~~~~~~~~

``FRAMING``, ``CU_COUNT``, ``STEP_COUNT`` and ``STATUS`` bits 0 and 2 are kept in the core domain and copied to ``hclk`` continuously. A read returns a copy that is at most 32 ``hclk`` cycles old. For 400 ``clk`` cycles after either reset ends they may still show values from before it. The counters clear on ``rst_n`` and wrap at their width.

Resets
------

``rst_n`` is asserted asynchronously and released synchronously inside the block. It must stay low for at least 16 ``clk`` cycles. ``hresetn`` must stay low for at least 4 ``hclk`` cycles and is released on an ``hclk`` rising edge. ``hresetn`` may be asserted at any time and acts from the next ``hclk`` rising edge. The minimum reset lengths hold for an ``hclk`` period of more than 2 and less than 3.25 ``clk`` periods. The two resets may be applied in any order and may overlap.

``win_tready``, ``tpl_tready``, ``cmd_ready`` and ``res_valid`` fall to 0 within three ``clk`` cycles after ``rst_n`` falls, when the synchronized reset arrives, and stay 0 until the core is out of reset. A partner must therefore stop transferring on its own ``rst_n``. While ``hresetn`` is low, the slave gives OKAY responses with ``ahb_hrdata`` of zero and ignores transfers.

A reset of the core alone (``rst_n``) clears the command queue, every stored window and template, the search in progress, the results not yet accepted, the framing errors and the counters. Registers keep their values. After ``rst_n`` rises the core asks for the committed copy, and ``cmd_ready`` stays low until it has arrived. The streams accept beats as soon as their logic is out of reset. The partners of every core port must restart with ``rst_n``: the first beat accepted on each stream after the reset starts a new window or template, the first command accepted is the first CU, and a result beat that was not accepted before the reset is lost.

A reset of the fabric alone (``hresetn``) returns every register to its reset value. A commit that is pending at that moment is applied whole or not at all. The core keeps the values it has applied and goes on working. Counter reads show the core's counts again once the copy has run. A transfer in the first ``hclk`` cycle after ``hresetn`` rises is served normally.

With both resets, the core is configured with the reset values once both are released.

Ordering rules
--------------

- A register write during a CU changes only staged values, so it never affects the CU in progress. A commit during a CU takes effect at the next CU that starts.
- A template that arrives while the template memory is being read for the next CU waits behind ``tpl_tready`` for those eight reads.
- A command whose windows are still arriving, or whose list's bank is still owned by the previous CU, waits in the queue. Commands are served strictly in order.
- A window that arrives before its command is stored if its list has a free bank, and otherwise waits behind ``win_tready``.
