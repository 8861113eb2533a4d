Clock domains and crossings
===========================

The block runs on two asynchronous clocks. ``clk`` (941 ps) clocks the streams, the command queue, the computation, the results and every counter. ``hclk`` (2.5 ns) clocks only ``ahb_regs``, which holds the staged and committed register copies and a copy of the core's status. Three signals cross between the domains, and ``rst_n`` enters through a synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Width
     - Mechanism
   * - configuration snapshot (``CTRL`` bit 0 and the nine ``DIST`` entries)
     - ``hclk``
     - ``clk``
     - 109
     - ``cdc_handshake``
   * - status snapshot (configured, busy, framing counts, ``CU_COUNT``, ``STEP_COUNT``)
     - ``clk``
     - ``hclk``
     - 98
     - ``cdc_handshake``
   * - core needs configuration
     - ``clk``
     - ``hclk``
     - 1
     - ``sync_2ff``
   * - ``rst_n``
     - port
     - ``clk``
     - 1
     - ``reset_sync``

Every synchronizer is two plain flip-flops, and the first feeds only the second. The reset synchronizer has a third plain flip-flop behind these two (see Resets). The multi-bit data of a handshake is never synchronized. It is held stable by the protocol, so its paths are bounded by a maximum delay of one ``clk`` period and need no hold check. In the analysis below a synchronizer passes a change within three edges of its receiving clock, because a first stage that samples the change in its aperture may resolve to the old value.

Handshake protocol
------------------

``cdc_handshake`` is a four-phase request and acknowledge handshake.

#. The source captures ``src_data`` into a holding register when ``src_valid`` is 1 and ``src_busy`` is 0, and raises the request. ``src_busy`` stays 1 from this capture until the protocol is idle again.
#. The destination sees the request through ``sync_2ff``. When its acknowledge is 0 and ``dst_ready`` is 1, it copies the holding register into its own register, pulses ``dst_valid`` for one cycle and raises the acknowledge. ``dst_data`` then holds the snapshot until the next delivery.
#. The source sees the acknowledge and drops the request.
#. The destination sees the request low and drops the acknowledge.
#. The source sees the acknowledge low and clears ``src_busy``.

The holding register changes only while the destination cannot be copying it, so a snapshot arrives whole. It has no reset, so a source reset in mid-transfer cannot alter a snapshot that the destination is about to copy.

A reset of either side clears its request or acknowledge. The source leaves reset with ``src_busy`` set and clears it only once it sees the acknowledge low. The destination leaves reset unable to deliver until it has seen the request low. A request that it sees high before that was raised before or during its reset, so it is acknowledged without delivery and the source completes normally. This keeps a snapshot captured before a core reset from configuring the core after it. A snapshot is therefore delivered whole, or not at all, and never twice.

Configuration path
------------------

A write of 1 to ``COMMIT`` copies the staged values into the committed copy and sets the pending bit. ``ahb_regs`` starts a send of the committed copy whenever a commit has not yet been sent or the core asks for configuration, and the handshake is idle. A send counts as current when no commit followed its start. The pending bit clears when a current send ends while the core no longer asks, which means that the core has applied that copy.

``cu_sequencer`` raises ``cfg_ready`` only in cycles in which no CU is offered to the compute units or being searched, and no start is offered in the cycle after it, in which the snapshot may arrive. The applied table is the destination register of the handshake, so it changes only in that window. After each CU, once the compute units have returned all of its results, one such window is opened before the next CU is offered, so a commit takes effect at a CU boundary even under continuous traffic.

After a core reset, ``cfg_loaded`` is 0, so the core asks for configuration. ``cmd_ready`` stays 0 until the core has applied a snapshot whose request it saw rise after the reset, so the first command uses every commit made before ``rst_n`` rose.

Status path
-----------

The status handshake runs continuously. The source captures the core's status whenever the handshake is idle, and ``ahb_regs`` reads the destination register. One round trip takes at most six ``hclk`` and seven ``clk`` cycles, about nine ``hclk`` cycles, and a copy is shown from about four ``hclk`` cycles after its capture until the next one arrives. A counter read is therefore at most about 13 ``hclk`` cycles old, within the 32 that the interface allows. Until the first copy after ``hresetn`` arrives, the status registers read zero.

Resets
------

``rst_n`` passes ``reset_sync``, whose core reset is high from the third ``clk`` edge at which ``rst_n`` is low until the third edge at which it is high. Its early reset is the second stage, which leads the core reset by one edge and is used only by the flip-flops that drive core ports. ``hresetn`` is released on an ``hclk`` edge, so ``ahb_regs`` uses it directly as a synchronous reset and serves a transfer in the first cycle after it rises. No flip-flop in the block has an asynchronous reset, and every clock gate is open while its reset is high.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect in its own domain
     - Effect on the other domain
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - clears the command queue, the window banks, the template slots, the search, the results not yet accepted and the counters, and marks the applied configuration invalid
     - the core asks for the committed copy, the status copy shows the cleared counters once it has run
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles
     - returns every register and the committed copy to its reset value, and clears the pending bit and the status copy
     - none, since a snapshot in flight is applied whole or not at all and the core keeps its applied values
   * - both
     - both of the above
     - as above
     - the core is configured with the reset values once both are released

While the synchronized core reset is high, ``win_tready``, ``tpl_tready``, ``cmd_ready`` and ``res_valid`` are 0. Each of them comes straight from a flip-flop that clears on the early reset, so it falls on the edge on which the core reset rises. It can rise in the first cycle after the core reset falls, when the logic behind the port is already out of reset. Note that ``rst_n`` reaches the logic three ``clk`` edges after it falls, so the partners of the core ports must be held by ``rst_n`` themselves during those edges. While ``hresetn`` is low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and ``ahb_hrdata`` is zero.

Minimum lengths
~~~~~~~~~~~~~~~

Every register of the block clears in one edge of its reset, so the lengths are set by the two handshakes. The binding case is a source reset that drops a request which the destination has just seen. The destination may still deliver on it for three of its edges and drops its acknowledge one edge later, so the acknowledge is low for good at most four destination periods after the reset began. The source must see that low value at its first edge out of reset. Its synchronizer shows a value that was stable two source periods earlier, so a source reset of ``L`` cycles suffices when

``4 T_dst < (L - 2) T_src``

.. list-table::
   :header-rows: 1

   * - Handshake
     - Source reset
     - ``4 T_dst``
     - ``(L - 2) T_src``
   * - configuration
     - ``hresetn``, ``L`` = 4, ``T_src`` = 2.5 ns
     - 3.76 ns
     - 5.0 ns
   * - status
     - ``rst_n``, ``L`` = 15, ``T_src`` = 0.941 ns
     - 10.0 ns
     - 12.2 ns

For ``rst_n`` the synchronized reset lasts at least 15 edges of the 16 cycles, because the asynchronous ``rst_n`` may be caught one edge late when it falls. The early and the core reset are the same pulse delayed by two and three edges, so the third stage delays the core reset without shortening it. A destination reset sets no such bound, since a destination that has not seen the request low after its reset never copies the holding register.
