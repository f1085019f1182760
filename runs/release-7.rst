..
   ==========================================================================
   release-7.rst : release 1.5, five levels from a clean checkout
   ==========================================================================

=============================================================
Run release-7: Release 1.5, Five Levels from a Clean Checkout
=============================================================

1. Result
=========

Release 1.5 holds the sample FIFO whose write enable has no reset, the
layouts of the development build dev-7 and the model writer that keeps the
ports held by case analysis out of its transition sweeps. This run built
the five levels from a fresh clone with an empty ``build/`` and ``HOME``
set to an empty folder:

.. code-block:: text

   make -j 2 signoff RELEASE=1 SIGNOFF_JOBS=4 SIGNOFF_LEVELS=3

The clone was made at commit 92c988a at 22:48:45 UTC and was not changed
during the run. The stages ended at 23:24:52 (base GDS), 23:52:55 (final
revision), 23:53:02 (speed grade), 23:59:47 (low-power grade) and 00:09:59
(metal fix). The sign-off command ran on three levels at a time and ended
at 00:23:42 (base), 00:26:01 (final revision), 00:26:13 (metal fix),
00:37:02 (speed grade) and 00:39:04 (low-power grade). The own checks ran
until 01:31, 162.5 minutes in all on 15 cores. Two runs of the command's
DRC alone (section 5) ran beside the sign-off runs from 00:32. The run
ended with these lines:

.. code-block:: text

   level_tsa: SIGNOFF PASS tsa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   level_tsa_fast: SIGNOFF PASS tsa_fast: 31 passed; not applicable: rebuilt, levels, faults
   level_tsa_final: SIGNOFF PASS tsa_final: 31 passed; not applicable: rebuilt, levels, faults
   level_tsa_final_m1: SIGNOFF PASS tsa_final_m1: 31 passed; not applicable: rebuilt, levels, faults
   level_tsa_lp: SIGNOFF PASS tsa_lp: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: ALL PASSED, the five levels SIGNOFF PASS and 45 own checks

Each run had the release bars (``"release": true`` in its report.json).
``lock`` (3 of 3) and ``record`` (16 of 16) passed at every level, and
``[frozen]`` 4 of 4 at the final revision, the speed grade and the
low-power grade and 5 of 5 at the metal fix. The metal fix's ``record``,
which failed in dev-7's ``make signoff`` because its rows were written
after the check had read them, passed with the committed rows. Every own
check passed with its must-fail cases: stage hashes with ``--exact``, scan
shift, four-state reset, floorplan, grid against the base, the metal fix's
mask layers, the proofs of each level and of the sample FIFO's reset,
views with readback, and the running-maximum compare slack:

.. code-block:: text

   compare_tsa: compare slack, func, slow: 2.885689 ns at u_peak/max_power[18]$_DFFE_PP_/D
   compare_tsa_fast: compare slack, func, slow: 1.612507 ns at u_peak/max_power[9]$_DFFE_PP_/D
   compare_tsa_final: compare slack, func, slow: 1.113103 ns at u_peak/rank_power[162]$_DFFE_PP_/D
   compare_tsa_final_m1: compare slack, func, slow: 1.113103 ns at u_peak/rank_power[162]$_DFFE_PP_/D
   compare_tsa_lp: compare slack, func, slow: 2.214013 ns at u_peak/max_power[19]$_DFFE_PP_/D

The commits after 92c988a change the specification's accuracy and settle
figures with the sweep script of the reference model (run sweep-1), the
README, the integration notes, ``signoff/pending`` and the run records. No
stage, view or check of this run reads any of them.

The tools were OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, Verilator
5.046, Icarus Verilog 13.0, SBY 0.68 and ``signoff`` 1.6d.

2. Stage hashes
===============

With ``RELEASE=1`` each level's stage hashes must equal the record of its
development build. They did:

.. code-block:: text

   stages_tsa: stages: 21 of 21 results equal to runs/stages/dev-7_tsa.sha256; no difference
   stages_tsa_fast: stages: 23 of 23 results equal to runs/stages/dev-7_tsa_fast.sha256; no difference
   stages_tsa_final: stages: 25 of 25 results equal to runs/stages/dev-7_tsa_final.sha256; no difference
   stages_tsa_final_m1: stages: 3 of 3 results equal to runs/stages/dev-7_tsa_final_m1.sha256; no difference
   stages_tsa_lp: stages: 23 of 23 results equal to runs/stages/dev-7_tsa_lp.sha256; no difference

The five levels rebuilt to dev-7's databases, so the sign-off figures
below equal those of dev-7's sign-off runs.

3. Figures
==========

From the report.json of each sign-off run of this release:

==========================================  ==============  ==============  ==============  ==============  ==============
Figure                                      ``tsa``         ``tsa_final``   ``tsa_fast``    ``_m1``         ``tsa_lp``
==========================================  ==============  ==============  ==============  ==============  ==============
clk_core period (ns)                        7.272           7.272           6.666           7.272           7.272
setup, worst corner and mode (ns)           +0.045          +0.014          +0.161          +0.012          +0.079
hold, worst corner and mode (ns)            +0.051          +0.058          +0.030          +0.058          +0.030
running-maximum compare, setup (ns)         +2.886          +1.113          +1.613          +1.113          +2.214
clk_core latency, slow (ns)                 1.809           1.791           1.746           1.791           1.680
clock skew, port skew (ns)                  0.325, 0.147    0.311, 0.108    0.343, 0.148    0.312, 0.108    0.521, 0.128
power, workload (mW)                        147.06          150.37          160.57          150.38          83.62
clock network power (mW)                    49.24           50.00           53.09           50.01           29.78
sequential power (mW)                       82.36           84.57           91.28           84.57           37.93
static IR drop                              0.31%           0.37%           0.31%           0.37%           0.15%
logic cells (synthesis)                     44,535          47,519          44,852          47,455          45,061
registers                                   9,341           9,655           9,593           9,655           9,467
placed cells                                54,581          59,717          54,261          59,717          55,395
cell area (um2)                             1,065,632       1,129,085       1,074,792       1,129,085       1,080,524
wire length (um)                            2,225,692       2,420,249       2,236,530       2,430,026       2,261,120
coverage, lines and branches (%)            99.6, 99.3      99.6, 99.4      99.6, 99.4      99.6, 99.4      99.6, 99.3
mutants, all / control (%)                  100 / 95        96.7 / 90       100 / 90        96.7 / 90       100 / 95
DRC markers, LVS                            0, clean        0, clean        0, clean        0, clean        0, clean
==========================================  ==============  ==============  ==============  ==============  ==============

``_m1`` is ``tsa_final_m1``. The low-power grade draws 83.62 mW on the
workload (limit 116 mW) against the base's 147.06 mW.

The speed grade's corners, port slacks and tree figures, as
``flow/record_figures.py build/signoff/tsa_fast`` printed them:

.. code-block:: text

   Level tsa_fast, verdict PASS, from build/signoff/tsa_fast.

   =====  ===============  ==========  =========  =====================  ====================
   Mode   Corner           Setup (ns)  Hold (ns)  clk_core arrival (ns)  clk_ddc arrival (ns)
   =====  ===============  ==========  =========  =====================  ====================
   func   slow_1p08V_125C  +0.161      +0.078     1.746                  0.683
   func   typ_1p20V_25C    +1.486      +0.052     1.113                  0.433
   func   fast_1p32V_m40C  +1.983      +0.030     0.756                  0.291
   shift  slow_1p08V_125C  +4.481      +0.079     1.746                  0.683
   shift  typ_1p20V_25C    +5.341      +0.052     1.113                  0.433
   shift  fast_1p32V_m40C  +5.836      +0.030     0.756                  0.291
   =====  ===============  ==========  =========  =====================  ====================

   =======================  =========================  =========================  =========================
   Port, func mode          slow (ns)                  typ (ns)                   fast (ns)
   =======================  =========================  =========================  =========================
   s_axis_* inputs, setup   +5.613 (s_axis_tdata[4])   +6.198 (s_axis_tdata[4])   +6.523 (s_axis_tdata[4])
   s_axis_* inputs, hold    +0.300 (s_axis_tdata[3])   +0.161 (s_axis_tdata[3])   +0.079 (s_axis_tdata[3])
   s_axis_tready, setup     +6.363 (s_axis_tready)     +6.651 (s_axis_tready)     +6.813 (s_axis_tready)
   s_axis_tready, hold      +0.589 (s_axis_tready)     +0.338 (s_axis_tready)     +0.200 (s_axis_tready)
   m_axis_tready, setup     +0.644 (m_axis_tready)     +1.486 (m_axis_tready)     +1.983 (m_axis_tready)
   m_axis_tready, hold      +0.191 (m_axis_tready)     +0.101 (m_axis_tready)     +0.033 (m_axis_tready)
   m_axis_* outputs, setup  +1.431 (m_axis_tdata[42])  +1.987 (m_axis_tdata[42])  +2.278 (m_axis_tdata[42])
   m_axis_* outputs, hold   +0.577 (m_axis_tdata[63])  +0.326 (m_axis_tdata[63])  +0.197 (m_axis_tdata[63])
   =======================  =========================  =========================  =========================

   ======================================  =========
   Figure                                  Value
   ======================================  =========
   Clock latency, clk_core, slow (ns)      1.746
   Clock skew (ns)                         0.343
   Port skew (ns)                          0.148
   Clock slew (ps)                         56.3
   Power at the workload (mW)              160.6
   Clock power (mW)                        53.1
   Static IR drop (%)                      0.31
   Placed cells                            54,261
   Logic cells (synthesis)                 44,852
   Registers                               9,593
   Utilization of the core, all cells (%)  66.04
   Wire length (um)                        2,236,530
   DRC markers                             0
   ======================================  =========

4. Views
========

The five levels' views were written and read back as in release-6. All
items passed at each level, and every bad case failed on its own item.
This is the first release whose models leave the ports held by case
analysis (``scan_en`` and ``test_mode``) out of the transition sweeps.
Before that change the base's shift-mode slow model of ``rst_core_n`` read
0.0217 ns below the block (``wrapper_shift_slow``, over the bound of
0.020 ns), both in dev-7's ``make signoff`` and in a rebuild of the base
from dev-7's scripts ahead of this run:

.. code-block:: text

   FAIL  wrapper_shift_slow         rst_core_n max rise pessimistic by 0.0217 ns
   20 passed, 1 failed

The path runs from ``rst_core_n`` through ``input2``, the nand2
``_37274_`` and the o21ai ``_37275_`` into the reset tree, and
``test_mode`` drives the other input of both gates. OpenSTA takes the
transition of that constant input at each shared gate. With ``test_mode``
at the swept 0.275 ns the nand2's output slew was 0.0945 ns, against
0.0815 ns with it at 0, and the path was 0.020 ns longer. The block in the
view check, like the chip, holds ``test_mode`` with no transition. The
largest differences between the models and the block in this run, over the
three corners and both modes, were:

=================  ================  ==========================
Level              Compared edges    Largest difference (ns)
=================  ================  ==========================
``tsa``            2,772             -0.0046
``tsa_final``      2,772             -0.0047
``tsa_fast``       2,772             -0.0053
``tsa_final_m1``   2,772             -0.0047
``tsa_lp``         2,772             -0.0049
=================  ================  ==========================

No model read above the block beyond the rounding of 0.0005 ns.

5. Not judged
=============

According to the notes of the command, DRC and LVS treat each SRAM as a
black box and DRC does not check density. A release run leaves out the
kit's extra DRC rules above 10,000 cells. The command's DRC alone, without
the release bars, ran with the extra rules on the five GDS files of this
run (``signoff run signoff/NAME.toml --only drc``), with the results in
section 6. The RTL comparison rests a part of the compare points on random
cycles at each level (integration notes, section 13).

6. Extra DRC Rules
==================

The command's DRC alone ran on each GDS of this run without the release
bars, which runs the kit's main and extra rules (862 KLayout rules, against
590 in the release runs), two jobs each, from 00:32 (base and final
revision) and 00:58 (the other three):

.. code-block:: text

   signoff run signoff/NAME.toml --only drc -j 2 --out FOLDER

==================  ========  =========  ============
Level               Markers   gds items  Time (s)
==================  ========  =========  ============
``tsa``             0         2 of 2     3,734
``tsa_final``       0         2 of 2     3,954
``tsa_fast``        0         2 of 2     3,811
``tsa_final_m1``    0         2 of 2     3,954
``tsa_lp``          0         2 of 2     3,855
==================  ========  =========  ============

Each run ended ``SIGNOFF PARTIAL`` with ``drc`` 3 of 3 items passed, since
``--only`` leaves the other checks out. The ``gds`` items hold each GDS to
its database. Density was not checked.
