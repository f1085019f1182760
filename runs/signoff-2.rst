..
   ==========================================================================
   signoff-2.rst : sign-off of the second routed database
   ==========================================================================

==============================================
Run signoff-2: Sign-off of the Second Layout
==============================================

1. Result
=========

Run route-3 repeated the back end of route-2 with three changes: the SRAM
clock-tap buffers named apart from their nets, a hold margin of 0.10 ns in
place of 0.06 ns, and up to four rounds of antenna repair. Its database and
GDS were copied to a folder of their own and judged by ``signoff run`` in
five groups side by side. Because the RTL had moved on (the two fixes that
followed signoff-1), the run was made from a work tree that holds the RTL the
layout was built from, with every other file at the current commit.

Every layout, timing and logic check passes on its items except the three
below, and the kit's DRC deck finds one Metal2 spacing marker. LVS passes
(the SRAMs are black boxes to it).

.. code-block:: text

   OPEN  rtl         116 of 9440 registers' next states differ from the RTL:
                     u_formatter.entry[1][0], ... and 111 more
   OPEN  slack       setup/func/slow_1p08V_125C: -0.011055 ns,
                     u_fine/frequency[0]$_DFFE_PP_/Q to u_fine/u_nco/sine[3]
   OPEN  electrical  capacitance/func/slow_1p08V_125C: 4 pins over; worst
                     u_window_store/u_bank[3].u_sram/u_macro/A_DOUT[27]
                     90.85 fF (at most 64)
   OPEN  drc         rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or
                     notch: 0.21 um.' at (1041.60, 786.91) in tsa

2. Diagnosis
============

The rtl and slack misses are the two causes found in signoff-1, which the
RTL now removes (output FIFO entries as a packed array, the NCO's start phase
registered with the frequency). A layout built from that RTL was under way
when this run was made. The hold margin cleared the spectrum bank's
write-data pin, and the extra antenna rounds cleared the last antenna net.

The DRC marker is a corner-to-corner Metal2 spacing of two wires that the
router's own checker passed. It is left for an ECO round on the routed
database, which reroutes the net.

The read-data pins of window bank 3 drive too much wire: their capture flops
are placed by the placer's own choice, up to about 100 um from the macro's
pin edge. The flow must place the read-data flops at the pin edge, as the
plan asks, for example by fixing them there before global placement.

3. Figures
==========

The table compares the two sign-off runs.

==============================  ==============  ==============
Figure                          signoff-1       signoff-2
==============================  ==============  ==============
setup slack, slow corner        -0.287 ns       -0.011 ns
setup endpoints failing         2               1
hold slack, worst corner        -0.055 ns       +0.001 ns
antenna nets                    1               0
clock latency, skew             1.750, 0.487    1.742, 0.475
clock slew (typical)            56.4 ps         58.0 ps
port skew                       0.133 ns        0.133 ns
power (workload)                145.5 mW        145.6 mW
static IR drop                  0.28%           0.28%
utilisation_pct (sign-off)      64.7%           64.9%
placed cells                    ·               53,356
wire length                     2,193,825 um    2,195,430 um
==============================  ==============  ==============

4. Not checked
==============

The scan shift and four-state checks were run on the stitched database and
the synthesized netlist, not on this final netlist.
