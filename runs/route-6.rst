..
   ==========================================================================
   route-6.rst : scan_out buffers, electrical margin, SRAM input hold
   ==========================================================================

=========================================================
Run route-6: Scan-out Buffers, Margins, SRAM Input Hold
=========================================================

1. Result
=========

The back end ran again from the placed database of route-5 with the fixes
of commit b040a9e: a buffer after each scan_out gate, design repair with
15% of each slew and capacitance limit in hand, and delay cells in front of
each SRAM input under 0.20 ns of hold at the fast corner after the tree.

.. code-block:: text

   == 5_2_cts      wns_ns 0.210   hold_wns_ns 0.084   sram_read_slack_ns 1.590
                   SRAM hold rounds: 44, 20, 2, 0 inputs under 0.20 ns; 66 delay cells
   == 5_3_hold     shift_wns_ns 5.032   shift_hold_wns_ns 0.100
   == 5_4_route    router_violations 0   antenna_rounds 1
   == 6_finish     wns_ns 0.367   hold_wns_ns 0.062   hold_wns_slow_ns 0.141
                   cells 54557   cell_area_um2 1062298.5

A first attempt of this run had a hold margin of 0.20 ns on every endpoint.
It was stopped after the tree: 13,016 endpoints fell under the margin, most
of them scan paths into SCD, and repair added 7,775 hold buffers (cell area
1,174,624 um², 11% more). The margin went back to 0.10 ns, and only the
SRAM inputs keep 0.20 ns.

Sign-off's timing group on a copy of this database (``--only timing``, so
no sign-off run):

.. code-block:: text

   figures: period_ns=7.272 setup_slack_ns=0.23603 hold_slack_ns=0.054966
   OPEN  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst
              u_window_store/u_bank[3].u_sram/u_macro/A_DIN[5] 0.6378 ns (at most 0.5952),
              u_window_store/u_bank[1].u_sram/u_macro/A_DIN[5] 0.6344 ns (at most 0.5952)

Setup (+0.236 ns) and hold (+0.055 ns, from +0.007) pass, the scan_out
ports have their buffers, and the flop over its load is gone.

2. Cause
========

The four pins are two data bits that reach the same bit of window banks 1
and 3. One ``sg13g2_buf_2`` drives both banks and two diodes over 124 fF of
wire (drawn from the routed database with the flow's extraction: 0.575 ns
at the pin at nominal capacitance). The global-route estimate saw no slew
violation there, so the margin of design repair did not reach them.

3. Fix
======

For route-7: before global routing, each net into more than one SRAM gets a
buffer at each SRAM's pins (``flow/route.tcl``), 48 buffers on this
database; nets from tie cells are left.
