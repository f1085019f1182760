..
   ==========================================================================
   route-f1.rst : first routed layout of the final revision
   ==========================================================================

=====================================================
Run route-f1: Final Revision, First Routed Layout
=====================================================

1. Result
=========

The placement of place-f1 went through stitching, the tree, hold repair,
routing and fill under the settings of the final revision. These are a setup
margin of 0.05 ns after the tree, an electrical margin of 5% and the wire
capacitance of the sign-off corners in every estimate. The database then
went through the new repair stage (``eco/flow/repair.tcl``), which extracts
the routed database as the sign-off command does and repairs what that
extraction shows. The stage reports gave these lines:

.. code-block:: text

   == final 5_2_cts     wns_ns 0.021   hold_wns_ns 0.089   sram_read_slack_ns 1.498
                        cells 57188   cell_area_um2 1105477.6
   global     setup slow  -0.827 fast   2.153   hold slow   0.229 fast   0.061
   repaired   setup slow  -0.607 fast   2.124   hold slow   0.266 fast   0.075
   == final 5_4_route   router_violations 0   antenna_rounds 1
   == final 6_finish    wns_ns 0.110   hold_wns_ns 0.013   cells 58699   (nominal extraction)
   extracted  setup slow  -0.059 fast   2.311   hold slow   0.050 fast   0.007
   repair: setup -0.059 ns, hold 0.007 ns
   == final 6_1_repair  setup_after_ns -0.051   hold_after_ns 0.023   cells_added 1
                        nets_rerouted 12   diodes_added 4   antenna_rounds 1
   problem: setup -0.051 ns at the slow corner

The global route had no overflow. The nominal extraction of the flow read
+0.110 ns and the sign-off extraction -0.059 ns. The gap of 0.17 ns is close
to the 0.19 ns of the base (route-4).

2. Cause
========

The failing path is the exclusion test in the cycle after the last bin:
from ``u_peak/rank_index[3]`` through the distance compare, the priority
chain over entries 1 to 9 and the select, into ``u_peak/second_power[21]``.
Two of its last three gates are single-strength cells that drive long nets: a
``nand4_1`` into 0.041 pF (0.802 ns) and an ``a221oi_1`` into 0.026 pF
(0.719 ns). The tree stage read this path at +0.051 ns with the
placement estimate at the capacitance of the slow corner. The estimate of
these nets was therefore short by more than the capacitance scale.

The repair stage swapped pins on five cells and predicted +0.045 ns, but
the extraction after routing gave -0.051 ns. The kit has no stronger
variant of these three cells, and the stage could not buffer. The global
routes that the incremental router takes from the routed database do not
join all pins of every net, and rebuffering stopped there (RSZ-0074). The
stage therefore ran with buffering off.

3. Fixes for the next run
=========================

- The tree stage keeps 0.15 ns of setup margin (``eco/flow/settings.tcl``),
  about the error seen on this path, so that buffering fixes it before
  routing (route-f2).
- The repair stage keeps buffering off. Two trials on this database tried
  to let it buffer (section 4) and both failed.

4. Trials of a buffering repair
===============================

Both trials ran on a copy of the filled database of this run with a setup
margin of 0.15 ns, using scratch copies of the repair script. Neither is in
the flow. The two trials went as follows.

- Global routes were made afresh (``global_route``) before the incremental
  session. Rebuffering still stopped, on another net.

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin '_56176_/Y'
     and net '_16518_' at grid (306000, 846000): found route to 2 pins, expected 3

- The repair ran without an incremental session, so that the resizer
  works on the Steiner trees of the placement. The resizer stopped with a
  segmentation fault (``Signal 11 received``) in its first buffering move.
