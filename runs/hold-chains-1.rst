Hold buffers by chain and load on release-1.1 (hold-chains-1)
=============================================================

``scripts/hold_chains.tcl`` counts the hold buffers that the clock stage and the routing stage add (instances named ``hold<N>``) in one stage database: the chains they form, from a buffer that no hold buffer drives to the cells that the chain finally feeds, by length, by number of loads and by the kind of pin at the end. It ran on three databases of release-1.1 (commit 9f7ae13), 2 threads each::

    HOLD_DB=5_cts.odb   openroad -no_init -exit scripts/hold_chains.tcl
    HOLD_DB=5_route.odb openroad -no_init -exit scripts/hold_chains.tcl
    HOLD_DB=6_final.odb openroad -no_init -exit scripts/hold_chains.tcl

.. list-table::
   :header-rows: 1

   * - Figure
     - after the clock stage (``5_cts.odb``)
     - after the routing stage (``5_route.odb``)
   * - hold buffers
     - 4,021
     - 6,949
   * - chains
     - 2,882
     - 4,919
   * - chains of one buffer
     - 2,120
     - 3,729
   * - chains of four or five buffers
     - 21
     - 181
   * - loads on scan inputs (SI)
     - 1,754
     - 3,693
   * - loads on other logic
     - 1,135
     - 1,268
   * - loads on SRAM pins (``wd_in``, ``addr_in``, ``we_in``)
     - 429
     - 430

The finished database (``6_final.odb``) reads the same as ``5_route.odb`` within two loads; the ECO's buffers have other names and are not counted.

So the routing stage's 2,928 hold buffers started 2,037 new chains, and the loads at the ends of chains grew by 1,939 scan inputs, 133 logic pins and one SRAM pin: about nine new chains in ten end on a scan input. A scan input is the one pin of its flop that the scan stage stitches to the Q of the flop before it, so a buffer in front of it delays that hop alone and no buffer can serve two such endpoints. The other 891 buffers lengthened chains, new or begun by the clock stage: chains of two buffers or more went from 762 to 1,190. Which endpoints the lengthened chains serve was not counted.

Release 1.0 beside it
---------------------

To compare, commit 2ee3c4a (release 1.0) was built again in a build folder of its own with ``make route``, 8 threads, and stopped once the routing stage had written ``5_grt.odb`` (its database after repair and incremental global route, before the detailed route), 11:04 to 12:12. The stages up to global routing repeat exactly at a fixed thread count, and this build's log repeats release-1.0's lines (``route: global, repaired slow: setup 11.4 ps ... hold 17.3 ps``, ``fast: ... hold 8.3 ps``, ``Found 2723 endpoints with hold violations``, ``Inserted 965 hold buffers``). The script then ran on that build's ``5_cts.odb`` and ``5_grt.odb``, and on release-1.1's ``5_grt.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0, clock stage
     - release 1.0, routing stage (``5_grt.odb``)
     - release 1.1, routing stage (``5_grt.odb``)
   * - hold buffers
     - 3,860
     - 6,571
     - 6,949
   * - added by the routing stage
     - 
     - 2,711
     - 2,928
   * - the routing stage's own count (RSZ-0032)
     - 
     - 965
     - 2,643 + 118 + 167 = 2,928
   * - chains
     - 2,716
     - 4,822
     - 4,919
   * - loads on scan inputs (SI)
     - 1,539
     - 3,597
     - 3,693
   * - loads on other logic
     - 1,211
     - 1,321
     - 1,268
   * - loads on SRAM pins
     - 577
     - 581
     - 430

So release-1.0's routing stage also added about one buffer in front of each endpoint under its margin: 2,711 hold buffers, 2,106 new chains and 2,058 more scan-input loads. Only its log's count was 965. In release-1.1 the log's count equals the buffers found in the database. In release-1.0 it is 1,746 short, close to the 1,758 endpoints of that repair (2,723 less 965) that the count left out. That repair was the one ``repair_timing`` call that mended setup and hold together. Release 1.1 calls it separately for each. Why the tool's count left those buffers out was not traced inside the tool. Against the buffers in the database, release 1.1's routing stage added 8% more hold buffers than release 1.0's, not three times as many. The figures of 965 in route-7 and in the review table came from the log line and are corrected here.
