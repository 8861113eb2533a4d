Hand-off views and their read-back (views-1)
=============================================

Stage: ``make views`` and ``make read-views`` on a copy of the final database, netlist and GDS of the dd09eca layout (place-10 and the routing, ECO and finishing stages of that commit), with 4 threads. That layout is not signed off. The views below describe it only, and they will be built again from the signed-off database.

The views were read back as the parent level reads them: the LEF by a line parser and by OpenROAD with the kit's technology LEF, each Liberty view by a line parser and by OpenSTA in a parent netlist that holds the block as one cell, each SDC against that parent, and the GDS by KLayout. The read-back fails on a missing view, a pin or obstruction in the keep-out, an SDC line that is not a plain SDC command, a Liberty view without scan arcs, and any line that it does not parse.

Faults of the earlier views
---------------------------

The earlier views (from the layout before dd09eca) were read with the same script, which gave 144 faults::

    FAIL lef: obstruction on M1 at 0 0 227.664 231.12 lies in the keep-out
    FAIL lef: no overlap outline
    FAIL tmr_func.sdc line 29 is no plain SDC command: source /opt/signoff/sdc.tcl
    FAIL tmr_func.sdc line 36 refers to a variable or an internal pin: set_input_delay {*}$core -max 375 $stream_inputs
    FAIL tmr_SS.lib line 111 is not parsed: area : 29245.008
    FAIL tmr_SS.lib: supply pins '', wanted VDD and VSS as pg_pins
    FAIL tmr_func.sdc with tmr_SS.lib: Warning 354: tmr_func.sdc line 22, cell 'fakeram7_64x256' not found.
    FAIL tmr_shift_SS.lib is missing

1. The abstract was written with ``write_abstract_lef -bloat_occupied_layers``, which covers the whole face on 16 layers, the implant layers and Pad included, and so the monitor's keep-out as well. The LEF is now written by ``flow/views.tcl`` from the database. Every routing and cut layer from M1 to V8 is covered by the face less the keep-out and less the signal pins' shapes. M9 holds only the supply straps and stays open between them. The outline without the keep-out is an L-shaped polygon on the OVERLAP layer.
2. The kit's technology LEF defines no OVERLAP layer. OpenROAD warns (``[WARNING ODB-0176] error: undefined layer (OVERLAP) referenced``) and drops every obstruction that follows in the same OBS. With the overlap shape first, a trial LEF was read with no obstruction at all, so the overlap shape comes last, and the read-back compares the obstructions that OpenROAD reads with the file's.
3. The SDC views were copies of the flow's constraints, which source the sign-off command's SDC procedures and refer every budget to an internal register's clock pin. They are now generated from ``sdc/tmr_func_boundary.sdc`` and ``sdc/tmr_shift_boundary.sdc``, in plain commands, with the budgets counted from the edge at the ``clk`` and ``hclk`` pins. The head of each view gives the insertion delay measured in the timing sessions. The figures and uncertainties are the flow's (375, 470 and 425 ps on ``clk``, 1.25 ns on ``hclk``, 40% of the period on the scan ports, 40% of 10 ns in shift).
4. Only functional models existed. In them ``scan_in`` and ``scan_out`` did carry arcs, but ``scan_en``, held at 0, had none, and the shift SDC holds it at 1. The shift views now leave ``scan_en`` free at the 10 ns test clock and carry its arcs beside the shift paths.
5. The models had no wire parasitics. ``extract_parasitics`` does not annotate the timer, and the views session never read the SPEF back. On the dd09eca database the mean ``clk`` insertion at SS, with the SDC's driving cell, is 208 ps without the SPEF and 354 ps with it. The clock tree path of ``clk`` in the earlier SS view was 189.9 to 256.2 ps and is now 274.2 to 378.9 ps. Every session now reads the SPEF back.
6. The model writer gives the cell area without its semicolon and as the sum of the cells (29245.008 um2), and the supplies as signal inputs. The views now carry the die area (52617.704 um2), a ``voltage_map`` and ``VDD`` and ``VSS`` as ``pg_pin`` groups, as in the kit's libraries.

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - LEF obstructions
     - full face on 16 layers, keep-out covered
     - M1 to V8 less keep-out and pins, M9 open, overlap outline
   * - SDC
     - sign-off procedures sourced, budgets on an internal pin
     - plain, budgets on the clock pins, insertion delay in the head
   * - Liberty models
     - functional at SS and FF, no wire parasitics
     - functional and shift at SS and FF, with SPEF
   * - ``clk`` clock tree path, SS
     - 189.9 to 256.2 ps
     - 274.2 to 378.9 ps
   * - ``scan_en`` arcs
     - none
     - shift views, on ``clk`` and ``hclk``
   * - read-back
     - 144 faults
     - PASS

Models and modes
----------------

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Constraints
   * - ``tmr_SS.lib``, ``tmr_FF.lib``
     - functional, ``scan_en`` at 0
     - ``tmr_func.sdc``
   * - ``tmr_shift_SS.lib``, ``tmr_shift_FF.lib``
     - scan at the 10 ns test clock, ``scan_en`` free (shift and capture)
     - ``tmr_shift.sdc``

Each model is written in a session of its own with only its corner's libraries loaded, from the boundary SDC without ``set_driving_cell`` and with the flow's derates (5% on-chip variation, 10% on the SRAM). The five sessions took 12 to 15 minutes together. A trial session with extraction peaked at 2.4 GB.

The read-back
-------------

Abstract::

    lef: size 227.664 x 231.120 um
    lef: overlap outline of 6 vertices, 52217.7 um2, the keep-out left out
    lef: keep-out 207.664 211.12 227.664 231.12 um free of pins and obstructions
    lef: obstructions on M1 (2), V1 (2), M2 (2), V2 (2), M3 (2), V3 (2), M4 (332), V4 (2), M5 (352), V5 (2), M6 (2), V6 (2), M7 (2), V7 (2), M8 (2), V8 (2)
    lef: 505 pins, 503 signal pins
    lef: supply VDD POWER on M9, 11 straps 1.600 um wide
    lef: supply VSS GROUND on M9, 11 straps 1.600 um wide
    lef: OpenROAD reads every obstruction

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Inputs
     - Outputs
   * - west (streams)
     - M4
     - 260
     - 2
   * - east (results)
     - M4
     - 1
     - 65
   * - south (commands, clocks, resets, AHB-Lite, scan)
     - M5
     - 131
     - 44

Constraints, with the insertion delay from an ideal edge at the pin and, last, from the edge before the SDC's driving cell, from which the flow's budgets counted::

    #   clock  corner   pins    mean  earliest  latest    driven
    #   clk    FF      11696   188.3     155.3   242.8     208.4
    #   clk    SS      11696   293.7     241.6   375.3     354.0
    #   hclk   FF        483   117.6     108.2   127.9     126.8
    #   hclk   SS        483   183.9     168.8   199.7     206.3
    sdc: tmr_func.sdc reads cleanly with tmr_SS.lib, check_setup silent
    sdc: tmr_shift.sdc reads cleanly with tmr_shift_FF.lib, check_setup silent

Liberty::

    liberty: tmr_SS.lib, library tmr_SS, 0.63 V, 100.0 C (SS of the kit), 'functional mode, scan_en at 0, corner SS, written by flow/views.tcl'
    liberty: tmr_SS.lib, 503 pins, 435 with timing arcs
    liberty: tmr_FF.lib, library tmr_FF, 0.77 V, 0.0 C (FF of the kit), ...
    liberty: tmr_shift_SS.lib, 503 pins, 436 with timing arcs
    liberty: tmr_shift_SS.lib, scan_in[0-8] with setup and hold arcs, scan_out[0-8] with clock-to-output arcs, scan_en with setup and hold arcs on clk and hclk
    liberty: tmr_SS.lib, clk clock tree path 274.2 to 378.9 ps
    liberty: tmr_FF.lib, clk clock tree path 169.9 to 243.4 ps

The 67 pins without arcs have no load in the netlist: ``ahb_htrans[0]``, ``ahb_hwdata[15:12]`` and ``[31:28]``, ``cmd_data[63:21]``, ``tpl_tdata[127:120]`` and ``win_tdata[127:121]``. The functional views give ``scan_en`` no arc.

One port of each interface in the functional views, in ps. Setup and hold are the model's constraints on the input, clock-to-output is at 10 fF. The margins count first from the edge at the block's clock pin, and then with the parent's registers clocked one mean insertion delay (ideal edge) later, as the budgets assume. No figure rests on the SRAM view: at every corner and mode, no port's worst setup, hold or output path starts or ends at an SRAM, where the same search finds the SRAM at the end of an internal path.

.. list-table::
   :header-rows: 1

   * - Port
     - Corner
     - Arc
     - Budget
     - Setup margin, pin / parent
     - Hold margin, pin / parent
   * - ``win_tdata[0]`` (west)
     - SS
     - setup -78.6, hold 157.4
     - 375
     - 616.6 / 322.9
     - -165.4 / 128.3
   * - ``win_tdata[0]``
     - FF
     - setup -61.6, hold 101.7
     - 375
     - 599.6 / 411.3
     - -109.7 / 78.6
   * - ``win_tready`` (west)
     - SS
     - clock-to-output 513.9
     - 375
     - 24.1 / 317.8
     - 505.9 / 212.2
   * - ``cmd_data[0]`` (south)
     - SS
     - setup -86.0, hold 129.0
     - 470
     - 529.0 / 235.3
     - -137.0 / 156.7
   * - ``cmd_ready`` (south)
     - SS
     - clock-to-output 565.0
     - 470
     - -122.0 / 171.7
     - 557.0 / 263.3
   * - ``cmd_ready``
     - FF
     - clock-to-output 323.7
     - 470
     - 119.3 / 307.6
     - 315.7 / 127.4
   * - ``ahb_hwdata[0]`` (south)
     - SS
     - setup 320.2, hold -61.1
     - 1250
     - 854.8 / 670.9
     - 53.1 / 237.0
   * - ``ahb_hrdata[0]`` (south)
     - SS
     - clock-to-output 553.5
     - 1250
     - 621.5 / 805.4
     - 545.5 / 361.6
   * - ``res_ready`` (east)
     - SS
     - setup 57.5, hold 84.3
     - 425
     - 430.5 / 136.8
     - -92.3 / 201.4
   * - ``res_data[0]`` (east)
     - SS
     - clock-to-output 540.5
     - 425
     - -52.5 / 241.2
     - 532.5 / 238.8
   * - ``res_data[0]``
     - FF
     - clock-to-output 313.3
     - 425
     - 174.7 / 363.0
     - 305.3 / 117.0
   * - ``scan_in[0]`` (south)
     - SS
     - setup -188.1, hold 243.9
     - 376.4
     - 724.7 / 431.0
     - -251.9 / 41.8
   * - ``scan_out[0]`` (south)
     - SS
     - clock-to-output 557.4
     - 376.4
     - -20.8 / 272.9
     - 549.4 / 255.7

OpenSTA's own slacks in the parent netlist, which also count the SDC's driving cell on the clock pin, are about 55 ps lower on outputs and higher on inputs at SS (``cmd_ready`` -177.7, ``res_data[0]`` -108.2). The shift views carry the same arcs against 4 ns budgets at 10 ns. ``scan_en`` needs 2723.7 ps of setup to ``clk`` at SS (2112.0 at FF), which leaves 3248 ps within the 10 ns test clock and its 4 ns budget.

Layout::

    gds: top cells tmr
    gds: extent 0.000 0.000 227.664 231.120
    gds: cells 196, empty fakeram7_64x256
    gds: 41 layers of the kit's layer table: 70/0 M7, 60/0 M6, 65/0 V6, 50/0 M5, 55/0 V5, 40/0 M4, 45/0 V4, 30/0 M3, 35/0 V3, 20/0 M2, 25/0 V2, 19/0 M1, 21/0 V1, 80/0 M8, 75/0 V7, 90/0 M9, 85/0 V8, ...
    gds: layers outside the kit's layer table, taken as markers: 235/0 (1 shapes, 1 in the keep-out), 31/0 (1 shapes, 1 in the keep-out)
    gds: keep-out free on every layer of the kit's layer table
    read_views: PASS

Self-test
---------

``make read-views-selftest`` runs the read-back on five bad copies of the views, and each must fail with its own line::

    read_views self-test: keepout fails: FAIL lef: obstruction on M3 at 210.000 215.000 212.000 217.000 lies in the keep-out
    read_views self-test: missing fails: FAIL tmr_shift_FF.lib is missing
    read_views self-test: helper fails: FAIL tmr_func.sdc line 29 is no plain SDC command: source
    read_views self-test: noscan fails: FAIL tmr_SS.lib: scan_in[0] has no setup
    read_views self-test: unparsed fails: FAIL tmr_FF.lib line 113 is not parsed
    read_views self-test: PASS, 5 bad copies caught

Open points and what was not checked
------------------------------------

- The output budgets hold only with the parent's capturing registers clocked one insertion delay after the block's pins. Counted from the pin, ``cmd_ready`` misses by 122.0 ps, ``res_data[0]`` by 52.5 ps and ``scan_out[0]`` by 20.8 ps at SS.
- The model writer gives one delay table for each output arc, so the output hold margins come from late delays and are optimistic by the early-to-late spread, which was not measured.
- The views carry the block's own derates. A parent that derates the block's cell arcs again counts them twice.
- The insertion delays exclude the SRAM clock pins, but the tree's load includes their capacitance from the typical-only SRAM view, so those figures are estimates in that part.
- The GDS holds two layers outside the kit's layer table: the die outline on 235/0 and, on 31/0, the placement blockage as KLayout's DEF reader mapped it, a rectangle exactly over the keep-out. The finishing stage writes them, and they were left in place.
- ``scan_en`` is held constant in both flow SDCs, so its 2.7 ns path to the scan flops and clock gates is in no sign-off check. The shift views carry it, but no budget was signed off for it.
- The SS and FF SPEFs are one extraction (the kit's rules have a single corner). Of the SPEFs only the headers were read, and of the netlist only its module line.
- The LEF was read by OpenROAD and the project's parser only, and no parent was placed or routed with it.
- The integration notes' section on views still describes the earlier set.
