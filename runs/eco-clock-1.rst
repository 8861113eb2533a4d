Clock skew on extracted wires: fitting the estimate, and threshold swaps in the ECO (eco-clock-1)
=================================================================================================

Both parts ran on route-7's routed database and its extraction (``5_route.odb`` and ``5_route.spef``, ``flow/route.tcl`` of commit 3286a1d), at SS in func, one thread a session.

The question
------------

route-7's tree spread over 39.8 ps on the placement estimate of the clock-tree stage (``set_wire_rc -clock -layer M5``) and over 78.3 ps on extracted wires (runs/route-7.rst). The balancing step of the clock-tree stage adds delay buffers to early branches by the estimate, so the estimate must predict each branch's arrival, not only the mean.

A uniform clock-wire resistance and capacitance
-----------------------------------------------

``scripts/fit_clock_rc.tcl`` writes the late arrival of clk at every register and SRAM clock pin (11,706) at SS, once from the extraction and once for each clock-wire estimate. The arrivals were compared pin by pin (the spread of the difference after its mean is taken off is the "rms" column)::

    clock-wire estimate (kohm/um, fF/um)   skew    mean   offset   rms
    extracted                              78.3   446.1      -      -
    M5 (0.0193, 0.1716), the stage's       40.0   475.1    29.1    8.0
    0.0193, 0.15                           45.7   453.4     7.4    8.2
    0.0193, 0.13                           51.9   438.9    -7.1    8.8
    0.0193, 0.21                           48.6   495.3    49.2    8.8
    0.012, 0.15                            59.9   440.9    -5.1    9.3
    0.0193, 0.25                           60.1   522.4    76.3   10.6
    0.03, 0.1716                           61.7   488.9    42.9   10.9
    0.03, 0.21                             77.6   518.4    72.3   13.8
    0.0514, 0.1445 (the platform's)        97.7   506.0    59.9   17.4
    0.04, 0.21                            108.6   540.8    94.7   19.7

The stage's own M5 values fit best. No uniform value predicts the extracted spread: the misfit lies in single nets. The two ends of the extracted spread, traced buffer by buffer:

- the latest pins (489.0 ps, window ingest, behind its gate) hang on a BUFx12 whose 57 um net to 11 leaf buffers took 24.8 ps of wire delay and 58 ps of slew extracted, against 11.6 ps and 48 ps on the estimate;
- the earliest pins (428.4 ps, compensation unit, behind its gate) follow a path whose every stage is a few picoseconds faster extracted, 48 ps in all against 29 ps for the mean pin, and whose leaf buffer the clock-tree stage had made SLVT because the estimate put it late.

The global route's guides read back on the detailed route (``GUIDES=``) gave no estimate at all: pins were missing routes (EST-0026) and the arrivals fell 77 ps short on average, with 116 ps of spread.

So the estimate cannot be fitted further by one figure, and the skew is mended where the wires are known.

Threshold swaps of tree cells in the ECO
----------------------------------------

``flow/eco_clock.tcl`` (sourced by ``flow/eco.tcl`` before any repair) swaps tree cells on the routing stage's extraction. The three flavours of a cell share one layout, so no wire changes. It tries the cells above the latest clock pin one flavour faster, from the leaf up, and those above the earliest pin one flavour slower, and keeps a swap only where the spread over every clk register and SRAM clock pin at SS shrinks and no pin below the cell exceeds 55 ps of slew at SS. It stops at 45 ps or when neither end can gain.

On route-7, with the ECO's session set-up (both corners, the extraction read for each), 272 s::

    eco: clock clk, 11706 clock pins, skew 78.3 ps at the slow corner before, 46.7 ps after 23 flavour swaps of tree cells (431.5 to 478.2 ps), target 45.0 ps

The project's clock check (``scripts/check_clocks.tcl``, which extracts the database again) on the database that the test wrote:

::

    check_clocks func slow: clk, 17629 tree pins, 11706 clock pins, insertion 431.5 to 478.2 ps (mean 448.7, early mean 391.8), skew 46.7 ps, ...
    check_clocks func slow: clk clock-pin slew worst 60.6 ps at u_row_aligner1.aligned[127]$_DFF_P_/CLK, 1 of 11706 pins over 60.0 ps
    check_clocks func typical: clk, ... insertion 320.4 to 364.5 ps (mean 335.3, early mean 293.5), skew 44.1 ps, ...
    check_clocks func typical: clk clock-pin slew worst 50.5 ps at u_row_aligner1.aligned[127]$_DFF_P_/CLK, 0 of 11706 pins over 60.0 ps
    check_clocks func fast: clk, ... insertion 256.8 to 299.7 ps (mean 271.3, early mean 238.1), skew 42.9 ps, ...
    check_clocks func fast: clk clock-pin slew worst 45.7 ps at u_row_aligner1.aligned[127]$_DFF_P_/CLK, 0 of 11706 pins over 60.0 ps

The skew at SS is now within the 60 ps target (route-7 before the swaps: 78.3 ps SS, 57.0 TT, 50.4 FF). The check still fails at SS on one clock pin's slew, 60.6 ps, the same pin and figure as before the swaps; the ECO's clock-pin slew step, which runs after the setup repair and makes the leaf buffers of such pins SLVT, did not run in this test.

A second test with a 60 ps target stopped at 54.3 ps after 12 swaps and was followed by the ECO's setup repair (threshold swaps, 25 ps margin), which found setup at +29.2 ps and nothing to repair, so it did not show whether the resizer accepts swaps made before it. The stage therefore reads its parasitics again after the swaps, as it did at its start.

The first part of the ECO on route-7
------------------------------------

``flow/eco.tcl`` of commit 4dd478c on route-7's routed database, 4 threads (``FLOW_BUILD=build/flow FLOW_THREADS=4 openroad -threads 4 flow/eco.tcl``), 33 minutes::

    eco: routed slow: setup 28.2 ps, tns 0.0 ps, hold 2.5 ps, hold tns 0.0 ps
    eco: routed fast: setup 207.6 ps, tns 0.0 ps, hold -1.6 ps, hold tns -4.3 ps
    eco: clock clk, 11706 clock pins, skew 78.3 ps at the slow corner before, 46.7 ps after 23 flavour swaps of tree cells (431.5 to 478.2 ps), target 45.0 ps
    eco: clock balanced slow: setup 29.2 ps, tns 0.0 ps, hold 10.2 ps, hold tns 0.0 ps
    eco: clock balanced fast: setup 204.8 ps, tns 0.0 ps, hold 1.0 ps, hold tns 0.0 ps
    eco: worst register clock-pin slew 60.6 ps at the slow corner, 1 leaf buffers made SLVT
    eco: 2 drivers of pins over their slew limit made SLVT, 49 pins still over at the slow corner
    eco: func, 6 cells slowed for hold, hold 4.1 ps fast, 23.2 ps slow
    eco: threshold recovery, 6000 LVT cells now RVT, 8920 put back, setup 28.6 ps, hold 4.1 ps
    eco: 6032 threshold swaps made in the routed database, every wire kept

Of the 23 swaps, 7 made cells above the latest pins faster (window ingest's gated tree, the buffer of one SRAM gate, and two cells of the ungated tree) and 16 made cells above the earliest pins slower (eleven in the compensation unit's gated tree, two engines' leaves, a leaf and a leaf-reach buffer of the ungated tree, a delay buffer of the builder and a balancing buffer of the clock-tree stage). The swaps raised hold by 7.7 ps at SS and by 2.6 ps at FF. The resizer ran after the swaps with the parasitics read again.

The clock check on the database with the swaps (``5_eco_swaps.odb``, before the ECO's second part) passes in both modes at every corner::

    check_clocks func slow: clk clock-pin slew worst 56.3 ps at u_row_aligner1.aligned[127]$_DFF_P_/CLK, 0 of 11706 pins over 60.0 ps
    check_clocks func slow: clk, ... insertion 431.5 to 478.2 ps (mean 448.7, early mean 391.8), skew 46.7 ps, ...
    check_clocks func typical: clk clock-pin slew worst 48.5 ps ..., skew 44.1 ps
    check_clocks func fast: clk clock-pin slew worst 44.8 ps ..., skew 42.9 ps

What this run does not show
---------------------------

The ECO's second part (buffers and new wires), the finish stage and the sign-off command were not run on route-7 after the swaps. The release run of 1.1 is the first run of the whole ECO with this step.
