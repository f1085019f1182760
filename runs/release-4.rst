..
   ==========================================================================
   release-4.rst : release 1.2, three levels from a clean checkout
   ==========================================================================

==============================================================
Run release-4: Release 1.2, Three Levels from a Clean Checkout
==============================================================

1. Result
=========

Release 1.2 adds the 150 MHz speed grade ``tsa_fast`` to the base and final
revisions. This run built the three levels from a fresh clone with an empty
``build/`` (a new folder under ``/var/cache``) and ``HOME`` set to an empty
folder:

.. code-block:: text

   make -j 2 signoff RELEASE=1 SIGNOFF_JOBS=4

The clone was made at commit 57f5b90 (20:33:07 UTC) and brought forward to
8cd3cca while the stages ran, before the sign-off part began. The commits
in between (3c7b4a2, cec1ab5, 8cd3cca) change the view scripts, the
Makefile's check targets, the formal checks, ``tests/run_signoff.sh``,
``tests/run_tests.sh`` and a stage record, and no file that a stage of any
level reads, so make built every stage once. The stages of the three
levels ended at 21:04:38 (base GDS), 21:14:43 (final) and 21:38:31 (speed
grade), and the sign-off command and every own check ran from 21:38 to
22:09:45, 96.6 minutes in all. It ended with these lines:

.. code-block:: text

   level_tsa: SIGNOFF PASS tsa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   level_tsa_fast: SIGNOFF PASS tsa_fast: 31 passed; not applicable: rebuilt, levels, faults
   level_tsa_final: SIGNOFF PASS tsa_final: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: ALL PASSED, the three levels SIGNOFF PASS and 26 own checks

The ``lock`` check passed at each level, and ``record`` passed 16 of 16
items at each level. Every own check passed, each with its must-fail cases:
stage hashes, scan shift, four-state reset, floorplan, grid against the
base (final and speed grade), views with readback, the proofs for each
level's mutant survivors, and the running-maximum compare slack:

.. code-block:: text

   compare_tsa: compare slack, func, slow: 2.615702 ns at u_peak/max_power[3]$_DFFE_PP_/D
   compare_tsa_fast: compare slack, func, slow: 1.452702 ns at u_peak/max_power[9]$_DFFE_PP_/D
   compare_tsa_final: compare slack, func, slow: 1.063500 ns at u_peak/rank_power[120]$_DFFE_PP_/D

The tools were OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, Verilator
5.046, Icarus Verilog 13.0, SBY 0.68 and ``signoff`` 1.6d.

2. Stage hashes
===============

Each level's stage hashes are committed in ``runs/stages/release-4_*``.

.. code-block:: text

   stages_tsa: stages: 10 of 21 results equal to runs/stages/release-3_tsa.sha256; first difference at 5_1_stitch
   stages_tsa_fast: stages: 8 of 23 results equal to runs/stages/fast-4_tsa_fast.sha256; first difference at 5_place
   stages_tsa_final: stages: 23 of 23 results equal to runs/stages/release-3_tsa_final.sha256; no difference

The final revision rebuilt to release 1.1's databases. The base rebuilt to
release 1.0's: all its results equal release-2's, and they depart from
release-3's at the stitch stage, whose mirroring step decides a few ties
differently from run to run on the same database (runs/repro-2.rst). Its
figures are therefore release-2's. The speed grade departs from fast-4 at
placement, although the placement's inputs have the same hashes, and four
later placement runs and five stitch runs on release-4's databases each
gave release-4's result (runs/repro-2.rst). Release-4's hashes are the
speed grade's reference from now on (``FAST_STAGES_RECORD``).

3. Figures
==========

==========================================  ====================  ====================  ====================
Figure                                      Base ``tsa``          Final ``tsa_final``   Speed ``tsa_fast``
==========================================  ====================  ====================  ====================
clk_core period (ns)                        7.272                 7.272                 6.666
setup, worst corner and mode (ns)           +0.190                +0.131                +0.222
hold, worst corner and mode (ns)            +0.061                +0.024                +0.037
running-maximum compare, setup (ns)         +2.616                +1.064                +1.453
clk_core latency, slow (ns)                 1.742                 1.750                 1.713
clock skew, port skew (ns)                  0.333, 0.143          0.461, 0.280          0.343, 0.140
power, workload (mW)                        145.6                 148.9                 161.0 (+10.6%)
static IR drop                              0.29% (3.5 mV)        0.34% (4.1 mV)        0.31% (3.7 mV)
logic cells (synthesis)                     44,581                47,427                44,822
utilization, plan's measure                 51.98%                54.33%                52.88%
placed cells                                54,624                58,652                54,346
wire length (um)                            2,210,989             2,387,713             2,254,140
coverage, lines and branches                99.6%, 99.3%          99.6%, 99.4%          99.6%, 99.4%
mutants, all / control                      100% / 95%            96.7% / 90%           100% / 90%
scan shift (chains, flops)                  9 chains, 9,341       9 chains, 9,655       9 chains, 9,593
DRC markers, LVS                            0, clean              0, clean              0, clean
==========================================  ====================  ====================  ====================

The speed grade's figures below were printed by ``flow/record_figures.py``
from its sign-off folder (``build/signoff/tsa_fast``). Port slacks are the
worst of each group in functional mode; the budgets of section 4 of the
integration notes apply.

.. code-block:: text

   =====  ===============  ==========  =========  =====================  ====================
   Mode   Corner           Setup (ns)  Hold (ns)  clk_core arrival (ns)  clk_ddc arrival (ns)
   =====  ===============  ==========  =========  =====================  ====================
   func   slow_1p08V_125C  +0.222      +0.140     1.713                  0.676
   func   typ_1p20V_25C    +1.566      +0.080     1.090                  0.430
   func   fast_1p32V_m40C  +2.038      +0.037     0.737                  0.292
   shift  slow_1p08V_125C  +4.307      +0.140     1.713                  0.676
   shift  typ_1p20V_25C    +5.295      +0.080     1.090                  0.430
   shift  fast_1p32V_m40C  +5.804      +0.037     0.737                  0.292
   =====  ===============  ==========  =========  =====================  ====================

   =======================  =========================  =========================  =========================
   Port, func mode          slow (ns)                  typ (ns)                   fast (ns)
   =======================  =========================  =========================  =========================
   s_axis_* inputs, setup   +5.752 (s_axis_tdata[4])   +6.275 (s_axis_tdata[4])   +6.569 (s_axis_tdata[4])
   s_axis_* inputs, hold    +0.302 (s_axis_tuser)      +0.163 (s_axis_tuser)      +0.083 (s_axis_tuser)
   s_axis_tready, setup     +6.361 (s_axis_tready)     +6.651 (s_axis_tready)     +6.814 (s_axis_tready)
   s_axis_tready, hold      +0.588 (s_axis_tready)     +0.336 (s_axis_tready)     +0.198 (s_axis_tready)
   m_axis_tready, setup     +0.755 (m_axis_tready)     +1.566 (m_axis_tready)     +2.038 (m_axis_tready)
   m_axis_tready, hold      +0.299 (m_axis_tready)     +0.153 (m_axis_tready)     +0.062 (m_axis_tready)
   m_axis_* outputs, setup  +1.558 (m_axis_tdata[38])  +2.050 (m_axis_tdata[38])  +2.311 (m_axis_tdata[38])
   m_axis_* outputs, hold   +0.507 (m_axis_tdata[46])  +0.294 (m_axis_tdata[46])  +0.185 (m_axis_tdata[46])
   =======================  =========================  =========================  =========================

   ======================================  =====================
   Figure                                  Value
   ======================================  =====================
   Clock latency, clk_core, slow (ns)      1.713
   Clock skew (ns)                         0.343
   Port skew (ns)                          0.140
   Clock slew (ps)                         58.6
   Power at the workload (mW)              161.0
   Power against the base (%)              +10.6 (base 145.6 mW)
   Clock power (mW)                        53.3
   Static IR drop (%)                      0.31
   Placed cells                            54,346
   Logic cells (synthesis)                 44,822
   Registers                               9,593
   Utilization of the core, all cells (%)  66.07
   Wire length (um)                        2,254,140
   DRC markers                             0
   ======================================  =====================

The speed grade's survivors 90 and 101 of the mutant check are covered by
``make fast-formal``, which passed: the admission rule is proved and
survivor 90 fails it, and survivor 101 is the base's survivor 98, whose
proof applies because the patch leaves the peak search and the FFT as they
are.

4. Views
========

The three levels' views were written side by side by ``make views``,
``make final-views`` and ``make fast-views``, and read back by ``make
check-views``, ``make check-views-boundary`` and ``make check-views-fast``.
All items passed at each level (7, 10 and 31), and every bad case failed on
its own item. The models read at most 0.0125 ns (base), 0.0155 ns (final)
and 0.0105 ns (speed grade) below the block, each time in shift mode at the
slow corner, and never above it. The speed grade's models are timed with
its own constraints, ``clk_core`` at 6.666 ns, and its LEF pins and size
equal the base's LEF.

5. Not judged
=============

According to the notes of the command, DRC and LVS treat each SRAM as a
black box and DRC does not check density. A release run leaves out the kit's
extra DRC rules above 10,000 cells. The base's database is release 1.0's
(release-2), whose databases passed the extra rules in signoff-5, and the
final's is release 1.1's, which passed them in signoff-f2. On the speed
grade's GDS they ran in a separate run of the command's DRC alone, without
the release bars, beside this run (``signoff run signoff/tsa_fast.toml
--only drc``): it passed 3 of 3 items in 2,253 s (21:43 to 22:21). The
``record`` check read the speed grade's rows of ``runs/signoff.csv`` from
fast-4. A ``--record`` run of the checks that give those figures then
renewed them from release-4's databases (setup 0.221993 ns, hold 0.036656
ns, power 161.018 mW). The RTL comparison rests a part of the compare points
on random cycles at each level, and the speed grade lists the NCO table
address under ``[[retimed]]``.
