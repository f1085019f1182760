..
   ==========================================================================
   release-2.rst : release run repeated on the release scripts
   ==========================================================================

==========================================================
Run release-2: Release Run on the Release Scripts
==========================================================

1. Result
=========

Release-1 was made at commit a8874a6, before the comment pass over the
scripts. This run repeats it at commit 4c95d58, which holds the scripts of
the release. It ran from a fresh clone with an empty ``build/`` (a new
folder under ``/var/cache``) on a newly started machine. The command was
the same as before:

.. code-block:: text

   make -j 2 signoff RELEASE=1 SIGNOFF_JOBS=6

The run took 81 min 59 s of wall time (11:37:58 to 12:59:57) and ended with
this line:

.. code-block:: text

   make signoff: ALL PASSED, both levels SIGNOFF PASS and 13 own checks

The two levels gave the following verdict lines, with the release bars:

.. code-block:: text

   level_tsa: SIGNOFF PASS tsa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   level_tsa_final: SIGNOFF PASS tsa_final: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check passed 16 of 16 items at each level against
``runs/signoff.csv``. The tools were OpenROAD 26Q2, Yosys 0.69+post,
KLayout 0.30.8, Verilator 5.046, Icarus Verilog 13.0, SBY 0.68 and
``signoff`` 1.6d.

2. Same databases as release-1
==============================

The DEF and the netlist of each final database have the same SHA-256 as
in release-1, route-7 and route-f2.

=====================================  ======================  ======================
File                                   Base ``tsa``            Final ``tsa_final``
=====================================  ======================  ======================
DEF of the final database              d9c169ec...a359c6       aa0feddc...9027a0f
Netlist of the final database          d3845f7d...01cb         ae5016a1...b261
=====================================  ======================  ======================

Every figure in the table of section 4 of ``release-1.rst`` is the same in
the ``report.json`` of this run at each level, to the digits printed there.
The main figures are repeated below.

==========================================  ==================  ==================
Figure                                      Base ``tsa``        Final ``tsa_final``
==========================================  ==================  ==================
setup, func, slow (ns)                      +0.190              +0.131
hold, func, fast (ns)                       +0.061              +0.024
running-maximum compare, setup (ns)         +2.616              +1.064
power, workload (mW)                        145.6               148.9
static IR drop                              0.29% (3.5 mV)      0.34% (4.1 mV)
cell area (um²)                             1,063,061           1,116,486
mutants, all / control                      100% / 95%          96.7% / 90%
DRC markers, LVS                            0, clean            0, clean
``[frozen]`` against the base               not applicable      4 of 4 passed
==========================================  ==================  ==================

3. Timing of the run
====================

The run took 82 minutes against 112 in release-1, at the same thread
counts. The times below are read from the file times of the build.

==================================  =================  =================
Step                                Base               Final
==================================  =================  =================
synthesis to placement              3 min              3 min
stitch, tree and hold               4 min              4 min
routing                             41 min             37 min
finish, repair stage, GDS           2 min              13 min
sign-off command, --release         16 min             17 min
DRC within the command              882 s              905 s
LVS within the command              822 s              746 s
==================================  =================  =================

The sign-off command and the own checks of both levels started together at
12:35:53, once both GDS files were written. The views and their readback
ended at 12:52 (base) and 13:00 (final).

4. Later commits
================

The commits after 4c95d58 add the target ``check-fine-second`` with its
monitor, script and must-fail case, add it to the test suite, and update
the README and the records. ``make signoff`` does not run that target. In
the Makefile the new target is the only change, and no other file that
``make signoff`` reads was changed.

5. Not judged
=============

According to the notes of the command, DRC and LVS treat each SRAM as a
black box and DRC does not check density. A release run leaves out the
kit's extra DRC rules above 10,000 cells, which ran on the same databases
in signoff-5 and signoff-f2. The RTL comparison rests 148 of 29,154 compare
points (base) and 287 of 30,080 (final) on random cycles.
