First detailed route
====================

Stage: routing (``flow/route.tcl``), detailed route of the globally routed database of route_global (120,548 cells, built on the placement place-2 of an RTL older than commit fa0b88a, derating 0.1), 6 threads.

The router's first pass ended with many markers, and its first repair pass had not ended after 29 minutes, when the run had to be stopped at the end of the working session::

    Completing 100% with 33037 violations.
    [INFO DRT-0199]   Number of violations = 42657.
    [INFO DRT-0195] Start 1st optimization iteration.
        elapsed time = 00:28:52, memory = 37704.05 (MB).

The pass took about 28 minutes and 35 to 37 GB of memory. The session ended, but the router went on until the machine was stopped, about 4 h 20 min after it began, and its log and marker reports were read in the next session. The markers fell quickly and then stopped at nine::

    pass        markers   minutes
    first        42,657     28
    1             9,920     33
    2             8,162     22
    3             1,341     11
    4 to 10     747 to 190  about 2 each
    11 to 21    113 to 9    2 to 9 each
    22 to 53          9     up to 33 each

The nine left after pass 21, from the marker report of pass 50::

    violation type: Metal Spacing
        srcs: inst:u_window_store.gen_list\[0\].gen_bank\[1\].gen_half\[1\].u_sram.u_macro net:u_window_store.gen_list\[0\].gen_bank\[1\].gen_half\[0\].u_sram.rdata\[0\]
        bbox = (46.6060, 86.4000) - (46.6420, 86.4480) on Layer M4
    violation type: Metal Spacing
        srcs: net:_090375_ net:VDD
        bbox = (51.2970, 154.6930) - (51.3000, 154.7270) on Layer M3

Six are of the first kind: the read-data pin 0 of a window SRAM lies 0.048 above the macro's south edge, and the macros of a column were abutted, so the pin's M4 wire could not keep its spacing to the macro below. Three are one net beside a VDD via stack of the M2-to-M5 connection in the channel.

Fixes that followed: the SRAMs of a column now stand 0.96 apart (``flow/floorplan.tcl``, ``stack_gap``), and the router stops after 25 passes (``-droute_end_iter``), since passes 22 to 53 took about two hours and changed nothing; what is left goes to the ECO stage. No routed database was written by this run.
