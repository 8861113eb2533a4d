Build of every stage with the SRAM's checks derated (rebuild-2)
===============================================================

rebuild-2 is ``make signoff`` of every stage from the RTL (the default) on a fresh clone of commit 3b990a0 with an empty ``build/`` (a link to an empty folder under ``/var/cache``), started on 2026-12-29 at 14:42 with 8 threads for the flow. Commit 3b990a0 is the first at which the archive's self-test compares with the committed archive's own layout in place of ``build/flow/6_final.odb``. It is a development run, not a release: its layout is a new one, built from the RTL by one commit, and it was not archived. Release 1.2's layout stays the archive in ``release/``.

Its purpose was to see whether a build of every stage signs off at the current commit, with the SRAM's setup and hold times derated in every stage, and whether the archive's self-test passes when the final layout is not the archived one.

Result
------

``build/signoff-steps`` of the run::

    signoff: build passed (13565 s)
    signoff: views passed (555 s)
    ...
    signoff: archive-open passed (3 s)
    signoff: archive-check-selftest passed (114 s)
    ...
    signoff: eco-join-selftest passed (43 s)
    signoff: 27 passed, 0 failed
    verdict: SIGNOFF PASS tmr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record, exit 0

The lock item had nothing beside the clone to compare; the CI run compares the lock. The command wrote its figures to the clone's ``runs/signoff.csv`` (``--record``); the committed ``runs/signoff.csv`` keeps release-1.2b's figures, which are those of the released layout.

Stage times, from the build folder's files: synthesis to placement 6 minutes, the clock tree 5, the routing stage 2 h 31 min (global route and its repairs 56 minutes, detailed route 95 minutes), the ECO stage 54 minutes (its second part, the buffers and the detailed route of 36 changed nets, 41 minutes, with no DRT-1231 stop), finishing 1 minute; 3 h 46 min for the layout, 9 minutes for the views, 41 minutes for the sign-off command, and the project's checks ending 80 minutes after the views, at 19:58 (5 h 16 min in all).

The routing stage
-----------------

::

    route: global, repaired last slow: setup 22.0 ps, tns 0.0 ps, hold 24.2 ps, hold tns 0.0 ps
    route: global, repaired last fast: setup 168.4 ps, tns 0.0 ps, hold 2.4 ps, hold tns 0.0 ps
    route: 0 violations after detailed routing
    route: detailed, extracted slow: setup 18.8 ps, tns 0.0 ps, hold 13.7 ps, hold tns 0.0 ps
    route: detailed, extracted fast: setup 190.8 ps, tns 0.0 ps, hold -0.9 ps, hold tns -0.9 ps

Every line up to the last repaired global route is the same as rebuild-1's (c74f2ef, which has the same flow), as the stages before the detailed route repeat at a fixed thread count. The detailed route differs: +18.8 ps of setup at SS here against +22.6 ps in rebuild-1, 3.2 ps under the route that the router followed (rebuild-1: 0.6 ps above it), so the routing stage's correlation target held in this build too.

The ECO stage
-------------

::

    eco: clock clk, 11706 clock pins, skew 81.6 ps at the slow corner before, 46.7 ps after 22 flavour swaps of tree cells (411.7 to 458.5 ps), target 45.0 ps
    eco: func, 6 cells slowed for hold, hold 6.0 ps fast, 20.3 ps slow
    eco: threshold recovery, 6000 LVT cells now RVT, 9335 put back, setup 25.7 ps, hold 6.0 ps
    eco: 6032 threshold swaps made in the routed database, every wire kept
    eco join: 13 cut ends on pins joined on 12 nets, 1 pins still with a cut end on their shape
    eco cells: 18 buffers added, 0 pins over 90% of the slew limit, 0 over 90% of the capacitance limit
    eco cells: buffered, estimated fast: setup 192.4 ps, tns 0.0 ps, hold 7.8 ps, hold tns 0.0 ps
    eco cells: 36 nets to route again, 0 of them for the routing stage's markers
    eco cells: 0 markers and 0 unrouted nets after detailed routing
    finish slow: setup 25.6 ps, tns 0.0 ps, hold 20.1 ps, hold tns 0.0 ps
    finish fast: setup 192.2 ps, tns 0.0 ps, hold 7.8 ps, hold tns 0.0 ps

Of the 18 buffers, 8 mend hold on register paths, 5 on input paths as the command reads them, and 5 split nets whose slew was over 288 ps.

Main figures
------------

``report.json`` of the command::

    setup_slack_func_SS_ns=0.025598    hold_slack_func_SS_ns=0.020082
    setup_slack_func_TT_ns=0.170342    hold_slack_func_TT_ns=0.013774
    setup_slack_func_FF_ns=0.217392    hold_slack_func_FF_ns=0.007775
    setup_slack_shift_SS_ns=0.235307   hold_slack_shift_SS_ns=0.013016
    setup_slack_shift_TT_ns=0.40838    hold_slack_shift_TT_ns=0.010852
    setup_slack_shift_FF_ns=0.510346   hold_slack_shift_FF_ns=0.007705
    clock_slew_ps=21.183  clock_skew_ns=0.046788  clock_latency_ns=0.399994  port_skew_ns=0.020171
    placed_cells=124061  cell_area_um2=15553.3  utilisation_pct=58.72  wire_length_um=877554
    router_violations=0  drc_violations=0  drc_stock_markers=68962
    power_mw=78.12 (macro_power_mw=37.12, clock_power_mw=13.37, leakage_power_mw=1.24)
    ir_drop_pct=1.429 (10.00 mV)
    lines_percent=99.85  branches_percent=99.69  mutants 90% and 85% (control)
    synth_cells=107866

The worst hold at FF is +7.7 ps in the shift mode, at ``gen_engine[7].u_cost_engine.scaled[15]``'s register from the input ``scan_en``, and +7.8 ps in the func mode, between two registers of ``u_window_store.list_data1``. The template SRAM's ``addr_in[4]``, the worst endpoint of the released layout at +6.1 ps, is not the worst here.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2b (the released layout)
     - rebuild-2 (this run)
     - Target
   * - setup at SS
     - +24.9 ps
     - +25.6 ps
     - at least +17.0 ps
   * - hold, func SS, TT and FF
     - +20.3, +15.0, +6.1 ps
     - +20.1, +13.8, +7.8 ps
     - at least 0, and 6 ps kept for the chip
   * - hold, shift SS, TT and FF
     - +14.8, +11.0, +6.1 ps
     - +13.0, +10.9, +7.7 ps
     - at least 0, and 6 ps kept for the chip
   * - clock skew
     - 45.3 ps
     - 46.8 ps
     -
   * - power on the workload
     - 78.11 mW
     - 78.12 mW
     -
   * - IR drop
     - 1.44%
     - 1.43%
     -
   * - cells, cell area
     - 124,053, 15,553.4 um²
     - 124,061, 15,553.3 um²
     -
   * - wire length
     - 876,784 um
     - 877,554 um
     -

What it shows and what it does not
----------------------------------

A build of every stage at 3b990a0 signs off, with the SRAM's checks derated from the placement on and the archive's self-test passing on a final layout that is not the archived one. The hold kept for the chip is met with 1.7 ps to spare at FF in this build, against 0.1 ps on the released layout; one build does not show how far that varies from build to build. The layout of this run was not archived and is not a release: release 1.2 remains the archived layout signed off by release-1.2b. The run's GDS, SPEF, netlist and views were not compared with release 1.2's.
