..
   ==========================================================================
   cts-1.rst : clock tree trials on the placed trial netlist
   ==========================================================================

===============================================
Run cts-1: Buffer Distance, SRAM Taps and Modes
===============================================

1. Result
=========

The first clock trees were built on a copy of the place-4 database (62,140
cells, before the tie cells were shared). Timing was read at both corners
with placement parasitics and no repair. A buffer distance of 200 um gave a
shallower register tree and 0.28 ns less insertion delay than 100 um, and
was adopted. Skew within the clk_core tree stayed at about 0.57 ns in both:

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0102]  Path depth 11 - 12       (100 um)
   [INFO CTS-0102]  Path depth 7 - 8         (200 um)
     2.009   2.579 latency     0.570 skew    (100 um)
     1.731   2.300 latency     0.569 skew    (200 um)

2. Cause
========

The tree builder treats the nine clock gates as macro sinks on a tree of
their own and balances the register tree against them with a chain of
delay buffers at its root. The stage-0 gate alone drives 4,842 flops, and
its subtree spreads over most of the core, which sets the skew. A shorter
buffer distance only added repeaters on every trunk.

The SRAM clock pins were first hung on the tree two levels below the port.
Those nets are the root's delay chain, whose drivers stand near the clock
pin, so the taps would have driven up to 1,350 um of wire each.

Both modes were also tried as scenes of one session (``read_sdc -mode``,
``define_scene``). The second file's clocks replaced the first's in both
modes (clk_core read 40 ns in func), and the port budgets found no
reference register, so a mode per session was kept.

3. Fix
======

``cts_buffer_um`` is 200. Each SRAM clock is tapped four levels up the tree
from the clock pin of one of its read-data flops, through a buffer of its
own, so that the tap lies on the branch that clocks those flops. The shift
paths get their hold repair in a session of their own (``flow/hold.tcl``).

4. Figures
==========

The table compares the two buffer distances on the trial database, before
any repair and without SRAM clocks.

=======================  ==========  ==========
Figure                   100 um      200 um
=======================  ==========  ==========
register tree depth      11 - 12     7 - 8
clk_core latency (ns)    2.01-2.58   1.73-2.30
WNS slow (ns)            -0.104      -0.062
hold WNS fast (ns)       -0.080      -0.111
=======================  ==========  ==========

5. Not checked
==============

The trial netlist was replaced before any of these trees was routed. The
tree's own skew was not reduced, and ``-balance_levels`` gave the same tree
as the plain 200 um run.
