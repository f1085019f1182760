..
   ==========================================================================
   route-5.rst : frozen outline, capture flops at the pin edge
   ==========================================================================

========================================================
Run route-5: Frozen Outline, Capture Flops at the Pins
========================================================

1. Result
=========

The design was placed again (place-6) in the frozen outline (1803.06 x 1202.04 um,
51.98%) with each SRAM read-data flop held on the two rows under its pin
(commit c694b5c), and the back end ran with a setup margin of 0.2 ns after
the tree and diodes at the SRAM pins (68056d8). From ``make gds``:

.. code-block:: text

   5_place   wns_ns 0.014   compare_slack_ns 2.784   cells 48987
   == 5_2_cts      wns_ns 0.210   hold_wns_ns 0.084   sram_read_slack_ns 1.590
   == 5_3_hold     shift_wns_ns 5.032   shift_hold_wns_ns 0.100
   == 5_4_route    router_violations 0   antenna_rounds 1
   == 6_finish     wns_ns 0.364   hold_wns_ns 0.008   hold_wns_slow_ns 0.038
                   cells 54492   cell_area_um2 1061050.2

The capture flops stand 31.7 to 37.6 um from their pins with no buffer
between (172 read-data bits), and the slowest SRAM read gained 0.86 ns after
the tree (+1.590 against +0.728 ns in route-4).

Sign-off groups gatesim, logic, timing and layout (``--only``, so no
sign-off run) on a copy of this database:

.. code-block:: text

   figures: ... setup_slack_ns=0.20306 hold_slack_ns=0.006921 power_mw=145.53
   OPEN  electrical   14 of 19 items passed
         fail slew/func/slow_1p08V_125C: 6 pins over; worst
              u_window_store/u_bank[3].u_sram/u_macro/A_DIN[2] 0.6376 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
              u_window_store/u_bank[1].captured[20]$_DFF_P_/Q 312 fF (at most 300)
         fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[0], ...

Setup now passes at sign-off (+0.203 ns), and no read-data pin is over its
load.

2. Cause
========

- The six SRAM data pins over the slew limit and the one flop over its load
  passed the flow's own repair, which works from nominal capacitance;
  sign-off's slow corner takes 1.12 times that. All are within 7%.
- Hold at the spectrum SRAMs' data pins is +0.007 ns at the fast corner.
  The SRAM clocks lead the launching flops by design, the route stage's
  hold repair found 29 endpoints under its margin but added no buffer
  (RSZ-0064), and the margin after the tree was 0.10 ns.
- port_buffers as in signoff-3.

3. Fix
======

For route-6: design repair keeps 15% of each slew and capacitance limit,
the hold margin is 0.20 ns, and a buffer drives each scan_out port after
its gate.

4. Not checked
==============

The deck group (DRC, LVS) of this layout ran beside route-6 and is in the
run table only. The own scan and four-state checks passed on this database
and its netlist (``make check-scan SCAN_DB=build/tsa/6_final.odb``, ``make
check-xprop XPROP_NETLIST=build/tsa/6_final.v``), each with its bad case
failing.

One probe of the antennas at the SRAM edges, which the sign-off command
does not judge (the SRAM abstract carries no antenna values): a run-time
copy of the kit's antenna deck, edited so that a net's diode area counts
only where it exceeds 0.16 um² and the diode-relaxed limit no longer
applies, read this GDS in 17 minutes and reported no marker in any of its
rules (Ant.a to Ant.i). The deck copy is not part of the repository,
and the probe is not repeated by make.
