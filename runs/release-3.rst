..
   ==========================================================================
   release-3.rst : release 1.1 built and signed off from a clean checkout
   ==========================================================================

====================================================
Run release-3: Release 1.1 from a Clean Checkout
====================================================

1. Result
=========

Release 1.1 adds hand-off views that the chip can use as delivered (derated
early and late Liberty models in both modes, supply pins, LEF antenna
areas, a supply-aware netlist), fixes the four code points left at release
1.0, and writes each stage's hashes. This run built both revisions from a
fresh clone with an empty ``build/`` (a new folder under ``/var/cache``)
and ``HOME`` set to an empty folder:

.. code-block:: text

   make -j 2 signoff RELEASE=1 SIGNOFF_JOBS=6

The clone was made at commit 6e2f554 and brought forward while the stages
ran, first to 6de4781 and 2ba8442 before the build ended and then, between the passes
below, to e25a24c and 911d44e. None of those commits changes a file that a
stage of either level reads, so make rebuilt nothing after the first build.
They change the readback's tolerance, add the must-fail case of the
stage-hash comparison and a summary line of ``tests/run_signoff.sh``, make
the model writer's arc search robust (911d44e), and add documents and the
speed grade's new files. The sign-off command and every own check ran three
times on the same databases.

===========  ==========  ==================  ====================================================
Pass         Commit      Time (UTC)          Result
===========  ==========  ==================  ====================================================
1 (build)    2ba8442     16:00:31-17:01:54   ALL PASSED; ``lock`` not applicable, nothing to compare
2            e25a24c     17:05:21-17:25:26   both levels SIGNOFF PASS; views check of the final
                                             revision failed on 21 missing model arcs
3            911d44e     17:40:09-18:02:53   ALL PASSED, both levels SIGNOFF PASS, lock passed
===========  ==========  ==================  ====================================================

Pass 3 is the release's sign-off. It ended with these lines:

.. code-block:: text

   level_tsa: SIGNOFF PASS tsa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   level_tsa_final: SIGNOFF PASS tsa_final: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: ALL PASSED, both levels SIGNOFF PASS and 15 own checks

In pass 1 the sign-off command found no locked files to compare beside the
clone, so its ``lock`` check was not applicable. They were in place for
passes 2 and 3. In pass 2 one of the twelve model
sessions (final revision, typical corner, functional mode) found no path
from ``rst_core_n``, ``rst_ddc_n`` and ``scan_in``, so its models lacked 21
arcs, and ``tests/check_models.py`` failed on them (``arcs_func_typ``). The
same session run again by itself found all 223 arcs and the same figures.
Commit 911d44e adds the arcs of ``write_timing_model`` to those of the
search and takes the port's own slack for a searched arc without a path. In
pass 3 no session needed either. The ``record`` check passed 16 of 16 items
at each level in every pass.

The tools were OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, Verilator
5.046, Icarus Verilog 13.0, SBY 0.68 and ``signoff`` 1.6d.

2. Stage hashes
===============

Each level's stage hashes are committed in ``runs/stages/release-3_*``.
The final revision gave the same 23 results as release-2, so its databases
are unchanged. The base gave the same results as release-2 up to the
placement and the stitch stage's netlist, and differs from the stitch
stage's DEF on.

.. code-block:: text

   stages_tsa: stages: 10 of 21 results equal to runs/stages/release-2_tsa.sha256; first difference at 5_1_stitch
   stages_tsa_final: stages: 23 of 23 results equal to runs/stages/release-2_tsa_final.sha256; no difference

The stitch stage places three flops of the FFT's first delay line mirrored,
because the mirroring step decides them as ties by the session's memory
layout, and the settings file that the stage reads lost an unused variable
in this release (runs/repro-1.rst). The base's final DEF (37de47ad...) and
netlist (8be8d71d...) are those that a clean checkout of release 1.0 gave
on another machine. The tie has two outcomes, and this run took the other
one.

=====================================  ======================  ======================
File                                   Base ``tsa``            Final ``tsa_final``
=====================================  ======================  ======================
DEF of the final database              37de47ad...acf44e8      aa0feddc...9027a0f
Netlist of the final database          8be8d71d...d7a5fa       ae5016a1...b261
=====================================  ======================  ======================

3. Figures
==========

The base's figures moved by the amounts below against release-2. The final
revision's figures are those of release-2.

==========================================  ==================  ==================  ==================
Figure                                      Base, release-2     Base, release-3     Final, release-3
==========================================  ==================  ==================  ==================
setup, func, slow (ns)                      +0.190              +0.198              +0.131
hold, func, fast (ns)                       +0.0606             +0.0603             +0.024
running-maximum compare, setup (ns)         +2.616              +2.626              +1.064
wire length (um)                            2,210,989           2,211,186           2,387,713
clock skew (ns)                             0.333               0.331               0.461
power, workload (mW)                        145.58              145.59              148.87
static IR drop                              0.29% (3.5 mV)      0.29% (3.5 mV)      0.34% (4.1 mV)
cell area (um²)                             1,063,061           1,063,061           1,116,486
mutants, all / control                      100% / 95%          100% / 95%          96.7% / 90%
DRC markers, LVS                            0, clean            0, clean            0, clean
==========================================  ==================  ==================  ==================

4. Views
========

Both revisions' views were written by ``make views`` and ``make
final-views`` and read back by ``make check-views`` and ``make
check-views-boundary``, side by side. All items passed, and every bad case
failed on its own item. The readback's lines for the base are quoted below.

.. code-block:: text

   10 passed, 0 failed                       (check_views_physical.py)
   PASS  wrapper_func_slow    442 port slacks through the models within 0.020 ns of the block, never above it (largest -0.0037 ns)
   PASS  wrapper_func_typ     442 port slacks ... (largest -0.0033 ns)
   PASS  wrapper_func_fast    442 port slacks ... (largest -0.0031 ns)
   PASS  wrapper_shift_slow   482 port slacks ... (largest -0.0124 ns)
   PASS  wrapper_shift_typ    482 port slacks ... (largest -0.0105 ns)
   PASS  wrapper_shift_fast   482 port slacks ... (largest -0.0086 ns)
   31 passed, 0 failed                       (check_models.py)
   FAIL  wrapper_func_slow    m_axis_tdata[0] max rise optimistic by 0.1106 ns; ...   (models without the derates)

The final revision's models read at most 0.0155 ns below the block (shift
mode, slow corner) and its LEF pins and size equal the base's. Every model
of both revisions was read by OpenSTA as a ``-max`` and ``-min`` pair
without a message.

5. Not judged
=============

According to the notes of the command, DRC and LVS treat each SRAM as a
black box and DRC does not check density. A release run leaves out the
kit's extra DRC rules above 10,000 cells. They ran on the final revision's
databases in signoff-f2. On the base's new GDS they ran in a separate run
of the command's DRC alone, without the release bars, which passed 3 of 3
items in 1,927 s (``signoff run signoff/tsa.toml --only drc``). The RTL
comparison rests 148 of 29,154 compare points (base) and 287 of 30,080
(final) on random cycles. The wrapper of the readback launches a port
captured by both clocks from ``clk_core`` alone, so the ``clk_ddc`` arcs of
``rst_core_n`` and ``scan_en`` are checked for presence but not timed
through the wrapper.
