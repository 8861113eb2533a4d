Clock tree with SRAM clock gates and balancing (cts-5)
======================================================

``make cts`` on the placement of the SRAM clock gates (commit a75e634 for the RTL, the clock-tree stage as committed with this record), 8 threads. Insertion delays are at SS on placement parasitics, with the clock wires estimated on M5, from the clock check that the stage's make rule runs (``scripts/check_clocks.tcl`` with ``PARASITICS=placement``).

Cause
-----

In release 1.0 the SRAM clock pins were taken off the clock net before the tree was built and hung on leaf buffers afterwards, so nothing balanced them, and they came last. The tree builder also put the engines' and the other units' clock gates on a tree of their own, separate from the registers' tree, and balanced the two only on average. On placement parasitics the clk pins spread over 100.4 ps (363.9 to 464.3 ps), with the engines' gated registers earliest.

Each SRAM now has a clock gate in the RTL, which the builder takes as an ordinary sink of that gates' tree. The first build with the gates and no further step spread the clk pins over 84 ps, 401.4 to 485.2 ps. Two faults showed:

- The gate drives the macro's clock pin, which loads 25 fF. The gate of the RTL (ICGx1) gave that pin a slew of 291 ps at SS, and ICGx4 still 78 ps, against 60 ps. A BUFx12 clock buffer between gate and pin, placed beside the pin with the gate next to it, gives 33 ps at worst over every clk pin.
- A first balancing step with BUFx4 delay buffers took each to be 12 ps. They take 29 ps at SS when they drive a BUFx12, so each round overshot, and the latest pin rose from 486 to 517 ps.

Fix
---

The clock-tree stage (``flow/cts.tcl``) now places each SRAM gate and its buffer outside the macro's halo, level with its clock pin, before the tree is built. After the tree it measures every clk pin's arrival at SS on placement parasitics and walks the tree from the root:

- The leaves of the pins within 6 ps of the latest become SLVT (3 leaves).
- Every subtree whose pins all lie more than 40 ps below the latest pin gets delay buffers at its root, the fewest BUFx12 (18 ps) and BUFx4 (29 ps) whose delay lifts its earliest pin into the window and keeps its latest under the latest of the block. A subtree that cannot take a buffer is searched below its root. Four rounds, each measured again.

::

    cts: 3 leaves of the latest clock pins made SLVT
    cts: balance round 1, clk pins 401.4 to 479.1 ps at the slow corner, 0 buffers so far
    cts: balance round 2, clk pins 426.0 to 482.6 ps at the slow corner, 9 buffers so far
    cts: balance round 3, clk pins 444.9 to 489.1 ps at the slow corner, 13 buffers so far
    cts: balance round 4, clk pins 449.1 to 493.6 ps at the slow corner, 18 buffers so far
    cts: balanced with 23 buffers, clk pins 453.8 to 493.6 ps (39.8 ps) at the slow corner
    check_clocks func slow: clk, 17629 tree pins, 11706 clock pins, insertion 453.8 to 493.6 ps (mean 475.1, early mean 416.3), skew 39.8 ps

Each round lifts the latest pin a few picoseconds, since a delay buffer loads its parent net more than the pin that it replaced. The clock-pin slew is 33.1 ps at SS, 25.3 at TT and 21.7 at FF (release-1.0 at this stage: 40.4 ps at SS).

Insertion by group
------------------

At SS on placement parasitics, in ps, as earliest to latest (mean). Release 1.0 is the clock-tree stage of release-1.0.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - release-1.0
     - cts-5
   * - gen_engine[*]
     - 214
     - 408.8 to 438.3 (421.6)
     - 461.5 to 484.3 (474.1)
   * - gen_engine[*] gated
     - 2808
     - 363.9 to 437.1 (418.5)
     - 456.0 to 489.7 (471.1)
   * - top level
     - 70
     - 411.6 to 431.4 (415.7)
     - 472.5 to 485.1 (479.4)
   * - u_compensation_unit
     - 20
     - 410.6 to 434.2 (416.0)
     - 461.5 to 489.1 (476.2)
   * - u_compensation_unit gated
     - 976
     - 403.0 to 431.2 (411.0)
     - 453.8 to 489.1 (471.6)
   * - u_config_crossing
     - 114
     - 426.6 to 429.1 (428.1)
     - 474.7 to 481.9 (479.7)
   * - u_cu_sequencer
     - 352
     - 410.8 to 437.1 (420.8)
     - 462.4 to 487.7 (479.0)
   * - u_reset_sync
     - 3
     - 426.4 to 441.7 (436.6)
     - 473.1 to 486.9 (482.3)
   * - u_result_port
     - 66
     - 410.8 to 420.4 (415.3)
     - 472.8 to 485.2 (479.5)
   * - u_row_aligner0 gated
     - 240
     - 413.3 to 426.5 (416.4)
     - 474.0 to 481.5 (475.7)
   * - u_row_aligner1 gated
     - 240
     - 404.3 to 415.4 (409.8)
     - 469.7 to 493.6 (477.8)
   * - u_status_crossing
     - 102
     - 426.3 to 437.1 (431.7)
     - 475.0 to 480.1 (478.6)
   * - u_step_controller
     - 2173
     - 408.0 to 442.0 (426.6)
     - 457.2 to 489.3 (476.0)
   * - u_template_ingest
     - 252
     - 427.8 to 435.5 (430.4)
     - 475.3 to 481.8 (477.7)
   * - u_template_ingest gated
     - 120
     - 414.0 to 415.8 (414.8)
     - 486.9 to 489.0 (488.2)
   * - u_template_queue
     - 2731
     - 415.8 to 438.2 (427.7)
     - 469.4 to 482.6 (476.3)
   * - u_template_queue SRAM
     - 1
     - 448.4 to 448.4 (448.4)
     - 480.6 to 480.6 (480.6)
   * - u_window_ingest
     - 256
     - 410.5 to 428.6 (414.4)
     - 473.6 to 482.8 (478.6)
   * - u_window_ingest gated
     - 240
     - 410.6 to 433.1 (422.3)
     - 462.8 to 478.0 (471.1)
   * - u_window_store
     - 720
     - 418.4 to 436.6 (427.3)
     - 472.3 to 490.4 (480.1)
   * - u_window_store SRAM
     - 8
     - 431.3 to 464.3 (446.4)
     - 464.8 to 493.2 (477.1)
   * - every clk pin
     - 11,706
     - 363.9 to 464.3 (422.4), skew 100.4
     - 453.8 to 493.6 (475.1), skew 39.8

The mean insertion rose by 52.7 ps. The builder inserted 23 delay buffers of its own to match its two trees, against 8 in release-1.0 (``CTS-0036``), since the SRAM gates at the west wall lengthen the gates' tree, and the balancing step adds its 23 on the early branches. The clock check at this stage now fails where the clk skew at SS exceeds 60 ps (``CLOCK_SKEW_LIMIT``), and its self-test shows it failing at a limit of 10 ps.

Second build
------------

The same stage on the RTL of commit 5cabc3c (``uni`` reset), built from synthesis in a folder of its own at 4 threads, showed two faults of the step. The BUFx12 delay buffers take 28 to 30 ps at SS, not 18, and the step took the latest pin of each round as its ceiling, so the first round overshot and the latest pin rose from 493.6 to 513.2 ps over four rounds (55.9 ps in the end). And the earliest pin, ``gen_engine[5].u_cost_engine.mean_ready``, hangs straight on a branch buffer beside leaf buffers, where no subtree root could lift it. The step now measures each buffer type's delay after every round, keeps the ceiling of the first round with 3 ps to spare, and gives a clock pin on a branch net delay buffers of its own::

    cts: balance round 1, clk pins 410.0 to 493.6 ps at the slow corner, 0 buffers so far
    cts: balance round 2, clk pins 436.2 to 493.6 ps at the slow corner, 24 buffers so far, delays BUFx12 28.5 BUFx4 31.7
    cts: balance round 3, clk pins 454.0 to 493.6 ps at the slow corner, 32 buffers so far, delays BUFx12 29.8 BUFx4 29.1
    cts: balanced with 32 buffers, clk pins 454.0 to 493.6 ps (39.6 ps) at the slow corner

The route of release 1.1's first layout (route-7) was started from the database of the first build above, before this change.

SRAM enables
------------

The setup of each SRAM's ``ce`` now ends at its clock gate's enable, whose clock pin is clocked ahead of the macro's pin by the gate and the buffer. At SS, one corner in the session, read from ``4_place.odb`` with ideal clocks and from ``5_cts.odb`` with propagated clocks on placement parasitics:

.. list-table::
   :header-rows: 1

   * - ``ce`` endpoint (gate enable)
     - Placement, ideal clocks
     - After the tree and repair
   * - window store, list 0, bank 0, halves 0 and 1
     - 88.3, 129.0 ps
     - 27.2, 68.6 ps
   * - window store, list 0, bank 1, halves 0 and 1
     - 85.2, 156.1 ps
     - 15.3, 61.6 ps
   * - window store, list 1, bank 0, halves 0 and 1
     - 76.3, 117.5 ps
     - 10.8, 51.9 ps
   * - window store, list 1, bank 1, halves 0 and 1
     - 85.8, 87.2 ps
     - 25.9, 27.5 ps
   * - template SRAM
     - 427.8 ps
     - 311.6 ps

Before repair at this stage the worst endpoint of the block was a window SRAM's gate enable, at -211.4 ps in the first build and -170.2 ps here, since a gate's setup time is 73 ps at SS and its clock comes early. The repair met every one. The worst, from ``u_window_ingest.gen_window.beat[0]``, runs through 14 cells to the enable of list 0, bank 0, half 0.

Not done
--------

Skew on extracted wires is measured only once the block is routed. The hold repair of this stage ended at +2.7 ps at FF after legalization, against +9.6 ps in release-1.0, and the routing stage repairs hold again to 15 ps.
