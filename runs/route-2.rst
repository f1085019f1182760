..
   ==========================================================================
   route-2.rst : first routed database and GDS
   ==========================================================================

==========================================
Run route-2: First Routed Database and GDS
==========================================

1. Result
=========

With the enable buffered, ``make gds`` ran from the placed database to the
GDS without a stop. Global route left no overflow, detailed routing ended
with no violation in its fifth pass, and timing with extracted parasitics
met at both corners:

.. code-block:: text

   Total          1369069        290336           21.21%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   extracted  setup slow   0.040 fast   2.276   hold slow   0.048 fast   0.009
   [INFO ANT-0002] Found 1 net violations.

One antenna violation was left (``sample_data[12]`` into the SCD pin of
``u_sample_fifo/read_data[14]``, a Metal2 ratio of 319 against 200), and the
extracted parasitics of the three SRAM tap nets were partly dropped:

.. code-block:: text

   [WARNING STA-1652] build/tsa/6_final.spef line 202780, pin clock_tap_u_window_store_u_bank2_u_sram_u_macro:10 not found.

2. Cause
========

Each tap buffer and the net that it drives had the same name, so the SPEF
reader took the net's inner nodes for pins of the buffer. Antenna repair
after detailed routing ran only twice (7 nets, then 2, then 1). The fast
hold slack fell from +0.056 ns after the tree to +0.009 ns once routed,
closer than the 0.03 ns that has failed at sign-off before.

3. Fix
======

The tap buffers are named ``clock_tap_buffer_*``, the antenna repair after
detailed routing may run four rounds, and the hold margin of every repair
rose from 0.06 to 0.10 ns. Run route-3 repeats the back end with these.

4. Figures
==========

The table follows timing through the stages of this run. Setup is at the
slow corner and hold at the fast corner. The global-route figures use the
router's estimate, the final ones the extracted parasitics.

==========================  ===========  ===========  ===========  ===========
Figure                      tree         global       repaired     final
==========================  ===========  ===========  ===========  ===========
WNS (ns)                    -0.028       -0.773       -0.277       +0.040
TNS (ns)                    -0.033       -25.329      -2.454       0.000
hold WNS (ns)               +0.056       +0.038       +0.051       +0.009
==========================  ===========  ===========  ===========  ===========

The worst path runs from the window store's fine-read data into the
demodulation multiplier (``u_fine/u_demod/real_high[21]``). The slowest SRAM
read path keeps 1.180 ns. Other figures of the run are given below.

==========================  ==================
Figure                      Value
==========================  ==================
cells (without fill)        53,208
cell area                   1,056,150 um²
shift hold WNS              +0.060 ns
wire length                 2,193,762 um
vias                        376,015
router violations           0
antenna nets                1
route stage                 54.5 min
==========================  ==================

5. Not checked
==============

Shift-mode timing was repaired and read after the tree only, not after
routing. The GDS was not run through KLayout DRC or LVS, and no sign-off run
was made on this database.
