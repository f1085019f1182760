..
   ==========================================================================
   signoff-1.rst : first sign-off run on the routed base revision
   ==========================================================================

==============================================
Run signoff-1: First Sign-off of the Layout
==============================================

1. Result
=========

The first routed database of the base revision (run route-2, width 11) was
copied to a folder of its own and judged by ``signoff run`` in five groups
side by side (``-D run=build/snap1``, ``--only`` gatesim, logic, timing,
layout, decks). The layout, grid, routing, macros, power, IR drop, clock,
parasitics, corners, equivalence, structure, crossings, size and gate
simulation checks pass on their items. The misses are listed below with the
tool's own lines.

.. code-block:: text

   OPEN  rtl    116 of 9440 registers' next states differ from the RTL:
                u_formatter.entry[1][0], ... and 111 more
                58 registers of the final netlist have no partner:
                u_formatter.entry[0][100], ...
   OPEN  antenna  1 nets break an antenna rule: sample_data[12] on Metal2
                at u_sample_fifo/read_data[14]$_DFFE_PP_/SCD (ratio 319.05)
   OPEN  slack  setup/func/slow_1p08V_125C: -0.28745 ns,
                u_fine/frequency[0]$_DFFE_PP_/Q to u_fine/u_nco/cosine[7]
                hold/func/fast_1p32V_m40C: -0.055204 ns,
                u_fft/u_stage[3].u_bf2ii/out_re[4] to
                u_peak/u_spectrum[1].u_sram/u_macro/A_DIN[20]
   OPEN  electrical  capacitance: u_window_store/u_bank[0].u_sram/u_macro/
                A_DOUT[9] 73.84 fF (at most 64); slew: A_DIN[16] 0.6139 ns

2. Diagnosis
============

The first attempt stopped in every check that reads the final netlist.
Yosys refused it, because the clock-tree stage had given six SRAM clock-tap
buffers the names of their own nets:

.. code-block:: text

   ERROR: Cannot add cell `\clock_tap_u_peak_u_spectrum0_u_sram_u_macro'
   because a signal with the same name was already created

The six nets were renamed in the copy (a rename only, no geometry), and the
stage now names the buffers apart. The same clash had hidden the parasitics
of those nets, so the hold miss on the spectrum bank's write data appeared
only after the rename.

The rtl miss is a naming fault, not a functional one. Synthesis merged the
formatter's eight 64-bit entries into two 256-bit memory words, so
``entry[1][0]`` of the netlist is bit 0 of entry 4 in the RTL, and the check
pairs registers by name. The equivalence check between the synthesized and
the final netlists passes. The fix is to declare the entries as a packed
array, which synthesis then keeps as plain registers, in the next synthesis.

The setup miss is the NCO's table look-up in u_fine (2 endpoints, 0.36 ns in
all). The electrical misses are read-data pins of two window banks whose
capture flops stand too far from the macro. The scan ports also lacked
budgets in functional mode, which the sdc and constrained checks reported,
and now have them (constraints/tsa_func_scan.sdc).

3. Figures
==========

The table gives the main figures of the run.

==============================  ==================
Figure                          Value
==============================  ==================
setup slack, slow corner        -0.287 ns
hold slack, fast corner         -0.055 ns
clock latency, skew             1.750 ns, 0.487 ns
port skew                       0.133 ns
clock slew (typical)            56.4 ps
power (workload)                145.5 mW
static IR drop                  0.28% (3.41 mV)
utilisation_pct (sign-off)      64.7%
wire length                     2,193,825 um
==============================  ==================

4. Not checked
==============

DRC and LVS were still running when this record was written (see the table
of runs). The scan shift and four-state checks were run on the stitched
database before the clock tree, not on this final netlist.
