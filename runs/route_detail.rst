First detailed route
====================

Stage: routing (``flow/route.tcl``), detailed route of the globally routed database of route_global (120,548 cells, built on the placement place-2 of an RTL older than commit fa0b88a, derating 0.1), 6 threads.

The router's first pass ended with many markers, and its first repair pass had not ended after 29 minutes, when the run had to be stopped at the end of the working session::

    Completing 100% with 33037 violations.
    [INFO DRT-0199]   Number of violations = 42657.
    [INFO DRT-0195] Start 1st optimization iteration.
        elapsed time = 00:28:52, memory = 37704.05 (MB).

The pass took about 25 minutes and 37 GB of memory. No routed database was written, so nothing downstream of routing (fill, GDS, the final netlist, extraction, the whole sign-off run) has been made yet. The markers were not read by place, so whether they gather at the SRAM pin walls, where global routing overflowed at the platform's derating of 0.25, is still open. The next run must start from a placement of the committed RTL, read the first pass's marker report before the repair passes, and leave the whole session for detailed routing.
