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
routing and fill under the final revision's settings (setup margin 0.05 ns
after the tree, 5% electrical margin, wire capacitance of the sign-off
corners in every estimate), then through the new repair stage
(``eco/flow/repair.tcl``), which extracts the routed database as the
sign-off command does and repairs what that extraction shows.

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

The global route had no overflow. The flow's nominal extraction read
+0.110 ns, and the sign-off extraction -0.059 ns, a gap of 0.17 ns, close to
the base's 0.19 ns (route-4).

2. Cause
========

The failing path is the exclusion test in the cycle after the last bin:
from ``u_peak/rank_index[3]`` through the distance compare, the priority
chain over entries 1 to 9 and the select, into ``u_peak/second_power[21]``.
Its last three gates are single-strength cells that drive long nets: a
``nand4_1`` into 0.041 pF (0.802 ns) and an ``a221oi_1`` into 0.026 pF
(0.719 ns). The tree stage read this path at +0.051 ns with the placement
estimate at the slow corner's capacitance, so the estimate of these nets
was short by more than the capacitance scale.

The repair stage swapped pins on five cells and predicted +0.045 ns, but
the extraction after routing gave -0.051 ns. The kit has no stronger
variant of these three cells, and the stage could not buffer: the global
routes that the incremental router takes from the routed database do not
join every net's pins, and rebuffering stopped there (RSZ-0074), so the
stage ran with buffering off.

3. Fixes for the next run
=========================

- The tree stage keeps 0.15 ns of setup margin (``eco/flow/settings.tcl``),
  about the error seen on this path, so that buffering fixes it before
  routing (route-f2).
- The repair stage keeps buffering off. Two trials on this database tried
  to let it buffer (section 4) and both failed.

4. Trials of a buffering repair
===============================

Both ran on a copy of this run's filled database with a setup margin of
0.15 ns, from scratch copies of the repair script, and neither is in the
flow:

- Global routes made afresh (``global_route``) before the incremental
  session: rebuffering still stopped, on another net.

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin '_56176_/Y'
     and net '_16518_' at grid (306000, 846000): found route to 2 pins, expected 3

- No incremental session during the repair, so that the resizer works on
  the placement's Steiner trees: the resizer stopped with a segmentation
  fault (``Signal 11 received``) in its first buffering move.
