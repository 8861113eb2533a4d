The ECO's mend of scan_en hold on the release-1.1a layout (eco-5)
================================================================

The release run of 1.1 (release-1.1a, commit 31b1536) failed the sign-off command on the shift-mode hold of ``scan_en`` at three SE pins (-4.2 ps at SS) and on the core reset's crossing, unlisted in the shift mode. Commit d4211fb lets the ECO's scan-enable hold pass buffer SE pins whatever the functional setup reads there, and commit cc0539f lists the crossing for the shift mode.

This run repeats the ECO's second part (``flow/eco_cells.tcl`` of commit cc0539f) and the finish stage on the release run's own first-part database (``5_eco_swaps.odb``) and extraction, 8 threads, in a build folder of its own, then runs the command's slack and crossings items on the result (``signoff run --only slack,crossings``, its own ``--out``). The first part of the ECO is unchanged by the two commits, so its output is the one that a new run of the whole stage would give.

A first try, started while the release run's power step ran, was stopped by the kernel's memory killer in the detailed route (42 GB).

The second try started at 22:14, 8 threads, and ran the ECO's second part in 45 minutes (router 33 minutes, peak 42.5 GB) and the finish stage in 2::

    eco cells: 53 buffers added, 0 pins over 90% of the slew limit, 0 over 90% of the capacitance limit
    eco cells: buffered, estimated fast: setup 192.3 ps, tns 0.0 ps, hold 6.0 ps, hold tns 0.0 ps
    eco cells: 85 nets to route again
    eco cells: 0 markers and 0 unrouted nets after detailed routing
    finish slow: setup 30.8 ps, tns 0.0 ps, hold 22.6 ps, hold tns 0.0 ps
    finish fast: setup 193.5 ps, tns 0.0 ps, hold 4.9 ps, hold tns 0.0 ps

The scan-enable pass buffered 22 SE pins this time, from -7.9 ps up to its 6 ps target (the release run's pass had skipped them all); the other 31 buffers are those of the release run.

``signoff run signoff/tmr.toml --only slack,crossings -j 12`` on the result::

    PASS  crossings    9 of 9 items passed, 105 s

    PASS  slack        36 of 36 items passed, 600 s
    setup_slack_func_SS_ns=0.030808  hold_slack_func_SS_ns=0.022604  hold_slack_func_FF_ns=0.006004
    setup_slack_shift_SS_ns=0.21522  hold_slack_shift_SS_ns=0.022604  hold_slack_shift_TT_ns=0.016466  hold_slack_shift_FF_ns=0.006004

Both items that failed in release-1.1a pass on this layout: shift hold at SS went from -4.2 to +22.6 ps, and setup is unchanged at +30.8 ps. This was a run of two items on a re-run ECO, not a sign-off; a new release run from a clean clone must sign release 1.1 off.
