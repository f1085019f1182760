..
   ==========================================================================
   route-4.rst : the layout of the frozen RTL, before the capture flops
   ==========================================================================

=======================================================
Run route-4: Layout of the Frozen RTL, Scan Output Gate
=======================================================

1. Result
=========

The back end ran from the placed database of the RTL at 2eecdab (packed
output-FIFO entries, NCO start phase registered) with the scan_out gate of
``flow/stitch.tcl`` and gave a GDS with no router violation, no antenna
violation and positive slack at both corners by the flow's own extraction.
The floorplan is the one that 52% gives this netlist, 1803.06 x 1202.04 um
(51.98%); it became the frozen outline. The stage summaries, from
``make gds``:

.. code-block:: text

   == 5_2_cts      wns_ns -0.036   hold_wns_ns 0.076   sram_read_slack_ns 0.728
   == 5_3_hold     shift_wns_ns 5.015   shift_hold_wns_ns 0.100
   == 5_4_route    router_violations 0   antenna_rounds 1
   == 6_finish     wns_ns 0.180   hold_wns_ns 0.031   hold_wns_slow_ns 0.100
                   cells 53838   cell_area_um2 1062227.8

2. Cause
========

The sign-off run on this database (signoff-3) read setup 0.19 ns worse than
the flow's final report: -0.010 ns on one path from the NCO's sine register
into the demodulator's low product (``u_fine/u_nco/sine[1]`` to
``u_fine/u_demod/real_low[21]``). Sign-off extracts the slow corner with 1.12
times the nominal capacitance, and the flow extracts at nominal. The repair
after the tree had left -0.036 ns at the placement estimate, with no margin.

The read-data capture flops still stood where the placer put them: 32 to
350 um from their pins, behind 4 to 29 wire buffers on the south banks
(measured on the placed database). The slowest SRAM read kept +1.019 ns
after extraction.

3. Fix
======

For route-5: the capture flops go on the two rows under their pins before
global placement and are held there (``flow/place.tcl``); setup repair after
the tree keeps a margin of 0.2 ns; a diode stands beside each SRAM input and
each gate that an SRAM drives, since the SRAM's abstract has no antenna
values. The floorplan is fixed at this run's die.

4. Not checked
==============

The shift-mode figures are from the placement estimate after the tree. The
strict antenna reading of the GDS (diodes of the SRAM nets) was not run.
