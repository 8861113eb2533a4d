Hold at FF: the ECO's guard, on the release-1.1 layout (eco-6)
==============================================================

Release run release-1.1 (commit 9f7ae13) signed off with hold at FF of +5.7 ps in both modes, 0.3 ps short of the 6 ps that the ECO keeps for the chip's flat timing, while the ECO's own reading after its buffers had been +6.1 ps. This run traces where the 0.4 ps went, changes the ECO once (commit b7e541a) and repeats ``make signoff`` from the ECO stage on, on release-1.1's routed database.

Trace
-----

Ad hoc OpenROAD sessions of 2 to 4 threads, whose scripts are not kept in the repository, read the worst FF hold endpoint of release-1.1, the template SRAM's ``u_template_queue.u_template_memory.u_macro/addr_in[2]``, in the two states that matter, with the flow's functional SDC and propagated clocks:

- the ECO's view: ``5_eco_swaps.odb`` with the routing stage's extraction (``5_route.spef``), as ``flow/eco_cells.tcl`` reads it before adding buffers;
- the final view: ``6_final.odb`` with ``6_final.spef``, the extraction that the sign-off command also reads.

A session with the fast corner alone and a session with both corners gave the same final figure, 5.68 ps, which is the command's ``hold_slack_func_FF_ns`` of 0.005685. The path, read at the fast corner::

                                  ECO's view   final view
    launch clock at read_word[2]    236.48       236.30 ps
    data arrival at addr_in[2]      334.54       334.37 ps
    capture clock at the SRAM clk   274.69       275.52 ps
    clock reconvergence pessimism    -4.86        -4.84 ps
    library hold time (typical)      50.00        50.00 ps
    slack                             6.72         5.68 ps

The data path's cells and wires read the same in both. The capture clock arrived 0.83 ps later and the launch 0.18 ps earlier: the clock nets from the ``clk`` port down read slightly different loads on the final extraction (the port's own net 3.24 fF in the ECO's view, 3.27 fF in the final one), after the ECO's 89 changed nets were routed again beside them. The endpoint read 6.72 ps in the ECO's view, above the 6 ps target, so it got no buffer, and ended 1.04 ps lower. Which neighbouring wires changed each clock net's load was not traced net by net.

The same sessions read the window ingest's ``skid_data`` inputs 2 ps lower in the final view than in the ECO's (for example ``skid_data[10]``: 6.06 ps, then 4.04 ps), since the flow's SDC counts port delays from the mean register arrival, which moved with the clock. The sign-off command times the ports with the boundary SDC, where these endpoints are not among the worst.

Change
------

``flow/eco_cells.tcl`` (commit b7e541a) mends hold to the 6 ps target plus a guard of 1.5 ps on its own reading: the 1.04 ps that addr_in[2] lost here, and half as much again. Nothing else changed. In the ECO's view of release-1.1, 15 more endpoints lay between 6 ps and 7.5 ps at the fast corner, each with over 320 ps of setup at the slow corner: ten ``skid_data`` inputs, the template SRAM's ``addr_in[2]`` and ``addr_in[4]``, and three window SRAM write-data pins.

Run
---

A fresh clone of b7e541a with a copy of release-1.1's build folder (``build/`` a link to a folder of its own under ``/var/cache``), then ``make signoff``, 8 threads for the flow and 6 cores for the command. The make rules decide from the content of each stage's inputs, so they kept every stage up to the routing stage and started again at the ECO stage, whose inputs include ``flow/eco_cells.tcl``. This is therefore not a release run from an empty build folder: the layout up to the detailed route is release-1.1's.

The run started at 08:33 and ended at 10:50. The ECO stage and the finishing stage took 3,657 s (the ECO's router 36 minutes, peak 43.0 GB), and the command 4,554 s beside the project's checks. The ECO's first part repeated release-1.1's exactly (6,023 threshold swaps, the same 15 swaps of tree cells). Its second part::

    eco cells: swapped fast: setup 192.3 ps, tns 0.0 ps, hold -2.6 ps, hold tns -6.3 ps
    eco cells: 70 buffers added, 0 pins over 90% of the slew limit, 0 over 90% of the capacitance limit
    eco cells: buffered, estimated fast: setup 192.3 ps, tns 0.0 ps, hold 7.6 ps, hold tns 0.0 ps
    eco cells: 118 nets to route again
    eco cells: 0 markers and 0 unrouted nets after detailed routing
    finish slow: setup 30.5 ps, tns 0.0 ps, hold 22.8 ps, hold tns 0.0 ps
    finish fast: setup 193.4 ps, tns 0.0 ps, hold 6.4 ps, hold tns 0.0 ps

Of the 70 buffers, 41 are for functional hold (release-1.1: 26), 22 for ``scan_en`` hold at SE pins, as in release-1.1, and 7 for slew.

Verdict
-------

::

    signoff: 21 passed, 0 failed
    SIGNOFF PASS tmr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=78.084 period_ns=0.941 setup_slack_ns=0.030533 hold_slack_ns=0.008193 ...

``report.json`` of the command, beside release-1.1::

    figure                     eco-6        release-1.1
    setup_slack_func_SS_ns     0.030533     0.030675
    setup_slack_shift_SS_ns    0.215307     0.217236
    hold_slack_func_SS_ns      0.022769     0.02235
    hold_slack_func_TT_ns      0.017028     0.016279
    hold_slack_func_FF_ns      0.008193     0.005685
    hold_slack_shift_FF_ns     0.008193     0.005685
    clock_skew_ns              0.048242     0.049067
    clock_slew_ps              31.014       31.014
    power_mw                   78.08        78.08
    ir_drop_pct                1.380        1.380
    placed_cells               122040       122025
    drc_violations             0            0

The worst FF hold endpoint is now a window SRAM's write-data pin, ``u_window_store.gen_list[1].gen_bank[1].gen_half[1].u_sram.u_macro/wd_in[71]``, at +8.2 ps, which the ECO read at 7.73 ps before its buffers. ``scripts/check_clocks.tcl`` (the clocks step) read 49.3 ps of ``clk`` skew at SS (422.5 to 471.8 ps) and clock-pin slew of 37.3, 31.0 and 28.8 ps at SS, TT and FF.

So the ECO's guard takes hold at FF from +5.7 to +8.2 ps, over the 6 ps kept, with setup at SS 0.1 ps lower and every other figure within a picosecond of release-1.1. The drc item's own draw of 111 windows passed on this layout; the further seeds of drc-seeds-1 ran on release-1.1's layout, not on this one. Release 1.1 remains release-1.1 at 9f7ae13; a release run of b7e541a from an empty build folder was not made.
