The ECO's mend of scan_en hold on the release-1.1 layout (eco-5)
================================================================

The release run of 1.1 (release-1.1, commit 31b1536) failed the sign-off command on the shift-mode hold of ``scan_en`` at three SE pins (-4.2 ps at SS) and on the core reset's crossing, unlisted in the shift mode. Commit d4211fb lets the ECO's scan-enable hold pass buffer SE pins whatever the functional setup reads there, and commit cc0539f lists the crossing for the shift mode.

This run repeats the ECO's second part (``flow/eco_cells.tcl`` of commit cc0539f) and the finish stage on the release run's own first-part database (``5_eco_swaps.odb``) and extraction, 8 threads, in a build folder of its own, then runs the command's slack and crossings items on the result (``signoff run --only slack,crossings``, its own ``--out``). The first part of the ECO is unchanged by the two commits, so its output is the one that a new run of the whole stage would give.

A first try, started while the release run's power step ran, was stopped by the kernel's memory killer in the detailed route (42 GB).

The second try started at 22:14 with the machine otherwise idle but for CI. Its detailed route was still in its first pass at 22:47, and the session ended before the finish stage and the command's items could run on it. This record therefore holds no result: the mend is not yet checked by any run.
