Timing repair after the clock tree
==================================

Stage: clock tree (``flow/cts.tcl``), repair at the slow and fast corners together with a
margin of 10 ps for setup and hold.

The functional SDC holds ``scan_en`` at 0 by case analysis, so placement left the port
unbuffered on 12,190 pins. The first run took the case analysis away for the whole repair, so
that the shift paths would get hold repair. The scan enable then entered timing with its
``hclk`` input delay of 1,000 ps under the 941 ps crossing bound, and setup repair spent itself
on the enable pins::

  final | ... | -1050.146 | ... | 12687 | u_template_queue.template_word\[4\]\[80\]$_DFF_PP_/SE
  [WARNING RSZ-0062] Unable to repair all setup violations.
  cts: after repair slow: setup -30.7 ps, tns -2599.9 ps, hold 12.2 ps, hold tns 0.0 ps

These paths do not exist in either mode that sign-off times, since ``scan_en`` is a constant
in both. The stage now buffers the enable first (an input buffer at the pin, then
``repair_design`` with the case analysis lifted), repairs setup and hold in functional mode,
and then repairs hold alone with ``scan_en`` set to 1, in which the scan inputs are timed in
place of the data inputs.

.. list-table:: Slack after the stage, ps
   :header-rows: 1

   * - Run
     - Setup, slow
     - TNS, slow
     - Hold, slow
     - Hold, fast
     - Hold buffers
   * - before repair
     - -29.2
     - -2,602.9
     - -59.9
     - -60.6
     -
   * - ``scan_en`` free during repair
     - -30.7
     - -2,599.9
     - 12.2
     - 9.1
     - 3,510
   * - functional repair, then hold with ``scan_en`` at 1
     - 9.7
     - 0.0
     - 12.1
     - 9.1
     - 3,512

The stage took 5 minutes 15 seconds on 6 threads and left 120,182 cells (0.7% SLVT).
The hold repair with ``scan_en`` at 1 found nothing left to mend, because the data-input repair
had already covered the scan inputs, whose hold arcs the case analysis does not disable.

Placement parasitics only. The figures on extracted parasitics are in the finishing record.
