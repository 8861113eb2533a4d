Hand-off views of the final layout (views-2)
============================================

Stage: ``make views``, ``make read-views`` and ``make read-views-selftest`` as steps of ``make signoff`` (signoff-3) at commit 2fdf690, with 4 threads. The views were written into ``build/views`` from the final database, netlist and GDS of route-6 with eco-3, the layout that signoff-3 judged. Commit 2fdf690 differs from f061b18, at which route-6 ran, only in run records. That layout is not signed off (signoff-3). The five sessions took 10 minutes together.

The read-back and its self-test passed. The abstract is byte for byte the one of views-1, and the SDC views differ from views-1 only in the insertion delays at their head.

The read-back
-------------

Abstract::

    lef: size 227.664 x 231.120 um
    lef: keep-out 207.664 211.12 227.664 231.12 um free of pins and obstructions
    lef: obstructions on M1 (2), V1 (2), M2 (2), V2 (2), M3 (2), V3 (2), M4 (332), V4 (2), M5 (352), V5 (2), M6 (2), V6 (2), M7 (2), V7 (2), M8 (2), V8 (2)
    lef: 505 pins, 503 signal pins
    lef: 131 pins south INPUT M5
    lef: 44 pins south OUTPUT M5
    lef: 65 pins east OUTPUT M4
    lef: 1 pins east INPUT M4
    lef: 260 pins west INPUT M4
    lef: 2 pins west OUTPUT M4
    lef: supply VDD POWER on M9, 11 straps 1.600 um wide
    lef: supply VSS GROUND on M9, 11 straps 1.600 um wide
    lef: OpenROAD reads every obstruction

Constraints::

    sdc: tmr_func.sdc insertion of clk at SS: mean 319.6 ps (244.7 to 376.0 ps over 11697 register clock pins), 355.7 ps with the driving cell
    sdc: tmr_func.sdc insertion of hclk at SS: mean 186.2 ps (169.5 to 202.6 ps over 483 register clock pins), 214.3 ps with the driving cell
    sdc: tmr_func.sdc insertion of clk at FF: mean 196.5 ps (149.1 to 240.9 ps over 11697 register clock pins), 210.0 ps with the driving cell
    sdc: tmr_func.sdc insertion of hclk at FF: mean 121.5 ps (110.6 to 132.4 ps over 483 register clock pins), 133.0 ps with the driving cell
    sdc: tmr_func.sdc reads cleanly with tmr_SS.lib, check_setup silent
    sdc: tmr_shift.sdc reads cleanly with tmr_shift_FF.lib, check_setup silent

The shift SDC gives the same insertion delays, and each SDC view reads cleanly with both Liberty views of its mode. The means with the driving cell agree with the clock arrival that the sign-off command reports in signoff-3 (355.7 and 214.3 ps at SS, 210.0 and 133.0 ps at FF).

Liberty::

    liberty: tmr_SS.lib, library tmr_SS, 0.63 V, 100.0 C (SS of the kit), 'functional mode, scan_en at 0, corner SS, written by flow/views.tcl'
    liberty: tmr_SS.lib, 503 pins, 435 with timing arcs
    liberty: tmr_SS.lib, clk clock tree path 275.7 to 394.3 ps
    liberty: tmr_FF.lib, library tmr_FF, 0.77 V, 0.0 C (FF of the kit), ...
    liberty: tmr_FF.lib, clk clock tree path 162.3 to 241.0 ps
    liberty: tmr_shift_SS.lib, 503 pins, 436 with timing arcs
    liberty: tmr_shift_SS.lib, scan_in[0-8] with setup and hold arcs, scan_out[0-8] with clock-to-output arcs, scan_en with setup and hold arcs on clk and hclk

Each view gives the die area of 52,617.704 um² and ``VDD`` and ``VSS`` as ``pg_pin`` groups. The pins without arcs are the 67 of views-1, and ``scan_en`` in the functional views.

One port of each interface in ``tmr_SS.lib`` against ``tmr_func.sdc``, in ps. The margins count first from the edge at the block's clock pin, and then with the parent's registers clocked one mean insertion delay later, as the budgets assume. No port's worst path starts or ends at an SRAM, in any of the four timing sessions, so no figure in this table rests on the SRAM view.

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - Budget
     - Setup margin, pin / parent
     - Hold margin, pin / parent
   * - ``win_tdata[0]`` (west)
     - setup -128.7, hold 204.5
     - 375
     - 666.7 / 347.1
     - -212.5 / 107.1
   * - ``win_tready`` (west)
     - clock-to-output 569.0
     - 375
     - -31.0 / 288.6
     - 561.0 / 241.4
   * - ``cmd_data[0]`` (south)
     - setup -96.7, hold 144.1
     - 470
     - 539.7 / 220.1
     - -152.1 / 167.5
   * - ``cmd_ready`` (south)
     - clock-to-output 598.9
     - 470
     - -155.9 / 163.7
     - 590.9 / 271.3
   * - ``ahb_hwdata[0]`` (south)
     - setup 327.7, hold -66.5
     - 1250
     - 847.3 / 661.1
     - 58.5 / 244.7
   * - ``ahb_hrdata[0]`` (south)
     - clock-to-output 517.8
     - 1250
     - 657.2 / 843.4
     - 509.8 / 323.6
   * - ``res_ready`` (east)
     - setup 15.5, hold 175.3
     - 425
     - 472.5 / 152.9
     - -183.3 / 136.3
   * - ``res_data[0]`` (east)
     - clock-to-output 558.8
     - 425
     - -70.8 / 248.8
     - 550.8 / 231.2
   * - ``scan_in[0]`` (south)
     - setup -190.1, hold 233.4
     - 376.4
     - 726.7 / 407.1
     - -241.4 / 78.2
   * - ``scan_out[0]`` (south)
     - clock-to-output 601.8
     - 376.4
     - -65.2 / 254.4
     - 593.8 / 274.2
   * - ``scan_in[8]`` (south)
     - setup -43.3, hold 81.2
     - 1000
     - 1468.3 / 1282.1
     - -89.2 / 97.0
   * - ``scan_out[8]`` (south)
     - clock-to-output 455.5
     - 1000
     - 969.5 / 1155.7
     - 447.5 / 261.3

At FF every output meets its budget counted from the pin (``cmd_ready`` with 97.6 ps, ``res_data[0]`` with 169.9 ps), and with the parent's registers one insertion delay later the smallest margin is the hold of ``scan_in[0]`` at 42.2 ps. OpenSTA's own slacks in the parent netlist count the SDC's driving cell on the clock pin as well and are about 30 ps lower on outputs at SS (``cmd_ready`` -186.2, ``res_data[0]`` -101.1). The shift views carry the same arcs against 4 ns budgets. ``scan_en`` needs 2,751.7 ps of setup to ``clk`` at SS and 2,128.8 ps at FF (the larger of rise and fall in ``tmr_shift_SS.lib`` and ``tmr_shift_FF.lib``).

Layout::

    gds: top cells tmr
    gds: extent 0.000 0.000 227.664 231.120
    gds: cells 192, empty fakeram7_64x256
    gds: 41 layers of the kit's layer table: 70/0 M7, 60/0 M6, 65/0 V6, 50/0 M5, 55/0 V5, 40/0 M4, 45/0 V4, 30/0 M3, 35/0 V3, 20/0 M2, 25/0 V2, 19/0 M1, 21/0 V1, 80/0 M8, 75/0 V7, 90/0 M9, 85/0 V8, ...
    gds: layers outside the kit's layer table, taken as markers: 235/0 (1 shapes, 1 in the keep-out), 31/0 (1 shapes, 1 in the keep-out)
    gds: keep-out free on every layer of the kit's layer table
    read_views: PASS

Self-test
---------

::

    read_views self-test: keepout fails: FAIL lef: obstruction on M3 at 210.000 215.000 212.000 217.000 lies in the keep-out
    read_views self-test: missing fails: FAIL tmr_shift_FF.lib is missing
    read_views self-test: helper fails: FAIL tmr_func.sdc line 29 is no plain SDC command: source
    read_views self-test: noscan fails: FAIL tmr_SS.lib: scan_in[0] has no setup
    read_views self-test: unparsed fails: FAIL tmr_FF.lib line 113 is not parsed
    read_views self-test: PASS, 5 bad copies caught

Against views-1
---------------

The new layout has one more register clock pin on ``clk`` and its own clock tree (cts-3). The mean ``clk`` insertion at SS rose by 26 ps, but the load of the ``clk`` pin in ``tmr_SS.lib`` fell from 16.6 to 8.7 fF, so the SDC's driving cell adds 36 ps where it added 60, and the mean with the driving cell hardly moved. At SS the clock-to-output of the sampled ``clk`` outputs grew by 18 to 55 ps, and ``win_tready`` now misses its budget as well when counted from the pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - views-1 (dd09eca)
     - views-2 (2fdf690)
   * - ``clk`` register clock pins
     - 11,696
     - 11,697
   * - ``clk`` insertion, SS, mean (with driving cell)
     - 293.7 (354.0) ps
     - 319.6 (355.7) ps
   * - ``clk`` insertion, FF, mean (with driving cell)
     - 188.3 (208.4) ps
     - 196.5 (210.0) ps
   * - ``hclk`` insertion, SS, mean (with driving cell)
     - 183.9 (206.3) ps
     - 186.2 (214.3) ps
   * - ``hclk`` insertion, FF, mean (with driving cell)
     - 117.6 (126.8) ps
     - 121.5 (133.0) ps
   * - ``clk`` pin capacitance, SS
     - 16.6 fF
     - 8.7 fF
   * - ``clk`` clock tree path in the Liberty views, SS
     - 274.2 to 378.9 ps
     - 275.7 to 394.3 ps
   * - ``clk`` clock tree path in the Liberty views, FF
     - 169.9 to 243.4 ps
     - 162.3 to 241.0 ps
   * - Setup margin at the pin, SS: ``win_tready``, ``cmd_ready``, ``res_data[0]``, ``scan_out[0]``
     - 24.1, -122.0, -52.5, -20.8 ps
     - -31.0, -155.9, -70.8, -65.2 ps
   * - Hold of ``win_tdata[0]``, SS, pin / parent
     - -165.4 / 128.3 ps
     - -212.5 / 107.1 ps
   * - ``scan_en`` setup to ``clk``, SS and FF
     - 2,723.7 and 2,112.0 ps
     - 2,751.7 and 2,128.8 ps
   * - GDS cells
     - 196
     - 192
   * - Read-back, self-test
     - PASS, 5 of 5 bad copies caught
     - PASS, 5 of 5 bad copies caught

Open points and what was not checked
------------------------------------

- The insertion delays leave out the SRAM clock pins, but the tree's load includes their capacitance from the typical-only SRAM view, so in that part they are estimates.
- Counted from the pin, four of the sampled outputs miss at SS. The budgets hold only with the parent's capturing registers clocked one insertion delay after the block's pins.
- Output hold margins come from the model's single delay table for each arc and are optimistic by the early-to-late spread, which was not measured.
- Of the SPEFs only the headers were read, and of the netlist only its module line. No parent was placed, routed or timed with the views.
- The cause of the lower ``clk`` pin load was not traced in the tree.
