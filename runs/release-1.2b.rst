Sign-off of release 1.2 with the SRAM's checks derated (release-1.2b)
=====================================================================

release-1.2b signs off release 1.2's archived layout again, with constraints that give the SRAM's setup and hold times the 10% that its typical-only view calls for. ``make signoff`` ran on 2026-12-28 from 17:11 to 18:52 on a fresh clone of commit dcb1658 with an empty ``build/`` (a link to an empty folder under ``/var/cache``). The final layout came from ``release/tmr-1.2.odb.xz`` unchanged (``LAYOUT_FROM=archive``, the default at dcb1658; from commit 1c79f4d on the default builds every stage again, and ``make signoff-archive`` does what this run did): the unpacked database, whose SHA-256 is the manifest's layout line (``ec7575b8...``), was copied to ``6_final.odb``, and ``flow/reopen.tcl`` wrote the DEF, netlist, GDS and SPEF from it. The flow built synthesis to placement (8 threads) for the command's synthesis netlist, the floorplan check, the spares' reference and the floorplan check's self-test; nothing was placed, routed or changed in the final layout. The sign-off command ran with 6 cores beside the project's checks in two lanes of at most 4 threads each.

The constraint and its effect
-----------------------------

Both mode SDCs derated the SRAM with ``set_timing_derate -early 0.90 -cell_delay`` and ``-late 1.10 -cell_delay`` on ``*/fakeram7_64x256``. OpenSTA applies ``-cell_delay`` to cell delays alone, and the global 5% derate, given without flags, reaches no check, so the setup and hold times of the SRAM's inputs (50 ps each in the kit's view) were used at SS and FF with no margin. The timer scales a hold time by the early factor and a setup time by the late one, so commit dcb1658 adds, in both SDCs::

    set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

The delay derates stay as they were. No other file of the flow derates the SRAM; ``flow/views.tcl`` copies every ``set_timing_derate`` line of the mode's SDC into the constraints that the Liberty views are written from.

``scripts/sram_pin_path.tcl`` read one SRAM pin's worst path on the unpacked archive, in a session with one corner loaded and parasitics extracted with the kit's rules, once with eac2edb's functional SDC (before) and once with dcb1658's (after)::

    template SRAM addr_in[4], hold at FF, from u_cu_sequencer.template_write[1]
                            before      after
    data arrival            313.75     313.75 ps
    library hold time        50.00      55.00 ps
    data required           302.63     307.63 ps
    slack                   +11.12      +6.12 ps

    template SRAM addr_in[2], hold at FF:    +11.94 before, +6.94 ps after (library hold time 50.00, 55.00)

    window SRAM gen_list[1].gen_bank[0].gen_half[0] addr_in[0], setup at SS, from u_step_controller.uni
    library setup time      -50.00     -55.00 ps
    slack                   +52.70     +47.70 ps

First reading: the timing group on the archive (sram-derate-1)
--------------------------------------------------------------

The command's timing group alone ran first on the unpacked archive, from the working tree with the changed SDCs, which dcb1658 then committed unchanged (``signoff run signoff/tmr.toml --only timing -D layout=build/archive/release``, 16:51 to 17:15, its last 4 minutes beside the start of this run). It gave SIGNOFF PARTIAL with its 8 checks passed: electrical 13 of 13, parasitics 3 of 3, slack 36 of 36, corners 11 of 11, clocks 16 of 16, constrained 19 of 19, exceptions 3 of 3 and sdc 21 of 21. The endpoints below 7.5 ps of hold at FF were ten SRAM inputs in both modes, and in shift also one SE pin::

    0.006121 template SRAM addr_in[4]   from u_cu_sequencer.template_write[1]
    0.006331 template SRAM addr_in[3]   from u_cu_sequencer.template_write[0]
    0.006484 template SRAM addr_in[0]   from u_template_queue.read_word[0]
    0.006566 u_compensation_unit.divisor_reciprocal[9]/SE from scan_en (shift only)
    0.006681 window SRAM gen_list[0].gen_bank[1].gen_half[1] we_in
    0.006889 template SRAM wd_in[76]
    ...

The least setup slack at an SRAM input was +47.7 ps at SS (the window SRAM's ``addr_in[0]`` above); the design's worst setup, +24.9 ps at SS, ends on a row aligner register and is unchanged. Every figure met its target (hold at least 0 and 6 ps at every corner in both modes, setup at least +17.0 ps at SS in func), so the figures called for no change to the layout, and none was made: no ECO and no new layout run.

The run
-------

The steps as ``scripts/signoff_steps.sh`` printed them::

    signoff: the final layout comes from the archive
    signoff: build passed (696 s)
    signoff: views passed (614 s)
    signoff: read-views passed (8 s)
    signoff: read-views-selftest passed (42 s)
    signoff: final-check passed (279 s)
    signoff: final-check-selftest passed (153 s)
    signoff: clocks passed (591 s)
    signoff: engine-loops passed (202 s)
    signoff: slvt passed (11 s)
    signoff: latency passed (59 s)
    signoff: latency-selftest passed (68 s)
    signoff: fourstate passed (0 s)
    signoff: fourstate-selftest passed (1 s)
    signoff: archive-open passed (0 s)
    signoff: archive-check-selftest passed (90 s)
    signoff: backend-checks-selftest passed (1784 s)
    signoff: eco-join-selftest not run: the layout comes from the archive, so no ECO stage ran and there is no database of its first part
    signoff: scan-shift passed (592 s)
    signoff: scan-shift-selftest passed (652 s)
    signoff: sram-clock passed (1 s)
    signoff: sram-clock-selftest passed (1 s)
    signoff: power passed (856 s)
    signoff: power-selftest passed (186 s)
    signoff: spares passed (17 s)
    signoff: spares-selftest passed (176 s)
    signoff: spare-reach passed (14 s)
    signoff: command passed (4711 s)
    verdict: SIGNOFF PASS tmr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record, exit 0
    signoff: 26 passed, 0 failed

The build step unpacked the archive, held it to the manifest, reopened it as ``6_final`` (DEF, netlist, GDS and SPEF written from it) and built synthesis to placement. The command ran from 17:33 to 18:09 beside the two lanes of project checks, and its step ends with them. The power step's own reading on the workload was 50.68 mW from the Liberty views alone (SRAMs 9.73 mW) and 77.68 mW with the specification's 3 mW for each SRAM, of which the spares take 0.3 uW; the command's figure is 78.11 mW. The scan shift moved 12,180 flops in 9 chains through 2,992 cycles with no wrong bit, and the spare check found all 2,369 spares as placed at 3_spares, 4_place and 6_final.

The run ended at 18:52 with ``signoff: 26 passed, 0 failed``, 1 h 40 min after it started.

The ECO join's self-test (``make eco-join-selftest``) was not run: it needs the database of the ECO stage's first part, and the layout came from the archive, so no ECO stage ran. On the unpacked archive itself its round-trip test passed and its cover test failed, since the released layout has no truncated cut end left to join (the join script run on it: ``eco join: 0 cut ends on pins joined on 0 nets, 0 pins still with a cut end on their shape``) and so no joined piece to shorten. That is why the step is left out when the layout comes from the archive. Release 1.2.1 (``make signoff-1.2.1``) is not a step of ``make signoff`` from dcb1658 and was not run.

Verdict
~~~~~~~

::

    SIGNOFF PASS tmr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    figures: bench_cycles_per_cu=288 synth_cells=1.0787e+05 die_area_um2=52618 core_area_um2=50654 cell_area_um2=15553
      wire_length_um=8.7678e+05 power_mw=78.106 period_ns=0.941 setup_slack_ns=0.02491 hold_slack_ns=0.006121
      timed_endpoints=64507 exceptions=14 excepted_endpoints=37431 max_delays_ns=10.941

Release 1.2 is signed off by this run with the SRAM's checks derated: every check of the command passed or had nothing to judge, in both modes at SS, TT and FF, with ``scan_en`` timed in the shift mode, and every project step passed. The lock item had nothing beside the clone to compare; the CI run compares the lock. The command wrote its figures to ``runs/signoff.csv`` (``--record``), which is committed from this run.

Main figures
------------

``report.json`` of the command::

    setup_slack_func_SS_ns=0.02491    hold_slack_func_SS_ns=0.020262
    setup_slack_func_TT_ns=0.170392   hold_slack_func_TT_ns=0.014966
    setup_slack_func_FF_ns=0.213886   hold_slack_func_FF_ns=0.006121
    setup_slack_shift_SS_ns=0.279987  hold_slack_shift_SS_ns=0.014793
    setup_slack_shift_TT_ns=0.443948  hold_slack_shift_TT_ns=0.010995
    setup_slack_shift_FF_ns=0.53757   hold_slack_shift_FF_ns=0.006121
    clock_slew_ps=21.459  clock_skew_ns=0.045314  clock_latency_ns=0.398536  port_skew_ns=0.020992
    placed_cells=124053  cell_area_um2=15553.4  utilisation_pct=58.72  wire_length_um=876784
    router_violations=0  drc_violations=0  drc_stock_markers=68410
    power_mw=78.11 (macro_power_mw=37.11, clock_power_mw=13.36, leakage_power_mw=1.23)
    ir_drop_pct=1.440 (10.08 mV)
    lines_percent=99.85  branches_percent=99.69  mutants 90% and 85% (control)
    synth_cells=107866

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.2b (this run)
     - Target
   * - setup, func SS
     - +24.9 ps
     - +24.9 ps
     - at least +17.0 ps
   * - hold, func SS, TT and FF
     - +20.3, +15.0 and +7.5 ps
     - +20.3, +15.0 and +6.1 ps
     - at least +6 ps
   * - hold, shift SS, TT and FF
     - +14.8, +11.0 and +6.6 ps
     - +14.8, +11.0 and +6.1 ps
     - at least +6 ps
   * - least setup at an SRAM input, SS
     - not read
     - +47.7 ps
     - at least 0
   * - clk skew at SS, extracted
     - 46.1 ps (check_clocks), 45.3 ps (command)
     - 46.1 ps (411.8 to 457.9 ps, check_clocks), 45.3 ps (command)
     - at most 60 ps
   * - clock-pin slew at SS, TT and FF
     - 29.6, 21.7 and 17.9 ps
     - 29.6, 21.7 and 17.9 ps
     - at most 60 ps at each
   * - engine loops at SS (accumulate, compare, terminate)
     - +147.0, +69.6 and +254.6 ps
     - +147.0, +69.6 and +254.6 ps
     - positive
   * - power on the workload
     - 78.11 mW
     - 78.11 mW
     - at most 85.9 mW
   * - power without the SRAMs
     - 40.99 mW
     - 40.99 mW
     - at most 41.2 mW
   * - clock network
     - 13.36 mW
     - 13.36 mW
     - at most 13.4 mW
   * - static IR drop
     - 1.44%
     - 1.44% (10.08 mV)
     - at most 1.62%

The hold at FF in both modes is now the template SRAM's ``addr_in[4]`` at +6.12 ps, 0.12 ps above the 6 ps kept for the chip's flat timing. The figures that do not rest on the SRAM's checks are release-1.2's, as they must be on the same layout.

Views and the release manifest
------------------------------

The views were written from the reopened database by ``flow/views.tcl`` (614 s) and read back (``make read-views``, PASS; its self-test caught its five bad copies). Their sums against ``release/tmr-1.2.sha256``:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256 (first 16 digits)
     - Against the manifest
   * - ``tmr.gds``
     - 203,578,014
     - ``e169699cd6824c58``
     - differs (manifest 70212e8ee3027dd0, 203,578,014 bytes)
   * - ``tmr.lef``
     - 109,338
     - ``a03774115a487385``
     - equal
   * - ``tmr.v``
     - 41,293,005
     - ``e909d3a9d329b22c``
     - equal
   * - ``tmr_SS.lib``
     - 314,008
     - ``a8a7a3929d0ac422``
     - equal
   * - ``tmr_FF.lib``
     - 313,454
     - ``47d82e09b3415d8c``
     - equal
   * - ``tmr_shift_SS.lib``
     - 315,023
     - ``fe4db6e2becc09df``
     - equal
   * - ``tmr_shift_FF.lib``
     - 314,467
     - ``f36bfce4ebf6fe87``
     - equal
   * - ``tmr_func.sdc``
     - 5,201
     - ``207659f66a8f7313``
     - equal
   * - ``tmr_shift.sdc``
     - 5,222
     - ``46b74d1bfb5ea319``
     - equal
   * - ``tmr_SS.spef``
     - 224,681,458
     - ``9cbbff61daadf66f``
     - differs (manifest fb863fc2d711e8c8, 224,681,458 bytes)
   * - ``tmr_FF.spef``
     - 224,681,458
     - ``d511b207d116014e``
     - differs (manifest f7bbf66381cd9c7b, 224,681,458 bytes)

The LEF, the netlist, the four Liberty views and the two SDC views are byte for byte the release's, so the SRAM's check derate changed no arc at the block's boundary. The GDS and the two SPEFs have the release's sizes and other sums. Ad hoc reads, whose scripts are not kept in the repository, found where they differ: the SPEFs of this run equal each other once their ``*DATE`` lines are left out, and the GDS of this run and a second GDS written from the same database by ``flow/reopen.tcl`` in the working tree (17:07) gave one SHA-256 over their 21,946,972 records once the date fields of their 202 BGNLIB and BGNSTR records were zeroed. The release's own GDS and SPEF files are not kept, so they were not compared in this way; the manifest's sums of them stand for release 1.2's files, and this run's sums are given above.

What this run leaves open
-------------------------

- Hold at FF keeps 0.12 ps above the 6 ps kept for the chip's flat timing, at the template SRAM's ``addr_in[4]``, in both modes; two more template SRAM inputs lie within 0.4 ps of it (``addr_in[3]`` at +6.33 ps, ``addr_in[0]`` at +6.48 ps). No change was made for them, since the target is met.
- The layout is still release-1.2's resumed build (runs/release-1.2.rst): no single commit has built it from an empty folder.
- The routing stage's correlation target (release-1.2a: 27.9 ps against 25) is a figure of the routing stage, which this run did not run.
