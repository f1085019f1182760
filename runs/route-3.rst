..
   ==========================================================================
   route-3.rst : tap names, antenna rounds and hold margin
   ==========================================================================

===================================================
Run route-3: Tap Names, Antenna Rounds, Hold Margin
===================================================

1. Result
=========

The back end ran again from the placed database with the fixes of route-2
and gave a GDS with no router violation, no antenna violation and positive
slack at both corners. The SPEF now reads without a warning:

.. code-block:: text

   [INFO ANT-0002] Found 6 net violations.      (after the first detailed route)
   [INFO ANT-0002] Found 0 net violations.      (after one repair round)
   extracted  setup slow   0.182 fast   2.277   hold slow   0.019 fast   0.006

2. Cause
========

Hold at the fast corner is still the thinnest figure. The worst hold paths
now end at the address and data pins of the spectrum SRAMs, from the last
transform stage's output registers (``u_fft/u_stage[3].u_bf2ii/out_position``
into ``u_peak/u_spectrum[0]``). Their taps lie four levels above the
spectrum read-data flops, but the tap wire to the macro takes back most of
those levels, so the spectrum SRAMs are clocked only about 0.05 ns ahead of
their flops while their hold time is long. The window banks lead by about
0.4 ns and show no such path.

The larger hold margin held after the tree (+0.070 ns against +0.056) and
after global-route repair (+0.084 ns), but the routed and extracted design
still came to +0.006 ns.

3. Fix
======

None in this run. The spectrum SRAM taps should move further up the tree,
or the hold repair after routing should run on extracted parasitics.

4. Figures
==========

The table compares the two routed runs. Setup is at the slow corner and
hold at the fast corner, both with extracted parasitics.

==========================  ===========  ===========
Figure                      route-2      route-3
==========================  ===========  ===========
WNS (ns)                    +0.040       +0.182
TNS (ns)                    0.000        0.000
hold WNS (ns)               +0.009       +0.006
hold WNS, slow (ns)         +0.048       +0.019
shift hold WNS (ns)         +0.060       +0.101
slowest SRAM read (ns)      +1.180       +1.071
router violations           0            0
antenna nets                1            0
SPEF warnings (STA-1652)    404          0
cells (without fill)        53,208       53,356
cell area (um²)             1,056,150    1,058,635
stitch to GDS (min)         about 65     45.3
==========================  ===========  ===========

5. Not checked
==============

The shift-mode figure is from the placement estimate after the tree. No
sign-off run, KLayout DRC or LVS was made on this database. The RTL changed
while the run was made (the NCO's start phase is now registered with the
frequency word), so this GDS is of the netlist before that change.

A rebuild with that change stopped in the route stage, in the incremental
global route that follows repair:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (79, 113) usage=65534 limit=2800

The route stage now routes the whole design again after repair instead. On
a copy of that rebuild's database the stage then passed global route, repair
and the second global route with no overflow (WNS -0.407 ns, hold +0.060 ns
at the router's estimate). Antenna repair, detailed routing and the later
stages were not run on it in the time left.
