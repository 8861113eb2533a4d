CI time (ci-1)
==============

CI ran its eleven steps one after the other and took 1,173 to 1,262 s of wall time at the last landings, against the aim of 20 minutes. Three steps took four fifths of it: the sign-off command's function checks (314 s, 4 threads), placement (438 s, 8 threads) and the two floorplan checks (152 and 139 s). The early check ran without ``-j`` and so on every core.

``scripts/ci_steps.sh`` now runs the model and the cases first, since the bench reads the cases, and then three lanes side by side: the function checks at ``-j 4``, the simulations at 3 threads (step latency, four-state, and their self-tests), and placement at 8 threads. Once placement ends, the floorplan check and its self-test run side by side at 4 threads each (``make -o build/flow/4_place.odb``, so that neither remakes the stage stamps that the other reads), and the early check runs at ``-j 4`` once the function checks have freed their threads. A step on the placed database fails unrun when placement failed. Each step keeps its log and its pass or fail line, and the run ends with the wall time and the count of steps passed and failed.

.. list-table:: Step times in seconds, from a fresh clone with an empty HOME
   :header-rows: 1

   * - Step
     - One after the other (commit 079d60f)
     - Lanes, floorplan checks in turn (b28bec8 with the new script)
     - Lanes, floorplan checks together (7c525eb)
   * - model, cases
     - 1, 3
     - 1, 3
     - 1, 3
   * - function
     - 314
     - 349
     - 325
   * - latency, latency-selftest
     - 58, 68
     - 69, 72
     - 63, 73
   * - place
     - 438
     - 503
     - 436
   * - place-check, place-check-selftest
     - 152, 139
     - 151, 150
     - 131, 125
   * - early
     - 88
     - 110
     - 97
   * - wall time
     - 1,262
     - 808
     - 571

All three trials ended with 11 steps passed. The last two ran beside other jobs of the flow (global routing and repair at 8 threads), so their step times read a little long. The critical path is now model, cases, placement and the longer floorplan check.
