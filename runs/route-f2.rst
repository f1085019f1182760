..
   ==========================================================================
   route-f2.rst : final revision routed with the tree-stage margin
   ==========================================================================

=========================================================
Run route-f2: Final Revision with 0.15 ns after the Tree
=========================================================

1. Result
=========

The placement and scan chains of route-f1 were kept, and the stages from
the tree on ran again with a setup margin of 0.15 ns after the tree (commit
b9db270, ``eco/flow/settings.tcl``). The repair stage then found setup met
on the sign-off extraction and mended one hold endpoint. The stage reports
gave these lines:

.. code-block:: text

   == final 5_2_cts     wns_ns 0.148   hold_wns_ns 0.089   cells 57209   cell_area_um2 1105838.7
   global     setup slow  -0.739 fast   2.207   hold slow   0.229 fast   0.061
   repaired   setup slow  -0.490 fast   2.179   hold slow   0.266 fast   0.075
   == final 5_4_route   router_violations 0   antenna_rounds 1
   == final 6_finish    wns_ns 0.289   hold_wns_ns 0.008   cells 58651   (nominal extraction)
   extracted  setup slow   0.131 fast   2.353   hold slow   0.042 fast   0.002
   repair: hold 0.002 ns
   == final 6_1_repair  setup_after_ns 0.131   hold_after_ns 0.024   cells_added 1
                        nets_rerouted 2   router_violations 0   antenna_nets 0

The repair gave one delay cell to the hold endpoint
``u_peak/u_spectrum[1].u_sram/u_macro/A_DIN[24]``. The margin cost 21 cells
and 361 um² at the tree stage.

2. Compared with route-f1
=========================

The table below gives the figures of the sign-off extraction before and
after the repair stage of each run.

=======================================  ============  ============
Figure                                   route-f1      route-f2
=======================================  ============  ============
setup margin after the tree              0.05 ns       0.15 ns
setup, slow, before repair               -0.059 ns     +0.131 ns
hold, fast, before repair                +0.007 ns     +0.002 ns
setup, slow, after repair                -0.051 ns     +0.131 ns
hold, fast, after repair                 +0.023 ns     +0.024 ns
cells after repair                       58,700        58,652
=======================================  ============  ============

The complete sign-off run signoff-f2 judged this database. The layout
picture ``runs/layout_final.png`` shows this run.

3. Project checks on this database
==================================

The checks of the project gave the following results on this database.

.. code-block:: text

   PASS  trace: 9 chains hold all 9655 flops
   PASS  scan shift: 9 chains, 9655 flops, 4608 edges at a 40 ns period
   PASS  xprop: build/tsa_final/6_1_eco.v and RTL
   PASS  capture_flops   172 of 172 read-data bits into a flop within 40 um
   PASS  utilization     54.33% (plan 56%); cells and SRAMs over the core as signoff counts: 67.75%
   21 passed, 0 failed   (grid against route-7: every supply shape and pin as in the base)

The floorplan check first failed on the routed databases of both revisions,
because it counted the antenna diodes beside a capture flop as loads and the
hold delay cells as plain flops. It now leaves out both, and its bad cases
still fail.
