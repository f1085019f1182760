..
   ==========================================================================
   place-3.rst : rebuffer chains removed, SRAMs placed by odb
   ==========================================================================

===============================================
Run place-3: Chains Removed, SRAMs Placed Again
===============================================

1. Result
=========

With the chain removal in the flow the worst slack came to -0.009 ns and
the running-maximum compare to 1.540 ns. The first flow check on this
database then failed on the SRAM placement:

.. code-block:: text

   u_peak/u_spectrum[0].u_sram/u_macro extends beyond the core
   u_peak/u_spectrum[1].u_sram/u_macro extends beyond the core

2. Cause
========

``place_macro`` moved every SRAM 0.42 um east onto its own track grid, so the
spectrum banks, placed flush with the east core edge, crossed it. It aligned
only 6 of the 184 pins (MPL-0002), since the SRAM's pins do not fall on the
0.48 um track pitch at any position.

3. Fix
======

The floorplan places each SRAM with ``setOrient`` and ``setLocation`` at its
computed position and fixes it. The halos and channel blockages are taken
from the placed SRAMs, and the window banks now stand exactly 40 um apart
(39.84 um before, from a snap to the track pitch).

4. Figures
==========

The table compares the two placements of the spectrum banks.

===========================  ==============  ==============
Figure                       place_macro     odb
===========================  ==============  ==============
spectrum bank east edge      1895.94 um      1895.52 um
core east edge               1895.52 um      1895.52 um
bank 0 to bank 2             39.84 um        40.00 um
===========================  ==============  ==============

5. Not checked
==============

Routing, overflow and DRC were not run. The RTL changed between place-2 and
this run, so part of the gain in slack comes from the netlist.
