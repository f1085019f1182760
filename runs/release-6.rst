..
   ==========================================================================
   release-6.rst : release 1.4, five levels from a clean checkout
   ==========================================================================

=============================================================
Run release-6: Release 1.4, Five Levels from a Clean Checkout
=============================================================

1. Result
=========

Release 1.4 adds the low-power grade ``tsa_lp`` (doc/low_power.rst) to the
four levels of release 1.3, and the base scripts now read each level's
differences from a level setting (``LEVEL``, ``flow/levels/``). This run
built the five levels from a fresh clone with an empty ``build/`` (a new
folder under ``/var/cache``) and ``HOME`` set to an empty folder:

.. code-block:: text

   make -j 2 signoff RELEASE=1 SIGNOFF_JOBS=4

The clone was made at commit 6fd2a73 at 21:15:12 UTC and was not changed
during the run. The stages ended at 21:51:37 (base GDS), 22:00:07 (final
revision), 22:25:02 (metal fix), 22:25:08 (speed grade and low-power
grade). The sign-off command then ran on two levels at a time (final
revision and metal fix to 22:40, base and speed grade to 22:54, low-power
grade to 23:06), and the own checks ran until 23:34:15, 139.1 minutes in
all on 15 cores. A proof run of 6.5 minutes (one to two threads) ran beside
its first stages, and a CI run beside its last 1.5 minutes. It ended with
these lines:

.. code-block:: text

   level_tsa: SIGNOFF PASS tsa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   level_tsa_fast: SIGNOFF PASS tsa_fast: 31 passed; not applicable: rebuilt, levels, faults
   level_tsa_final: SIGNOFF PASS tsa_final: 31 passed; not applicable: rebuilt, levels, faults
   level_tsa_final_m1: SIGNOFF PASS tsa_final_m1: 31 passed; not applicable: rebuilt, levels, faults
   level_tsa_lp: SIGNOFF PASS tsa_lp: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: ALL PASSED, the five levels SIGNOFF PASS and 44 own checks

Each run had the release bars (``"release": true`` in its report.json).
``lock`` passed at each level (0 of 50 locked files missing or changed, 0
pending rows), ``record`` 16 of 16 items at each, and ``[frozen]`` 4 of 4
at the final revision, the speed grade and the low-power grade and 5 of 5
at the metal fix. Every own check passed, each with its must-fail cases:
stage hashes with ``--exact``, scan shift, four-state reset, floorplan,
grid against the base (final revision, speed grade and low-power grade),
the metal fix's mask layers, views with readback, the proofs of each
level (the mutant survivors, DROP_COUNT, survivor 28 of the final revision
and the metal fix, and the low-power grade's banked delay lines), and the
running-maximum compare slack:

.. code-block:: text

   compare_tsa: compare slack, func, slow: 2.615702 ns at u_peak/max_power[3]$_DFFE_PP_/D
   compare_tsa_fast: compare slack, func, slow: 1.452702 ns at u_peak/max_power[9]$_DFFE_PP_/D
   compare_tsa_final: compare slack, func, slow: 1.098705 ns at u_peak/rank_power[119]$_DFFE_PP_/D
   compare_tsa_final_m1: compare slack, func, slow: 1.098706 ns at u_peak/rank_power[119]$_DFFE_PP_/D
   compare_tsa_lp: compare slack, func, slow: 2.405328 ns at u_peak/max_power[9]$_DFFE_PP_/D

The commits after 6fd2a73 change the test command's chains
(``tests/run_tests.sh``), the way the Makefile writes a stage's input
digest (a temporary file of its own for each make, same content), comments,
the README, the integration notes and the run records. No stage reads any
of them, and no result of a stage depends on them.

The tools were OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, Verilator
5.046, Icarus Verilog 13.0, SBY 0.68 and ``signoff`` 1.6d.

2. Stage hashes
===============

With ``RELEASE=1`` each level's stage hashes must equal the record of its
development build (``compare_stages.py --exact``). They did:

.. code-block:: text

   stages_tsa: stages: 21 of 21 results equal to runs/stages/dev-6_tsa.sha256; no difference
   stages_tsa_fast: stages: 23 of 23 results equal to runs/stages/dev-6_tsa_fast.sha256; no difference
   stages_tsa_final: stages: 25 of 25 results equal to runs/stages/dev-6_tsa_final.sha256; no difference
   stages_tsa_final_m1: stages: 3 of 3 results equal to runs/stages/dev-6_tsa_final_m1.sha256; no difference
   stages_tsa_lp: stages: 23 of 23 results equal to runs/stages/lp-2_tsa_lp.sha256; no difference

The four levels of release 1.3 rebuilt to dev-6's results, which
release-5 also gave, so the level setting changed none of their databases
(as in runs/levels-1.rst) and their figures and views are release 1.3's.
The low-power grade rebuilt to its development build lp-2. The summary now
prints each level's first ``stages:`` line, which is its result line.

3. Figures
==========

From the report.json of each sign-off run of this release:

==========================================  ==============  ==============  ==============  ==============  ==============
Figure                                      ``tsa``         ``tsa_final``   ``tsa_fast``    ``_m1``         ``tsa_lp``
==========================================  ==============  ==============  ==============  ==============  ==============
clk_core period (ns)                        7.272           7.272           6.666           7.272           7.272
setup, worst corner and mode (ns)           +0.190          +0.193          +0.222          +0.125          +0.053
hold, worst corner and mode (ns)            +0.061          +0.040          +0.037          +0.040          +0.034
running-maximum compare, setup (ns)         +2.616          +1.099          +1.453          +1.099          +2.405
clk_core latency, slow (ns)                 1.742           1.740           1.713           1.740           1.669
clock skew, port skew (ns)                  0.333, 0.143    0.412, 0.224    0.343, 0.140    0.412, 0.224    0.447, 0.137
power, workload (mW)                        145.6           150.7           161.0           150.7           82.95
clock network power (mW)                    47.84           50.33           53.34           50.34           29.06
sequential power (mW)                       82.37           84.51           91.36           84.51           37.94
static IR drop                              0.29%           0.34%           0.31%           0.34%           0.15%
logic cells (synthesis)                     44,581          47,427          44,822          47,539          45,004
registers                                   9,341           9,655           9,593           9,655           9,467
placed cells                                54,624          59,861          54,346          59,861          55,617
cell area (um2)                             1,063,061       1,130,718       1,075,549       1,130,718       1,081,119
wire length (um)                            2,210,989       2,416,628       2,254,140       2,425,846       2,274,672
coverage, lines and branches (%)            99.6, 99.3      99.6, 99.4      99.6, 99.4      99.6, 99.4      99.6, 99.3
mutants, all / control (%)                  100 / 95        96.7 / 90       100 / 90        96.7 / 90       100 / 95
DRC markers, LVS                            0, clean        0, clean        0, clean        0, clean        0, clean
==========================================  ==============  ==============  ==============  ==============  ==============

``_m1`` is ``tsa_final_m1``. Every figure of the first four columns equals
release-5's. The low-power grade's equal lp-2's: 82.95 mW against the
base's 145.58 mW (limit 116 mW), with the clock network at 29.06 mW
against 47.84 mW. Its floorplan check gave 52.65% utilization by the
plan's measure (ceiling 56%), and ``check-grid`` found its supply wiring
as the base's. Setup and hold of the low-power grade at every corner and
mode:

.. code-block:: text

   =====  ===============  =======  =======
   Mode   Corner           Setup    Hold
   =====  ===============  =======  =======
   func   slow_1p08V_125C  +0.053   +0.149
   func   typ_1p20V_25C    +1.608   +0.088
   func   fast_1p32V_m40C  +2.281   +0.034
   shift  slow_1p08V_125C  +4.977   +0.149
   shift  typ_1p20V_25C    +5.917   +0.088
   shift  fast_1p32V_m40C  +6.425   +0.034
   =====  ===============  =======  =======

4. Views
========

The five levels' views were written by ``make views``, ``make
final-views``, ``make fast-views``, ``make m1-views`` and ``make
lp-views``, and read back by ``make check-views``,
``check-views-boundary``, ``check-views-fast``, ``check-views-m1`` and
``check-views-lp``. All items passed at each level (31 of 31 at the
low-power grade), the LEF pins' partial metal and cut areas among them,
and every bad case failed on its own item.

5. Not judged
=============

According to the notes of the command, DRC and LVS treat each SRAM as a
black box and DRC does not check density. A release run leaves out the
kit's extra DRC rules above 10,000 cells. They ran on the four levels' GDS
in dev-6 and on the low-power grade's GDS in lp-2, whose databases this
run repeated, and found no marker. The RTL comparison rests a part of the
compare points on random cycles at each level.
