Clock tree and routing of the frozen RTL (route-2)
=================================================

Stages: clock tree (``flow/cts.tcl``), global and detailed routing (``flow/route.tcl``), at commit 8131ee5, on placement place-9 of the frozen RTL with the SRAMs of each column 0.96 um apart. 8 threads.

Clock tree
----------

The nine SRAM clock pins were set aside, the trees of ``clk`` and ``hclk`` built with wires estimated on M5, and each SRAM then hung on a leaf buffer of its own beside its pin, fed from the nearest leaf net of ungated registers (6.0 to 8.2 um away for seven of them, 45.4 and 55.4 um for the two lowest SRAMs of the columns). Timing repair after the tree inserted 4,463 hold buffers, mostly for the SRAM inputs, whose hold requirement is about 50 ps::

    cts: before repair slow: setup -70.5 ps, tns -12483.5 ps, hold -55.1 ps, hold tns -10265.4 ps
    cts: before repair fast: setup 181.1 ps, tns 0.0 ps, hold -59.3 ps, hold tns -33653.2 ps
    cts: after repair slow: setup 10.2 ps, tns 0.0 ps, hold 18.6 ps, hold tns 0.0 ps
    cts: after repair fast: setup 208.0 ps, tns 0.0 ps, hold 9.5 ps, hold tns 0.0 ps
    5_cts: cells 124802, cell area 15551.4 um2, slvt 0.7%, worst setup slack 10.2 ps, tns 0.0 ps, worst hold slack 9.5 ps

Global routing
--------------

Signals on M2 to M7, clocks on M4 to M7, a derating of 0.1 on every layer. No overflow on any layer; 20.7% of the capacity used (M2 36.0%, M3 34.6%, M4 18.2%), 1,083,827 um of wire in 125,405 nets. Repair on global-route parasitics added 83 buffers for slew and capacitance, 40 for setup and 246 for hold (scan shift included)::

    route: global slow: setup -86.8 ps, tns -8615.6 ps, hold 10.7 ps, hold tns 0.0 ps
    route: global fast: setup 190.8 ps, tns 0.0 ps, hold -8.2 ps, hold tns -56.6 ps
    route: global, repaired slow: setup 9.4 ps, tns 0.0 ps, hold 21.5 ps, hold tns 0.0 ps
    route: global, repaired fast: setup 198.3 ps, tns 0.0 ps, hold 5.0 ps, hold tns 0.0 ps

Detailed routing
----------------

The router converged in 12 repair passes, 73 minutes in all, at 36 to 39 GB (up to 43 GB of resident memory with 8 threads, against 37 GB with 6 in route-detail-1)::

    pass        markers   minutes
    first        41,204     18
    1             8,131     21
    2             6,422     14
    3               783      6
    4 to 10     124 to 13   about 1 each
    11                0      4

    [INFO DRT-0198] Complete detail routing.
    Total wire length = 886900 um.
    Total number of vias = 1341528.
    route: 0 violations after detailed routing

None of the SRAM pin markers of route-detail-1 came back, which confirms the cause read there. Wire by layer: M2 185,340 um, M3 315,591, M4 172,085, M5 103,593, M6 58,172, M7 52,116, nothing on M8 and M9.
