..
   ==========================================================================
   release-1.rst : both revisions from a clean checkout, release bars
   ==========================================================================

======================================================
Run release-1: Both Revisions from a Clean Checkout
======================================================

1. Result
=========

Both revisions were rebuilt from a fresh clone of commit a8874a6 with an
empty ``build/`` (a new folder under ``/var/cache``), the final revision's
patch included. The command was ``make -j 2 signoff RELEASE=1
SIGNOFF_JOBS=6``. Make built the two levels side by side at eight threads
each, from the RTL to the GDS. ``tests/run_signoff.sh`` then ran ``signoff
run signoff/NAME.toml --release -j 6`` on both levels side by side and
every own check beside them. The whole run took 111 min 56 s of wall time
and ended with this line:

.. code-block:: text

   make signoff: ALL PASSED, both levels SIGNOFF PASS and 13 own checks

The verdict lines of the two levels were as follows:

.. code-block:: text

   level_tsa: SIGNOFF PASS tsa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   level_tsa_final: SIGNOFF PASS tsa_final: 31 passed; not applicable: rebuilt, levels, faults

Both runs were made with the release bars, so nothing could be open
(``signoff/pending`` lists no row). The ``record`` check compared every
figure with ``runs/signoff.csv`` and passed 16 of 16 items at each level.
At the final level it now applies, since the rows of ``tsa_final`` were
written by signoff-f2.

2. Same databases as route-7 and route-f2
=========================================

The clean build produced the same layouts as the runs that were signed off
before. The DEF and the netlist of each level have the same SHA-256 as
those of route-7 and route-f2 in the working build folder. The GDS files
differ only in the time stamp of their header (byte 18).

=====================================  ======================  ======================
File                                   Base (route-7)          Final (route-f2)
=====================================  ======================  ======================
DEF of the final database              d9c169ec...a359c6       aa0feddc...9027a0f
Netlist of the final database          d3845f7d...01cb         ae5016a1...b261
=====================================  ======================  ======================

The flow reports of the clean build equal those of the earlier runs. The
base placement gave WNS +0.014 ns and 949,896.5 um² (place-6), and the
final placement +0.050 ns and 1,000,425.7 um² (place-f1). After routing, the
base gave setup +0.352 ns and hold +0.063 ns at the flow's own extraction,
as in route-7. The final repair stage added one delay cell for a hold of
0.002 ns and ended at +0.131 ns and +0.024 ns, as in route-f2.

3. Timing of the run
====================

The two flows ran side by side. Detailed routing took most of the time.

==============================  =================  =================
Step                            Base               Final
==============================  =================  =================
synthesis to placement          4 min              4 min
stitch, tree and hold           6 min              6 min
routing                         54 min             49 min
finish, repair stage, GDS       3 min              15 min
sign-off command, --release     21 min             24 min
DRC within the command          1,355 s            1,245 s
views and their readback        11 min             12 min
==============================  =================  =================

The DRC of a release leaves out the kit's extra rules above 10,000 cells
(note of the command), so it took 23 min per level against 64 min in
signoff-5. The extra rules were run in signoff-5 and signoff-f2 on the same
databases and found no marker.

4. Figures against runs/signoff.csv
===================================

Every figure of ``report.json`` equals that of signoff-5 (base) or
signoff-f2 (final) to the digits the reports print. The main ones are
listed below.

==========================================  ==================  ==================
Figure                                      Base ``tsa``        Final ``tsa_final``
==========================================  ==================  ==================
setup, func, slow / typical / fast (ns)     +0.190 / +1.685 /   +0.131 / +1.745 /
                                            +2.328              +2.366
setup, shift, slow (ns)                     +4.915              +4.855
hold, func, fast / typical / slow (ns)      +0.061 / +0.118 /   +0.024 / +0.050 /
                                            +0.209              +0.099
hold, shift, fast (ns)                      +0.061              +0.024
running-maximum compare, setup (ns)         +2.616              +1.064
clock latency clk_core, slow (ns)           1.742               1.750
clock skew / port skew (ns)                 0.333 / 0.143       0.461 / 0.280
power, workload (mW)                        145.6               148.9
static IR drop                              0.29% (3.5 mV)      0.34% (4.1 mV)
synthesized cells, recorded                 47,159 / 47,159    50,355 / 50,355
logic cells / size bound                    44,581 / 93,000     47,427 / 100,500
placed cells, utilisation_pct               54,624, 65.5%       58,652, 68.0%
cell area (um²), recorded                   1,063,061 /         1,116,486 /
                                            1,063,060           1,116,490
coverage, lines / branches                  99.6% / 99.3%       99.6% / 99.4%
mutants, all / control                      100% / 95%          96.7% / 90%
DRC markers, LVS                            0, clean            0, clean
``[frozen]`` against route-7                not applicable      4 of 4 passed
==========================================  ==================  ==================

The recorded cell areas are the rounded values of ``runs/signoff.csv``.

5. Own checks
=============

Every own check of ``make signoff`` passed on the clean build. The scan
shift ran through 9 chains at each level (9,341 and 9,655 flops), the
four-state reset simulation passed on each netlist and RTL, and the
floorplan check passed on each final database. ``make check-grid`` found
the supply wiring of the final revision equal to the base's. The views of
both revisions were written and read back, and the final LEF pins equal
the base's. The compare slack lines were these:

.. code-block:: text

   compare_tsa: compare slack, func, slow: 2.615702 ns at u_peak/max_power[3]$_DFFE_PP_/D
   compare_tsa_final: compare slack, func, slow: 1.063500 ns at u_peak/rank_power[120]$_DFFE_PP_/D

6. Later commits
================

The release commit follows a8874a6 with a style pass over the scripts and
one more must-fail case in ``make check-mutant98`` (``peak_open``). In
``rtl/``, ``tb/``, ``eco/``, ``flow/``, ``constraints/``, ``signoff/`` and
``design.json`` the changes are comment lines only. The following command
prints nothing for the range from a8874a6 to the release:

.. code-block:: text

   git diff a8874a6 v1.0 -- rtl tb eco flow constraints signoff design.json \
       | grep -E '^[-+]' | grep -vE '^(\+\+\+|---) ' \
       | grep -vE '^[-+]\s*#' | grep -vE '^[-+]\s*$'

The scripts under ``tests/`` that ``make signoff`` runs changed in their
comments only. This run was not repeated on the release commit.

7. Not judged
=============

According to the notes of the command, DRC and LVS treat each SRAM as a
black box and DRC does not check density. The extra DRC rules were not run
in this run (see section 3). The mutant survivors are those of signoff-5
and signoff-f2. The RTL comparison rests 148 of 29,154 compare points
(base) and 287 of 30,080 (final) on random cycles.
