DRC of the release-1.1 layout with further seeds (drc-seeds-1)
===============================================================

The sign-off command's drc check runs the flow's KLayout deck on a sample of the die's 23 x 24 windows: 111 of 552, a fifth, drawn by its seed. This record gives the further runs of that check on the final layout of release-1.1 (commit 9f7ae13, GDS md5 72e9f6db5d045466d6c2db47fe0e77cd), each with another ``--seed``, and the share of the die that they covered together.

Runs
----

Each run is the command's drc check alone, on a checkout of commit 9f7ae13 whose ``build/flow`` held copies of release-1.1's ``6_final.gds``, ``6_final.odb`` and ``1_synth.v``::

    signoff run signoff/tmr.toml --only drc --seed SEED -j CORES --out FOLDER/seedSEED

.. list-table::
   :header-rows: 1

   * - Seed
     - Cores
     - Time
     - Peak memory
     - Result
     - Windows
   * - 117
     - 3
     - 1,853 s
     - 4.9 GB
     - PASS, 3 of 3 items, 0 markers
     - 111
   * - 205
     - 2
     - 2,805 s
     - 4.9 GB
     - PASS, 3 of 3 items, 0 markers
     - 111
   * - 58
     - 3
     - 2,040 s
     - 4.9 GB
     - PASS, 3 of 3 items, 0 markers
     - 111
   * - 2
     - 4
     - 1,475 s
     - 4.9 GB
     - PASS, 3 of 3 items, 0 markers
     - 111
   * - 11
     - 5
     - 1,205 s
     - 4.9 GB
     - PASS, 3 of 3 items, 0 markers
     - 111
   * - 15
     - 5
     - 1,172 s
     - 4.9 GB
     - PASS, 3 of 3 items, 0 markers
     - 111
   * - 25
     - 5
     - 1,235 s
     - 4.9 GB
     - PASS, 3 of 3 items, 0 markers
     - 111
   * - 1
     - 5
     - 1,199 s
     - 4.9 GB
     - PASS, 3 of 3 items, 0 markers
     - 111
   * - 23
     - 5
     - 1,251 s
     - 4.9 GB
     - PASS, 3 of 3 items, 0 markers
     - 111
   * - 3
     - 5
     - 1,238 s
     - 4.9 GB
     - PASS, 3 of 3 items, 0 markers
     - 111

The windows of each run, counted with the functions of ``scripts/drc_windows.py`` (window placement, markers from each report) on the folders of the runs, the release run's own first, each folder read in a process of its own::

    drc_windows: build/signoff/tmr: drc pass, 0 markers, 111 windows, 111 new, 111 of 552 covered
    drc_windows: seed117: drc pass, 0 markers, 111 windows, 76 new, 187 of 552 covered
    drc_windows: seed205: drc pass, 0 markers, 111 windows, 47 new, 234 of 552 covered
    drc_windows: seed58: drc pass, 0 markers, 111 windows, 30 new, 264 of 552 covered
    drc_windows: seed2: drc pass, 0 markers, 111 windows, 19 new, 283 of 552 covered
    drc_windows: seed11: drc pass, 0 markers, 111 windows, 20 new, 303 of 552 covered
    drc_windows: seed15: drc pass, 0 markers, 111 windows, 15 new, 318 of 552 covered
    drc_windows: seed25: drc pass, 0 markers, 111 windows, 11 new, 329 of 552 covered
    drc_windows: seed1: drc pass, 0 markers, 111 windows, 10 new, 339 of 552 covered
    drc_windows: seed23: drc pass, 0 markers, 111 windows, 9 new, 348 of 552 covered
    drc_windows: seed3: drc pass, 0 markers, 111 windows, 7 new, 355 of 552 covered
    drc_windows: 355 of 552 windows covered (64.3%)

Every run, the release run's own among them, found 0 markers outside the 15 stock rules.

Choice of seeds
---------------

The first three seeds (117, 205 and 58) were chosen from draws read on a stand-in layout: the drc check was started for seeds 1 to 250 on a checkout whose ``6_final.odb`` was the release run's power-grid database and whose ``6_final.gds`` held small squares on one layer over the die, and each run was stopped once its clips were written, since the check writes every clip before its deck runs. ``scripts/drc_windows.py --plan`` chose 13 seeds that covered all 552 windows of those draws. On the routed layout the same seeds drew other windows: seed 117 shared 70 of its 111 windows with its stand-in draw, and seed 205 61. The draw follows the layout as well as the seed, and the windows that the routed layout's draws never held lie mostly over the SRAMs, so the stand-in's plan was dropped. Further seeds were then chosen from draws read in the same way on the routed layout itself (about four minutes and 5 GB a draw, as the check reads the whole GDS before it cuts the clips): seed 2, the best of the first three such draws, and then seeds 11, 15, 25, 1, 23 and 3, which led a greedy choice over 31 draws of seeds 1 to 30 and 1001 after the five runs before them. That choice needed 26 seeds to reach the 408 windows that those draws held at all, each of the last dozen adding three windows or fewer.

The draws favour windows full of shapes: in 35 draws read on the routed layout, the logic's windows came up again and again, while windows inside the SRAMs' outlines and at the die's edges came up seldom or never, and the 35 draws together held 408 windows. So further seeds cannot reach every window in reasonable time; the windows over the SRAMs, which hold only the grid and the wires above the black boxes, are the largest share of what is left. The first four runs took 25 to 47 minutes each at 2 to 4 cores beside the release run's checks, and the next six about 20 minutes each at 5 cores, three side by side.

What was not checked
--------------------

The other 197 windows of the release-1.1 layout were not checked by the deck. The SRAMs are black boxes in every run. The markers of the 15 stock rules were not judged.
