place-3: repeatable placement, checks and early sign-off
========================================================

This run took the committed RTL (116,333 cells after synthesis) through the whole flow with the fixes of place-2. Setup met at the slow corner with 9.8 ps to spare, and repair added no SLVT beyond 0.3% of the cells.

::

    4_place: cells 118550, cell area 14883.3 um2, slvt 0.3%, wns 0.0 ps, tns 0.0 ps, hold -11.7 ps
    u_step_controller.gen_machine[0].best_cost[2]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_L)  875.18  865.35    9.83 (MET)

The placement stage was then run a second time from the same scan database, with 8 threads as always. It wrote a byte-identical database (SHA-256 ``5cb12fa2...``) and identical reports in 3 min 30 s.

``make place-check`` passed every item but the scan chains, and ``signoff run signoff/tmr.toml --early`` on the placed database gave SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc passing in both modes. The early run noted that ``rst_n`` is timed by its ``set_max_delay`` alone, as intended.

The chains hold 1,461 to 1,463 flops on ``clk``, against 1,250 planned, because the design has 11,695 flops on ``clk`` and the eight chains can take 10,000. This stays open: more chains would change the pin list, and the flop count is set by the RTL.

The IO placer had packed each interface's pins into a few micrometres at the middle of its edge (175 south pins within 17 um), which place-5 replaces.
