..
   ==========================================================================
   route-7.rst : one buffer per SRAM on shared input nets
   ==========================================================================

===================================================
Run route-7: One Buffer per SRAM on Shared Inputs
===================================================

1. Result
=========

The route stage ran again on route-6's database after the tree (commit
2bfb1d5): before global routing, each net into the inputs of more than one
SRAM gets a buffer at each SRAM's pins. The earlier stages were unchanged,
so their checkpoints were reused.

.. code-block:: text

   buffers at SRAM inputs shared between banks: 50
   diodes at SRAM inputs and at the gates that SRAMs drive: 1096
   == 5_4_route    router_violations 0   antenna_rounds 2
   == 6_finish     wns_ns 0.352   tns_ns 0.000   hold_wns_ns 0.063   hold_wns_slow_ns 0.141
                   router_violations 0   antenna_nets 0   cells 54624   cell_area_um2 1063060.6

This database is the one that the complete sign-off run signoff-4 judged
(runs/signoff-4.rst). The own checks passed on it:

.. code-block:: text

   PASS  trace: 9 chains hold all 9341 flops
   PASS  scan shift: 9 chains, 9341 flops, 4452 edges at a 40 ns period
   PASS  scan: build/snap7/6_final.odb
   PASS  xprop: build/snap7/6_final.v and RTL

with the bad cases of both checks failing as they must (a cut chain link, a
tied scan enable, an output FIFO valid flag without reset). The layout
picture in the README is of this run.

2. Cause and fix
================

None left from this run: see signoff-4 for what sign-off found.

3. Probes after the run
=======================

The antenna probe of route-5 (a run-time copy of the kit's antenna deck,
edited as described in runs/route-5.rst, with four threads) read this GDS in
19 minutes and reported no marker in any of its rules. ``make views`` wrote
the hand-off views from this database, one OpenROAD session a corner (LEF,
netlist, SDC, and Liberty and SPEF for the slow and fast corners); no check
read them.
