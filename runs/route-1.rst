..
   ==========================================================================
   route-1.rst : scan enable on one net, overflow not read
   ==========================================================================

===================================================
Run route-1: Scan Enable on One Net at Global Route
===================================================

1. Result
=========

The first pass over the rebuilt netlist (48,949 placed cells) stitched the
chains, built the trees and repaired hold in both modes, and then stopped at
global route:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 9342 terminals.
   Error: route.tcl, 42 global route printed no overflow total

2. Cause
========

Both constraint files hold ``scan_en`` by case analysis, and ``repair_design``
skips a constant net, so the stitch stage left every SE pin and the nine
clock gates on the port's net. Sign-off's fanout limit of 8 would have failed
it.

The route stage looked for the router's overflow table in its log, but the
router prints that table only with ``-verbose``. The explicit ``pin_access``
ahead of global route had also cost 6 minutes, which detailed routing spends
again.

3. Fix
======

The stitch stage lifts the case analysis on ``scan_en`` before its repair,
which then built the enable's buffer tree (1,705 buffers in 58 nets, most
of them on ``scan_en``). Global route runs with ``-verbose`` and without
``-allow_congestion``, so any overflow left after its iterations stops the
stage with the database kept. The separate pin access step was dropped.

4. Figures
==========

The table gives the stage results before and after the fix. Timing is from
placement parasitics, setup at the slow corner and hold at the fast corner.

=============================  ==========  ==========
Figure                         route-1     route-2
=============================  ==========  ==========
scan_en loads on one net       9,342       at most 8
cells after the tree           51,284      52,920
WNS after the tree (ns)        -0.024      -0.028
hold WNS after the tree (ns)   +0.054      +0.056
shift hold WNS (ns)            +0.060      +0.060
=============================  ==========  ==========

5. Not checked
==============

Global route did not finish in this run, so no overflow, DRC or routed
timing was recorded.
