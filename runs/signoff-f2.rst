..
   ==========================================================================
   signoff-f2.rst : complete sign-off run on route-f2, SIGNOFF PASS
   ==========================================================================

==========================================================
Run signoff-f2: Final Revision on route-f2, SIGNOFF PASS
==========================================================

1. Result
=========

``signoff run signoff/tsa_final.toml --record -j 10`` ran every group, both
modes, all three corners, DRC and LVS on the synthesis netlist, repaired
database and GDS of route-f2. It ran from a work tree at commit 1f977f2 (the
configuration with ``u_peak.rank_valid[0]`` under ``[[retimed]]``) and took
about 58 minutes, most of it in the DRC deck. All checks passed, and the
output contained these lines:

.. code-block:: text

   PASS  frozen       4 of 4 items passed   (pins, pin_order, outline, layer/TopMetal1: 0 changes)
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 287 of 30080 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3347 s
   PASS  goals        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_spectrum_cycles=256 synth_cells=50355 die_area_um2=2.1674e+06
            core_area_um2=2.0772e+06 cell_area_um2=1.1165e+06 wire_length_um=2.3877e+06
            power_mw=148.87 period_ns=7.272 setup_slack_ns=0.13109
            hold_slack_ns=0.023854 timed_endpoints=39946 exceptions=32
            excepted_endpoints=892 max_delays_ns=27.272
   SIGNOFF PASS tsa_final: 30 passed; not applicable: rebuilt, levels, faults, record

This run added the rows of ``tsa_final`` to ``runs/signoff.csv``. The rows
of ``tsa`` are from signoff-4.

2. Figures
==========

The figures below are from ``report.json`` of this run, with those of the
base from signoff-5 beside them.

==========================================  ==================  ==================
Figure                                      Final (signoff-f2)  Base (signoff-5)
==========================================  ==================  ==================
setup, func, slow / typical / fast (ns)     +0.131 / +1.745 /   +0.190 / +1.685 /
                                            +2.366              +2.328
setup, shift, slow (ns)                     +4.855              +4.915
hold, func, fast / typical / slow (ns)      +0.024 / +0.050 /   +0.061 / +0.118 /
                                            +0.099              +0.209
hold, shift, fast (ns)                      +0.024              +0.061
running-maximum compare, setup (ns)         +1.064              +2.616
clock latency clk_core, slow (ns)           1.750               1.742
clock skew / port skew (ns)                 0.461 / 0.280       0.333 / 0.143
power, workload (mW)                        148.9               145.6
static IR drop                              0.34% (4.1 mV)      0.29% (3.5 mV)
worst slew / load (SRAM pins)               0.557 ns of 0.595,  as signoff-4 (same
                                            24.2 fF of 64       database)
logic cells / size bound                    47,427 / 100,500    44,581 / 93,000
placed cells, utilisation_pct               58,652, 68.0%       54,624, 65.5%
coverage, lines / branches                  99.6% / 99.4%       99.6% / 99.3%
mutants, all / control                      96.7% / 90%         100% / 95%
DRC markers, LVS                            0, clean            0, clean
==========================================  ==================  ==================

The running-maximum compare is the worst setup endpoint of the ranked list
(``u_peak/rank_power[120]``) as this run timed it (``tests/compare_slack.sh``).
The ``frozen`` check also counts the changes inside the outline (12,693
cells added, 8,641 removed and 60,805 nets rerouted against route-7). The new
placement of the final revision explains them.

3. Notes and what was not judged
================================

According to the notes of the command, the DRC and LVS runs treat the SRAM
as a black box, and DRC skips density. The mutant survivors are those of
signoff-f1. Survivors 101 and 106 are proved invisible by
``make check-final-mutants``, and 28 rests on the record timing alone. The
project checks on this database are recorded in ``route-f2.rst``.
