..
   ==========================================================================
   repro-1.rst : where a rebuild of the base revision diverges
   ==========================================================================

=====================================================
Run repro-1: Where a Rebuild of the Base Diverges
=====================================================

1. Result
=========

**Correction.** Run repro-2 (runs/repro-2.rst) repeated the stitch stage on
one database with unchanged scripts and got both outcomes from run to run.
The conclusion below that the memory layout set by a script decides the
ties, and that one unused variable flipped them, rests on single runs and
is withdrawn. The rest of this record stands.

A clean-checkout rebuild of the base revision on another machine gave a
different DEF and netlist from release-2, although synthesis gave the same
netlist (9cff0828...). The final revision rebuilt to the same databases in
that run. This run finds the first stage at which the base can diverge and
the cause.

The first stage that differs is the stitch stage (``5_1_stitch``). Its
netlist is unchanged, but three flops of the FFT's first delay line are
placed mirrored (``u_fft/u_stage[1].u_bf2i/u_delay/line[639]``, ``[662]``
and ``[664]``, orientation S against FS and N against FN). Every later
stage then differs. The mirroring step at the end of the stitch stage
(``optimize_mirroring``) decides these cells as ties, and its choice
follows the memory layout of the OpenROAD session. Removing one unused
Tcl variable from ``flow/config_backend.tcl`` was enough to flip the same
three cells on this machine. Thread count, processor affinity and the
process environment had no effect.

The tie has two outcomes. Release-1, release-2 and route-7 took one of
them. A clean checkout of release 1.0 on the other machine and release-3
(release 1.1, whose settings file lost the unused variable) took the other.
Both of the latter gave the same final DEF (37de47ad...) and netlist
(8be8d71d...).

The cause lies in the tool, not in a setting that the flow leaves open.
The flow cannot pin the session's memory layout, so a change to any script
that the stitch stage reads, or another build of the tool or machine, can
move these ties. Without the mirroring step the stitch stage gave the same
DEF for both settings files, but the step gains 2.6% of wire length there
and is kept. The stage hashes (``make stage-hashes``) now show at once
where a build departs from a recorded one.

2. Runs
=======

Each case ran one stage on release-2's database of the stage before, from
the build folder of release-2 (commit 4c95d58), with eight threads unless
stated. Stage hashes are the SHA-256 of the netlist and DEF written from
the stage's database by ``flow/stage_hashes.sh``, whose release-2 values
are committed in ``runs/stages/``. The table lists the first 8 hex digits
of the DEF hash.

=======================================================  ===========  ============  ===========
Case                                                     Stage        DEF           Release-2
=======================================================  ===========  ============  ===========
placement, ``OMP_NUM_THREADS=3``                         5_place      621696ce      equal
placement, four cores by ``taskset``                     5_place      621696ce      equal
stitch, scripts of 632f792                               5_1_stitch   dfe1d050      equal
stitch, 632f792, 6,000-character variable in the env     5_1_stitch   dfe1d050      equal
stitch, 632f792, ``env -i`` with a minimal environment   5_1_stitch   dfe1d050      equal
stitch, 632f792 with 465648a's ``config_backend.tcl``    5_1_stitch   fd327d20      different
stitch, 465648a's ``stitch.tcl``, old settings file      5_1_stitch   dfe1d050      equal
clean clone of 465648a, default environment              5_1_stitch   fd327d20      different
stitch to hold, 465648a, ``OMP_NUM_THREADS=3``, 6 cores  5_1_stitch   fd327d20      different
stitch without mirroring, old settings file              5_1_stitch   840e76cb      (no mirroring)
stitch without mirroring, one unused variable added      5_1_stitch   840e76cb      (no mirroring)
clock tree, 632f792, old settings file                   5_2_cts      73f448a0      equal
clock tree, 632f792, one unused variable added           5_2_cts      73f448a0      equal
global route, 465648a, ``OMP_NUM_THREADS=3``, 6 cores    5_4_grt      4cd86aa3      equal
=======================================================  ===========  ============  ===========

Commit 465648a removed the unused ``picture_width`` from
``flow/config_backend.tcl`` and nothing else that the stitch stage reads
changes its result. In the clean clone the netlists of ``5_2_cts`` and
``5_3_hold`` differ too (c336fe83 against 8a79575b, 4fcd077b against
b0ebc915), because the tree and hold repair start from the moved cells.
The mirroring log of release-2 shows what the step does in each stage.

.. code-block:: text

   5_1_stitch  [INFO DPL-0020] Mirrored 20302 instances
               [INFO DPL-0023] HPWL delta               -2.6 %
   5_2_cts     [INFO DPL-0020] Mirrored 21354 instances
               [INFO DPL-0023] HPWL delta               -2.6 %

3. How Far the Figures Move
===========================

The build on the other machine passed every check of the sign-off command
and all own checks, with the base's figures moved as below against
release-2.

====================================  ============  ============
Figure                                release-2     other build
====================================  ============  ============
Setup slack, slow (ns)                +0.190        +0.198
Hold slack, fast (ns)                 +0.0606       +0.0603
Running-maximum compare slack (ns)    +2.616        +2.626
Wire length (um)                      2,210,990     2,211,200
====================================  ============  ============

Release-3 (runs/release-3.rst) gave the same databases and figures as the
other build (setup +0.198 ns, hold +0.0603 ns, compare +2.626 ns, wire
length 2,211,186 um). The final revision's databases did not move in
either build.

4. Not Checked
==============

The other machine was not available here, so its first diverging stage was
not observed there. Its final databases equal those of release-3, whose
first difference is at the stitch stage. The
detailed routing, fill and final repair stages were not run with changed
settings files. No mirroring step other than those of the stitch and
clock tree stages was tried.
