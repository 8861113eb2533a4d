Release run 1.2 (release-1.2)
=============================

The release run of 1.2 is release-1.2a's build (runs/release-1.2a.rst) resumed: ``make signoff`` started on 2026-12-27 at 19:13 on a fresh clone of commit 9a4e63e with an empty ``build/`` (a link to an empty folder under ``/var/cache``), 8 threads for the flow, and stopped twice in the ECO stage. Everything up to the routing stage's detailed route is that run's and was not built again. On 2026-12-28 the clone was moved four times to later commits, each of which changes only files that the ECO stage and the later steps read, and ``make signoff`` was started again in the same build folder. Make redid the ECO stage from its first part each time, since the content of its inputs had changed, and everything after it. The sign-off command ran with 6 cores beside the project's checks in two lanes of at most 4 threads each.

So it is not a run of one commit from an empty folder, as a release run should be: its layout up to the detailed route comes from 9a4e63e (whose flow up to that stage equals the later commits'), and its ECO, finishing, views and checks from the last commit named below.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Started
     - What it changed
     - Result
   * - 1 and 2
     - 9a4e63e, 2a10567, 8b4fbbb
     - 2026-12-27 19:13
     - (release-1.2a)
     - stopped in the ECO stage: one marker left by the routing stage, then 526 markers after four DRT-1231 stops
   * - 3
     - 4c7dfe0
     - 00:55
     - the ECO joins the wires that the router cut on pins (``flow/eco_join_cuts.py``) before its detailed route
     - build passed (2,796 s); SIGNOFF FAIL: routing, lvs, parasitics and slack, all from six open nets; 8 of 28 project steps failed
   * - 4
     - 0b411a9, then c995a42
     - 02:23
     - only truncated cut ends are joined; models of the clock gate's other flavours for the gate-level simulations
     - build passed (2,787 s); SIGNOFF FAIL on slack alone, hold -1.1 ps at FF on one endpoint; 27 of 28 project steps passed
   * - 5
     - b3d8c57
     - 04:14
     - the ECO mends input paths' hold at the fast corner as the command reads it
     - see Verdict

Between attempts 2 and 3 the ECO's second part was tried on this build's routed database as eco-7 (runs/eco-7.rst). From 00:16 to 00:33 a second fresh clone of 78b3d34 ran ``make signoff`` from an empty folder up to the routing stage's global route; it was stopped by hand to give eco-7 the memory (two detailed routes need about 42 GB each) and decided nothing.

Attempt 3: six open nets
~~~~~~~~~~~~~~~~~~~~~~~~

The join took 58 cut ends on 57 nets. The ECO's detailed route then ended clean for the first time on a layout with spares (0 markers after four passes: 237, 203, 196, 0; 26 minutes, peak 42.7 GB). But the command's routing item found six signal nets open, each at one pin, with nine markers of M2 rules beside them::

    fail opens: 6 of 123179 signal nets open: gen_engine[2].u_cost_engine.template_samples[77]
      (gen_engine[2].u_cost_engine.difference_template[77]$_DFF_P_/D on V1 at 132.921 154.017 um does not
      reach _133243_/Y), _000851_ (...), net2880 (...), net2864 (...), net2977 (...) and 1 more

All six were joined nets. In each, the router had written a piece ending on the worker boundary with the default extension and a second piece of 3 database units from the line to the pin's access point, ending with no extension. The join made one piece ending 3 units past the line with an extension of 6, which the ECO's router cut back to a single point, so the pin lost its wire::

    before the join  M2 (218133, 63063) (218310, 63063)   M2 (218310, 63063) (218313, 63063, ext 0)
    joined           M2 (218133, 63063) (218313, 63063, ext 6)
    after the ECO    M2 (218133, 63063)

The router takes only an end written with no extension (a truncated end) for a cut of its own, and only such an end stopped release-1.2a's ECO. Commit 0b411a9 therefore joins only truncated ends and leaves any piece that would need an end extension other than none or half the width. On this database that is 12 cut ends on 11 nets, the six nets that stopped release-1.2a's ECO among them; all twelve had routed without an open in attempt 3.

The opens also failed the project's clock, engine-loop, backend self-test, and power steps, whose timers met an unannotated pin. Separately, the ECO's threshold swaps had put one clock gate (``u_window_ingest.gen_window.u_clock_gate.u_icg``) on ``ICGx1_ASAP7_75t_L``, for which the gate-level simulations of the scan shift and the power step had no model. Commit c995a42 adds models of the LVT and SLVT flavours (``scripts/models``); with them the scan shift of attempt 3's netlist passed (12,180 flops in 9 chains, no wrong bit). The clone was moved to c995a42 during attempt 4's ECO stage, which that commit does not touch.

Attempt 4: one hold endpoint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO repeated attempt 3's first part exactly, joined 12 cut ends, added the same two buffers and routed clean in four passes (237, 203, 196, 0; 26 minutes, peak 43.0 GB). The six nets kept their wires. 27 of the 28 project steps passed; the command failed one item::

    SIGNOFF FAIL tmr (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, levels, faults, record
    fail hold/func/FF: -0.001101 ns (at least 0), scan_in[1] to u_compensation_unit.product_cross_high[8]$_DFF_P_/SI; 1 of 26040 endpoints miss
    fail hold/shift/FF: -0.001101 ns (at least 0), the same path; 1 of 38233 endpoints miss

The same path was the worst at SS (+10.0 ps) and TT (+4.0 ps). The flow's own reading of it at FF, on the same layout and extraction, was +17.7 ps. The SDC times each input from the register nearest the clock's mean arrival (``at_mean_arrival``). The command loads one corner at a time and takes, at FF, ``u_window_store.list_data1[270]`` (225.8 ps); the flow's sessions load the slow and the fast corner together and take the register nearest both means, ``u_window_store.list_data0[160]``, which the clock reaches 20.0 ps later at FF. So every input path's hold at FF read about 20 ps better in the flow than at sign-off, and the ECO, which mends hold to 6 ps plus a guard of 1.5 ps on its own reading, left this one. Commit b3d8c57 makes the ECO's second part read each input path's hold at the fast corner less that difference and buffer those under 7.5 ps. On attempt 4's final layout that reading gave -2.4 ps for the scan input and 5.5 to 7.2 ps for 13 stream-input endpoints (the command: 6.8 ps and up).

Other figures of attempt 4, for comparison with attempt 5: setup +24.9 ps at SS in func, power 78.10 mW (37.11 in the SRAMs, 13.36 in the clock network, 1.23 leakage), IR drop 1.44%, ``clk`` skew 45.3 ps by the command (46.1 ps by ``scripts/check_clocks.tcl`` at SS), clock-pin slew 21.5 ps at TT, 124,039 cells, 876,640 um of wire, 0 router and DRC markers.
