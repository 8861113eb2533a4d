Timing of scan_en in shift mode (scan-en-1)
===========================================

Stage: ``signoff run signoff/tmr.toml --only timing`` on the release-1.0 layout, from a scratch copy of commit 129ed5b with the changed shift SDC and ``build/flow`` linked to the release-1.0 build, with the command's own choice of cores. The views were written again from the same build by ``make views`` (4 threads) and read back by ``make read-views`` and ``make read-views-selftest``. One-corner OpenROAD sessions, with the SPEF and Liberty files of the command's run, gave the path lines below.

Why
---

Both sign-off SDCs held ``scan_en`` by case analysis, at 0 in the functional mode and at 1 in shift mode, so its input buffer and the tree of about 12,000 loads that the clock-tree stage and the ECO stage built behind it were in no check. The functional SDC keeps ``scan_en`` at 0. The shift SDC now leaves it free, so a change of ``scan_en`` is timed to every SE pin of the 12,180 scan flops and the 13 clock gates, and both values of the scan and clock-gate enables are timed at the 10 ns shift period. The timed endpoints of the run rose from 52,296 (release-1.0) to 64,489, which is the release figure plus the 12,193 SE pins.

``scan_en`` keeps its two budgets of 4 ns, against ``clk`` and against ``hclk``, with a minimum of 0 against each. Each budget reaches the registers of both clocks, so the 941 ps crossing bound took the ``clk`` budget into the ``hclk`` registers, and the reverse, as crossings, and those paths read -6,520.8 ps at SS. One bound from the port replaces them (``set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]``), so the change must arrive at every SE pin within the shift period after the budget. It also takes the place of the two budgets' setup checks, and is tighter than they are by the capture latency less the uncertainty (worst setup 2,386.1 ps at SS, against 2,697.4 ps with the setup checks). Hold keeps the normal check against each budget's own clock, and the crossing hold exceptions stay as they were.

Three other forms were tried first:

- ``set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]`` and its reverse. The timer applied them, but the command failed ``constrained`` (no bound on the crossings to 483 ``hclk`` and 11,710 ``clk`` SE pins) and ``exceptions`` (both match no path, since a path search through a start point finds nothing).
- A 10 ns bound with ``-through [get_nets scan_en]``. OpenROAD stopped with signal 11 in ``ExceptionThru::matches`` as the arrivals were seeded.
- A 10 ns bound with ``-through [get_pins */SE]``. The timer applied it, but a path search from a clock finds no path that starts at an input port, so the command would count it as matching nothing. This was seen in a session of its own, not in a run of the command.

The boundary SDC of shift mode follows the same change, and ``flow/views.tcl`` no longer removes a case value on ``scan_en`` from it, since there is none.

Verdict
-------

::

    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: rst_n, scan_en
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/shift/SS: -0.006237 ns (at least 0), scan_en to u_compensation_unit.partial_middle[19]$_DFF_P_/SE; 16 of 38224 endpoints miss, by 0.03867 ns in all
            fail hold/shift/TT: -0.001711 ns (at least 0), scan_en to u_compensation_unit.partial_middle[19]$_DFF_P_/SE; 1 of 38224 endpoints miss, by 0.001711 ns in all
    SIGNOFF FAIL tmr (not signed off): 7 passed; failed: slack; not run: lock, design, bench, ...

The release-1.0 layout does not sign off with ``scan_en`` timed. Every other timing check passes.

.. list-table::
   :header-rows: 1

   * - Figure, shift mode
     - release-1.0
     - scan-en-1
   * - setup, SS / TT / FF (ns)
     - 0.3018 / 0.4620 / 0.5557
     - 0.3018 / 0.4620 / 0.5557
   * - hold, SS / TT / FF (ns)
     - 0.0109 / 0.0096 / 0.0074
     - -0.0062 / -0.0017 / 0.0021
   * - timed endpoints
     - 52,296
     - 64,489
   * - exceptions, excepted endpoints
     - 14, 852
     - 14, 37,431
   * - ``max_delays_ns``
     - 0.941
     - 10.941

The worst setup path in shift mode is still ``rst_n`` into the reset synchronizer. The functional figures are unchanged.

The scan_en paths
-----------------

Setup, worst of the 12,193 SE pins, against the 10 ns bound::

    SS  scan_en (clk budget) -> u_window_ingest.gen_window.first_part[7]/SE  arrival 7546.5  required 9932.6  slack 2386.1 ps
    FF  scan_en (clk budget) -> u_window_ingest.gen_window.first_part[7]/SE  arrival 6623.5  required 9958.9  slack 3335.5 ps

The path runs through the input buffer and 22 tree buffers, 3,156.7 ps at SS from the pin to the SE pin. The worst clock gate has 3,524.0 ps at SS and 4,227.0 ps at FF.

Hold::

    SS  scan_en (clk budget) -> u_compensation_unit.partial_middle[19]/SE  arrival 383.2  required 389.4  slack -6.2 ps
    FF  scan_en (clk budget) -> u_compensation_unit.partial_middle[19]/SE  arrival 233.2  required 231.1  slack  2.1 ps
    SS  scan_en (hclk budget) -> u_config_crossing.held_data[97]/SE        slack 934.1 ps
    SS  worst clock gate, gen_engine[6].u_cost_engine.u_clock_gate.u_icg/SE  slack 377.8 ps

Every one of the 12,193 SE pins has a setup and a hold check. The worst paths of the other endpoints are those of release-1.0 (hold 10.9 ps at SS and 7.4 ps at FF, on scan inputs), and the clock-gate enables have over 9 ns of setup and 130 ps of hold.

The hold miss
-------------

The input buffer ``scan_en_input2880`` at (192.5, 2.2) drives three tree buffers and 16 scan flops of ``u_compensation_unit`` directly (``partial_middle[19:10]``, ``partial_low[19:15]``, ``partial_high[14]``), placed near the pin at x = 162 to 167 um. These 16 flops are exactly the ones that miss. The budget's minimum of 0 counts from the early arrival at the mean reference register (330.5 ps at SS), while these flops are clocked late (373.8 ps), and 53 ps of buffer and wire is not enough. Every hold repair of the flow (clock tree, routing and both ECO parts) runs with ``scan_en`` held at 0 or at 1, so none of them saw these paths. A hold buffer in front of the 16 loads, or a hold repair with ``scan_en`` free, is needed on the layout. No layout was changed here.

Views
-----

``make views`` from the release-1.0 build wrote Liberty views equal byte for byte to release-1.0's, the shift views too, since the model already left ``scan_en`` free. Only the hand-off ``tmr_shift.sdc`` changed. The read-back passed::

    sdc: tmr_shift.sdc reads cleanly with tmr_shift_SS.lib, check_setup silent
    sdc: tmr_shift.sdc reads cleanly with tmr_shift_FF.lib, check_setup silent
    read_views: PASS
    read_views self-test: PASS, 5 bad copies caught

A parent reading ``tmr_shift_SS.lib`` with ``tmr_shift.sdc`` now times ``scan_en`` into the block. In such a session its hold on ``clk`` reads -312.9 ps at the block's pin, which leaves about 7 ps once the parent's registers are clocked one mean insertion delay (320.0 ps) after the pin, as the budgets assume. The flat timing above misses by 6.2 ps.

Other checks of the shift SDC
-----------------------------

::

    ok   sdc/tmr_shift.sdc: every endpoint constrained, check_setup clean     (scripts/check_floorplan.tcl on 4_place.odb)
    set_max_delay -ignore_clock_latency 10000 -from scan_en: no loop path    (make check-engine-loops)
    check_engine_loops: PASS
    check_clocks: PASS                                                        (make check-clocks)

Not run: the other groups of the sign-off command, ``make signoff``, the scan shift simulation and the project's other checks. ``doc/integration.rst`` still says that ``scan_en`` is held in both sign-off SDCs.
