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

Not traced: why release-1.0's routing stage needed 965 buffers for 2,723 endpoints under its margin. Its databases are not at hand, and rebuilding release-1.0 to its routing stage was not done; this run counts release-1.1 only.
