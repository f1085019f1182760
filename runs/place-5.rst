..
   ==========================================================================
   place-5.rst : transform width 11 and shared tie cells
   ==========================================================================

===============================================
Run place-5: Transform Width 11, Shared Ties
===============================================

1. Cause
========

The first synthesis counted far more cells than the planned 31,000. The flow's
synthesis script was run on the full RTL at three transform widths (trial
folders built from copies of the RTL with ``FFT_WIDTH`` changed):

=====  ============  ==============  =========================
Width  Logic cells   Area (um²)      Transform's logic cells
=====  ============  ==============  =========================
11     44,517        810,982         20,583
12     47,930        870,567         23,335
13     50,891        924,202         not recorded
=====  ============  ==============  =========================

The transform's delay lines and twiddle multipliers hold about half the cells,
as the plan expected, but the cell count is about 44% above the estimate at any
allowed width. The area is close to the plan's 840,000 um², so the estimate
missed the cell count (many small cells), not the size of the logic.

Scan replacement also tied the reset pin of every reset-less flop to its own
tie cell, because every flop of the kit has a reset pin:

.. code-block:: text

   [INFO RSZ-0042] Inserted 9815 tie sg13g2_tiehi instances.

2. Fix
======

``FFT_WIDTH`` is 11, the width nearest the planned size. The model finds no
wrapped node for full-scale tones at width 11, and the worst coarse-frequency
error over the tone sweep is 13/256 bin. The planned size is corrected to the
measured count in the specification. Each tie cell now serves up to eight
loads in name order (flow/scan.tcl), which leaves 1,285 tie cells.

3. Figures
==========

The table compares place-4 (width 12, one tie a load) with this run (width
11, shared ties). Timing is at slow_1p08V_125C with ideal clocks, 5% derates
and estimated parasitics.

=============================  ================  ================
Figure                         place-4           place-5
=============================  ================  ================
Logic cells after synthesis    48,211            44,660
Cell area after scan (um²)     1,058,476         927,601
Die (um)                       1910.8 x 1273.9   1808.7 x 1205.8
Utilization, plan's measure    51.85%            51.73%
WNS (ns)                       +0.067            -0.003
TNS (ns)                       0.000             -0.003
Running-maximum compare (ns)   +2.511            +2.518
Placed cells                   62,140            48,949
=============================  ================  ================

The worst path is the first stage of the demodulation multiplier in u_fine
(``u_fine/u_nco/cosine[10]`` to ``u_fine/u_demod/real_high[22]``, 6.69 ns of
arrival against 6.68 ns required), 3 ps short. It is within the bound of
-0.36 ns for this stage and is left to the repair after the clock tree.

4. Not checked
==============

Routing, overflow and DRC were not run in this run. Hold waits for the clock
tree. Scan chains are not stitched.
