..
   ==========================================================================
   place-4.rst : timing-driven global placement
   ==========================================================================

============================================
Run place-4: Timing-Driven Global Placement
============================================

1. Result
=========

Global placement with ``-timing_driven`` ran without fault on the scan
netlist and met the clock after placement. The running-maximum compare in
u_peak keeps 2.511 ns:

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 26858.36 (+2.41%)
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   removing 2 chained rebuffer cells
   Startpoint: u_peak/bin_power[1]$_DFF_P_
   Endpoint: u_peak/max_power[21]$_DFFE_PP_
                                        2.511   slack (MET)

2. Cause
========

The placer runs ``repair_design`` twice inside its own iterations and moves
cells on critical nets closer, so the repair afterwards found only three
failing endpoints instead of several hundred. With scan chains stitched after
global placement, the stock flow for this kit needed timing-driven placement
off. The chains here are not stitched yet, so the setting must be judged
again once they are.

3. Fix
======

``timing_driven`` is 1 in the flow settings.

4. Figures
==========

The table compares the last plain run with this one. The whole ``make
ci-flow``, from the RTL to the early sign-off run, took 8 min 3 s and
9 min 44 s in two runs on 8 threads, and both gave these figures.

====================  ==========  ==========
Figure                place-3     place-4
====================  ==========  ==========
WNS (ns)              -0.009      +0.067
TNS (ns)              -0.011      0.000
Compare (ns)          1.540       2.511
Cells                 --          62,140
Cell area (um²)       --          1,086,572
====================  ==========  ==========

The worst path runs from the window store's fine-read data into the
demodulation multiplier of u_fine (``u_fine/u_demod/imag_high[21]``).

5. Not checked
==============

Routing, overflow and DRC were not run. Hold (-0.282 ns with ideal clocks)
waits for the clock tree. Scan chains are not stitched, so 19,868 scan pins
(SCD and SCE) are still on no net.
