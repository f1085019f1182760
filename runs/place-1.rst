..
   ==========================================================================
   place-1.rst : first placement, design repair alone
   ==========================================================================

=======================================
Run place-1: First Placement
=======================================

1. Result
=========

The first full pass placed the netlist after ``repair_design`` only. It
missed the clock by 6.9 ns:

.. code-block:: text

   worst slack max -6.90
   tns max -3188.10
        5    0.254    1.605    1.293    2.063 ^ fanout11719/X (sg13g2_buf_1)
        8    0.215    1.359    1.379    3.442 ^ fanout11680/X (sg13g2_buf_1)

2. Cause
========

``repair_design`` splits every net above the kit's fanout limit of 8 into
trees of ``sg13g2_buf_1``, with slews up to 1.6 ns. The worst path runs from
the FIFO flush register through four such trees in u_peak, u_formatter and
u_config into the FIFO read pointer. A design repair that only meets slew,
capacitance and fanout does not size for delay.

3. Fix
======

``repair_timing -setup`` was added after detailed placement, so that the
report shows buffering and sizing fit for the clock (run place-2). Hold is
left to the stage after the clock tree.

4. Figures
==========

The table compares the two runs.

==============  ==========  ==========
Figure          place-1     place-2
==============  ==========  ==========
WNS (ns)        -6.898      -0.246
TNS (ns)        -3188.099   -1.091
Compare (ns)    1.823       0.982
==============  ==========  ==========

5. Not checked
==============

Routing, overflow and DRC were not run. This run read the synthesized netlist
with its units still as modules, which the later runs flatten.
