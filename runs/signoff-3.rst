..
   ==========================================================================
   signoff-3.rst : the first complete sign-off run, on route-4
   ==========================================================================

===============================================
Run signoff-3: Complete Sign-off Run on route-4
===============================================

1. Result
=========

``signoff run signoff/tsa.toml`` ran once in full, every group, both modes,
all corners, DRC and LVS, on a copy of route-4's database, GDS and synthesis
netlist (``-D run=`` the copy, ``-j 10``), from a work tree at commit
3221b8a, whose RTL is the frozen RTL. It was not run with ``--record``. Its
last line and the lines that did not pass:

.. code-block:: text

   OPEN  electrical   14 of 19 items passed, 232 s
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
              u_window_store/u_bank[2].u_sram/u_macro/A_DOUT[27] 78.12 fF (at most 64)
         fail capacitance/func/typ_1p20V_25C: 1 pins over; worst ... A_DOUT[27] 70.21 fF
         fail port_buffers: 9 ports meet logic with no buffer or pad between:
              scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
   OPEN  slack        38 of 39 items passed, 244 s
         fail setup/func/slow_1p08V_125C: -0.009824 ns (at least 0),
              u_fine/u_nco/sine[1]$_DFFE_PP_/Q to u_fine/u_demod/real_low[21]$_DFF_P_/D
   FAIL  rtl          7 of 8 items passed, 876 s
         fail pending/*: nothing fails under the pending row tsa:rtl: remove the row
   PASS  lvs          10 of 10 items passed, 986 s
   FAIL  drc          3 of 4 items passed, 3786 s
         fail pending/*: nothing fails under the pending row tsa:drc: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tsa (not signed off): 25 passed; failed: rtl, drc; open: slack,
         electrical, record; not applicable: frozen, rebuilt, levels, faults

The two failures are rows of ``signoff/pending`` under which nothing failed
any more: the RTL comparison now pairs every register (the packed FIFO
entries of eb988ba), and the kit's DRC deck finds no marker in this GDS.
The setup miss moved from the NCO table look-up (fixed in 2eecdab) to the
demodulator's multiplier behind it.

2. Cause
========

- Setup: see runs/route-4.rst; the flow repaired to 0 ns at the placement
  estimate, and sign-off's slow corner is 0.19 ns slower than the flow's
  extraction.
- Capacitance: the capture flops of window bank 2 stood away from the
  macro (route-4 predates the capture-flop placement).
- port_buffers: the scan_out gate that ``flow/stitch.tcl`` adds (an AND
  with test_mode) drives each scan_out port itself, with no buffer.

3. Fix
======

Capture flops at the pin edge and a 0.2 ns setup margin (route-5); a buffer
after each scan_out gate (route-6).

4. Figures
==========

From ``report.json`` of this run: setup -0.0098 ns (func, slow), hold
+0.0296 ns (fast), clock skew 0.293 ns, port skew 0.116 ns, clock slew
76.9 ps, power 146.0 mW on the workload, IR drop 0.30% (3.55 mV), DRC
violations 0, 53,838 placed cells, 1,062,228 um² of cells, sign-off
utilisation 65.4%, wire 2.196 m, coverage 99.6% lines and 99.3% branches,
mutants 100% and 95% (control).

5. Not checked
==============

Density was not checked by the DRC run (its own note). The SRAM is a black
box to DRC and LVS.
