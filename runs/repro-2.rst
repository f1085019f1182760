..
   ==========================================================================
   repro-2.rst : the base's stitch stage repeated on one database
   ==========================================================================

=====================================================
Run repro-2: The Base's Stitch Stage Repeated
=====================================================

1. Result
=========

Release-4 (runs/release-4.rst) rebuilt the base revision from a clean
checkout with the scripts of release-3, and its stage hashes departed from
release-3's at the stitch stage (``5_1_stitch``), while all 23 equal those
of release-2. Run repro-1 had put the two outcomes of the stitch stage's
mirroring step down to the memory layout that a script sets. This run
repeated the stage on one input database and shows that the outcome is not
set by the scripts: the same stage, scripts and database give either
outcome from run to run. The conclusion of repro-1 that one unused
variable flipped the outcome rests on single runs and is withdrawn.

2. Runs
=======

Each case ran ``flow/stitch.tcl`` (unchanged) on release-4's base
``5_place.odb`` from the clone of release-4, with eight threads, and its
DEF hash was written by ``flow/stage_hashes.sh``. Outcome A is the DEF of
release-1, release-2 and release-4 (``dfe1d050``), outcome B that of
release-3 and of the other machine's build (``fd327d20``).

============================================  =====  =======  =======
Case                                          Runs   A        B
============================================  =====  =======  =======
stitch stage, default environment             3      2        1
stitch stage under ``setarch -R`` (address    3      2        1
space layout randomisation off)
============================================  =====  =======  =======

The repair and legalisation before the step gave the same result in all
six runs (1,765 buffers in 85 nets, legalised HPWL 1,859,384.6 um). Only
the mirroring step differed:

.. code-block:: text

   outcome A   [INFO DPL-0020] Mirrored 20302 instances
               [INFO DPL-0022] HPWL after           1811519.1 u
   outcome B   [INFO DPL-0020] Mirrored 20301 instances
               [INFO DPL-0022] HPWL after           1811526.1 u

A scratch copy of the stage wrote its database just before the step. The
step alone, run on that database in a fresh OpenROAD session (read the
database, ``optimize_mirroring``, write the DEF), gave the same DEF in 8 of
8 runs, four of them under ``setarch -R``, with outcome A's HPWL
(1,811,519.1 um).

The public source of the step (``OptimizeMirroring`` in OpenROAD's
``dpl``, a recent version, not the installed build's) sorts the nets by
their HPWL and breaks ties by the order of a container keyed by the
session's net objects. The nets that the multi-threaded repair adds in the
same session then take an order that can change from run to run, while a
session that only read the database has the database's order. This is an
inference from that source and the runs above. The installed build's
source was not read.

The speed grade repeated in the same way:

========================================================  =====  ===========================
Case                                                      Runs   Result
========================================================  =====  ===========================
placement stage on release-4's ``4_grid.odb``             4      the same DEF as release-4
                                                                 (``14013acf``) in all four
stitch stage on release-4's ``5_place.odb``               5      the same DEF as release-4
                                                                 (``6514fd9e``) in all five
========================================================  =====  ===========================

Two of each ran the mirroring step in a fresh session through a scratch
override, the others the stage unchanged. fast-4's placement, built from
inputs with the same hashes, has another DEF (``530a505b``), and why is
not known. The final revision gave the same 23 results in release-2,
release-3 and release-4.

3. Consequence
==============

A rebuild of the base gives outcome A or B at random, here A in 4 of 6
runs of the stage and in release-1, release-2 and release-4, B in release-3
and on the other machine. Both outcomes pass sign-off with figures within
0.01 ns (runs/repro-1.rst, section 3). The flow's scripts for the base and
final revision stay as released, because running the step in a fresh
session would change the released databases of the levels whose
mirroring has ties. Running the step so is the remedy for a later release
that rebuilds all levels. ``make stage-hashes`` names the first stage that
departs, and ``runs/stages/`` holds both outcomes (release-2 and
release-3).

4. Not Checked
==============

The clock tree and placement stages of the base also run the mirroring
step and were not repeated here. The fresh-session step was run on the
base's stitch stage only, and not through the later stages.
