ECO route on joined wires (eco-7)
=================================

A development run of the ECO's second part (``flow/eco_cells.tcl``) on release-1.2a's routed database, to see whether joining the wires that the routing stage's router cut on pins lets the ECO's detailed route pass where release-1.2a's stopped. It is no release run, and it was stopped by hand.

Input: release-1.2a's ``5_eco_swaps.odb`` (the ECO's first part at 8b4fbbb, runs/release-1.2a.rst) and its ``5_eco_marker_nets.txt`` (``net1434``), outside the repository. Code: ``flow/eco_join_cuts.py`` and ``flow/eco_cells.tcl`` as committed in 4c7dfe0, the second part run with 7 threads.

The join (single thread, 1 min 52 s)::

    eco join: 122406 wires read and written again exactly
    eco join: 58 cut ends on pins joined on 57 nets, 0 pins still with a cut end on their shape

The 58 pins are those that ``scripts/eco_split_pins.py`` lists on release-1.2a's routed database, the six that stopped release-1.2a's ECO among them.

The second part then did what it did in release-1.2a (the same two buffers, on ``net2917`` for slew and ``net3067`` for hold, estimated setup +25.0 ps at SS and hold +7.6 ps at FF), took five nets to route again, and started the detailed route. Its first pass ran through in about 12 minutes at about 40 GB and ended with 237 markers, with no DRT-1231 stop; release-1.2a's first two attempts stopped in that pass. The second pass had reached 80% (208 markers) when the run was stopped by hand, to start the release run's ECO stage on the same code with the machine's memory to itself.

So the join removed every stop that the first pass met in release-1.2a, and no stop came in the part of the second pass that ran. Whether the route ends clean was not seen in this run.

The self-test (``make eco-join-selftest``) on the same ``5_eco_swaps.odb``::

    eco join selftest: roundtrip: the script stopped as it must: net _000000_: its wire does not come back exactly through the decoder and encoder
    eco join selftest: cover: the script stopped as it must: net _000583_: the joined piece at M2 (124830, 148077) does not cover the two

Later
-----

The join of 4c7dfe0 also joined 46 cut ends written with the default extension, which the router does not take for its own cuts. In the first ECO of the release run that followed (runs/release-1.2.rst), 6 of those 46 joined pieces, each ending 3 database units past the line with an end extension of 6, were lost in the detailed route and left six nets open. Commit 0b411a9 joins only truncated ends (written with no extension) and no piece that would need an end extension other than none or half the width: 12 cut ends on 11 nets of this database, the six nets that stopped release-1.2a's ECO among them. The count of wires in the round trip above is that of the database (122,406); the message of commit 4c7dfe0 gives one more, from a trial script that counted a scratch net.
