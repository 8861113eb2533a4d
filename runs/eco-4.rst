ECO with buffers on route-6 (eco-4)
===================================

Stage: ``make eco finish`` at commit cb83234 on the routed database of route-6 (``build/`` kept its stages up to routing), 8 threads. This record covers the ECO stage's new second part, ``flow/eco_cells.tcl``, and the change that it led to (commit ed425ac).

Why
---

signoff-3 left three misses at the fast corner, none of which a threshold swap can mend:

- hold on ``scan_in[1]`` into ``u_step_controller.gen_machine[1].option_skip_q[29]/SI``, -0.157 ps, behind an input buffer that is already RVT;
- the slew at 16 SE pins of the template queue's taps, 0.334 ns against 0.32. The project's session with the sign-off command's database, SPEF and FF libraries reads 23 to 27 ps at the driver (``wire3033``, BUFx24) and 283 to 334 ps at the pins: the net is an RC tree of 73 loads, and the slew is made in its wires, not at its driver;
- the load of ``_149136_/Y`` (AOI21x1), 23.08 fF against 23.04.

What the stage does now
-----------------------

The first part (``flow/eco.tcl``) is unchanged: threshold swaps for setup, clock-pin slew, data slew and hold, made on a copy of the routed database that keeps every wire. It now writes ``5_eco_swaps.odb``. The second part reads that database with the routing stage's SPEF and:

1. splits the loads of each net whose pins are over 90% of their slew or capacitance limit behind a BUFx4f, placed at the centre of the loads it takes;
2. puts a BUFx2 (RVT) in front of each endpoint under 6 ps of hold at SS or FF, in either mode, where the endpoint has setup slack to spare, up to three deep;
3. legalises the new buffers with every other cell locked, removes the wires of the nets that changed, and routes them again with an incremental global route and the detailed router, which keeps the other wires.

First attempt: the router's work was lost
-----------------------------------------

The first run routed the 18 changed nets of 9 buffers to 0 markers in 31 minutes and then stopped on a Tcl error at the script's last lines, before writing the database. The script had been edited while the run was under way, and OpenROAD reads its script as it goes. Nothing was written; the run was repeated with the script left alone.

Second attempt (commit cb83234)
-------------------------------

::

    eco cells: BUFx4f_ASAP7_75t_R eco_buffer_1 on net3023 for 32 loads at (184.7, 155.9), slew over 288 ps
    eco cells: BUFx4f_ASAP7_75t_R eco_buffer_6 on _085629_ for 1 loads at (57.7, 152.1), slew over 288 ps
    eco cells: BUFx4f_ASAP7_75t_R eco_buffer_8 on _081390_ for 1 loads at (56.4, 114.9), 23.08 fF against a limit of 23.04
    eco cells: BUFx2_ASAP7_75t_R eco_buffer_9 on net780 for 1 loads at (74.8, 13.9), func hold -3.9 ps
    eco cells: 16 buffers added, 0 pins over 90% of the slew limit, 0 over 90% of the capacitance limit
    eco cells: buffered, estimated slow: setup 10.0 ps, tns 0.0 ps, hold 10.5 ps, hold tns 0.0 ps
    eco cells: buffered, estimated fast: setup 215.0 ps, tns 0.0 ps, hold 6.9 ps, hold tns 0.0 ps
    eco cells: 32 nets to route again
    [INFO DRT-0199]   Number of violations = 422.
    [INFO DRT-0199]   Number of violations = 150.
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0199]   Number of violations = 0.
    eco cells: 0 markers and 0 unrouted nets after detailed routing

(Lines of the other 12 buffers left out: 7 splits in all, one load split, 8 hold buffers.) The detailed router's first pass worked over the whole block, as in a full route, and took 14 minutes and 43 GB at 8 threads; the three passes after it took 19 minutes. The total wire length moved from 887,092 to 887,188 um, so the other wires were kept.

The finishing stage, on extracted parasitics::

    finish slow: setup -33.2 ps, tns -33.2 ps, hold 10.2 ps, hold tns 0.0 ps
    finish fast: setup 215.0 ps, tns 0.0 ps, hold 6.9 ps, hold tns 0.0 ps

One endpoint missed setup, ``u_row_aligner0.aligned[0]/D`` from ``u_step_controller.read_source0``, in a session with the slow corner alone::

    _153777_/Y (AO21x1_ASAP7_75t_R)         19.4 fF  slew 307.5  170.5 ps
    eco_buffer_610184/Y (BUFx4f_ASAP7_75t_R)  0.7 fF  slew  21.5  103.1 ps
    ...
    slack (VIOLATED) -33.2

The split of ``_085629_`` put its buffer beside the net's one load, 37 um from the driver. The driver kept the whole wire, and the buffer added 103 ps behind a 307 ps edge, on a path that had 10 ps of slack. The global-route estimate of the changed net read setup unchanged at 10.0 ps, so the stage cannot rely on its estimate to protect such a path.

Sign-off on this database
-------------------------

``signoff run --only slack,electrical,clocks`` on the finished database (into its own folder, 3 cores):

- slack FAIL, 35 of 37 items: setup/func/SS at -0.033241 ns on the path above, 1 of 26,037 endpoints. Hold passed at every corner in both modes, so the pending row for hold no longer has anything under it.
- electrical FAIL, 7 of 14 items: the slew of every pin passed, the SE pins included. The load of ``_149136_/Y`` rose to 23.21 fF at SS, 23.30 at TT and 23.44 at FF (limit 23.04).
- clocks passed, 16 of 16 items.

Hold, worst endpoint in ns, the same in both modes: +0.0102 at SS, +0.0091 at TT and +0.0071 at FF (signoff-3: +0.0096, +0.0056 and -0.0002). The worst SE pin slew at FF fell to 0.285 ns (limit 0.32).

The net of ``_149136_/Y`` (``_081390_``) runs 64 um from the driver at (56, 176) to its two loads at (57, 112) and (56, 115), and 21.8 fF of its 23.2 fF are wire. The buffer beside one load took that load's pin off the net but left the wire.

Changes (commits ed425ac and the one after it)
----------------------------------------------

- A net only near its limit (90 to 100%) is split only where every load that moves has 60 ps of setup slack at SS; a net over its limit is split in any case.
- A slew split's buffer stands halfway between driver and loads when the loads lie more than 20 um from the driver.
- A net near or over its capacitance limit has all its loads put behind one buffer halfway between the driver and the loads, so that the driver keeps half the wire.
- A hold buffer needs 50 ps of setup slack at its endpoint (was 40).

The decisions of the changed stage on the same database, without routing::

    eco cells: _085629_ near its slew limit, left as it is: its far loads have 16.0 ps of setup slack
    eco cells: BUFx4f_ASAP7_75t_R on _081390_ for 2 loads at (56.3, 144.6), 23.08 fF against a limit of 23.04, setup slack of the loads 38.4 ps
    eco cells: 15 buffers added, 1 pins over 90% of the slew limit, 0 over 90% of the capacitance limit

The changed stage was not routed on this build: its first full run is part of the release run, from an empty ``build/`` (runs/release-1.0.rst).
