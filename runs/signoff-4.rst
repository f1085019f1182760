..
   ==========================================================================
   signoff-4.rst : complete sign-off run on route-7, SIGNOFF PASS
   ==========================================================================

=========================================================
Run signoff-4: Complete Sign-off Run on route-7, Passed
=========================================================

1. Result
=========

``signoff run signoff/tsa.toml -D run=<copy> -j 12 --record`` ran every
group, both modes (func, shift), all three corners, DRC and LVS, on a copy
of route-7's synthesis netlist, routed database and GDS, from a work tree at
commit 2bfb1d5 with the pending rows of 0902292 (only the project row
``limits_cells`` left). It took 3,386 s, most of it the kit's DRC deck.
Every check passed:

.. code-block:: text

   PASS  lock design size bench structure placement coverage antenna grid
         crossings macros equiv parasitics electrical corners slack gatesim
         constrained clocks exceptions sdc mutants power routing rtl ir lvs
         drc goals
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_spectrum_cycles=256 synth_cells=47159 die_area_um2=2.1674e+06
            core_area_um2=2.0772e+06 cell_area_um2=1.0631e+06 wire_length_um=2.211e+06
            power_mw=145.58 period_ns=7.272 setup_slack_ns=0.19039
            hold_slack_ns=0.060638 timed_endpoints=38686 exceptions=32
            excepted_endpoints=888 max_delays_ns=27.272
   SIGNOFF PASS tsa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that this run's ``--record`` wrote; it is
committed as written.

2. Figures
==========

From ``report.json`` of this run.

==========================================  ==================
Figure                                      Value
==========================================  ==================
setup, func, slow / typical / fast (ns)     +0.190 / +1.685 / +2.328
setup, shift, slow (ns)                     +4.915
hold, func, fast / typical / slow (ns)      +0.061 / +0.118 / +0.209
hold, shift, fast (ns)                      +0.061
clock latency, clk_core, slow (ns)          1.742
clock skew / port skew (ns)                 0.333 / 0.143
clock pin slew, typical (ps)                69.6
power on the workload (mW)                  145.6 (clock 47.8, macros 3.6)
static IR drop                              0.29% (3.5 mV)
DRC markers                                 0
placed cells / cell area (um²)              54,624 / 1,063,061
sign-off utilisation                        65.5%
logic cells / registers                     44,581 / 9,341
wire length (m)                             2.211
coverage, lines / branches                  99.6% / 99.3%
mutants, all / control                      100% / 95%
==========================================  ==================

3. What the command left out
============================

Its own notes, as printed: the SRAM is a black box to DRC and LVS; DRC
did not check density; max and min RC are the nominal rules' capacitance
times 1.12 and 0.88; glitch power is left out; the RTL comparison held
scan_en and test_mode at 0, did not compare the scan_out ports, and rests
148 of 29,154 compare points (bits of the demodulator's high products) on
20,000 random cycles instead of a proof; the crossings check judged
structure only; the shift mode was not searched for crossings; rst_core_n
is listed with a reason and not verified; the resets are timed by
set_max_delay alone.

One control mutant survives (98: ``bin_valid && !flush`` stuck at 1 in
``u_peak.product_valid``, rtl/tsa_peak.sv line 268). The mutant bars pass
with it, and no test of the bench kills it; it is a listed weakness.

4. Not checked by the command
=============================

The antennas at the SRAM edges, which the command does not judge, were read
by the project's probe on this GDS after the run and showed no marker
(runs/route-7.rst). The hand-off views were written from this database
after the run and were judged by nothing.
