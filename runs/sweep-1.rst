..
   ==========================================================================
   sweep-1.rst : coarse error and settle steps at any tone phase
   ==========================================================================

==========================================
Run sweep-1: Coarse Error and Settle Steps
==========================================

1. Cause
========

The coarse accuracy of the specification (section 8) and the settle test of
steady tones (section 2.9) were taken from sweeps at 12 to 120 starting
phases on bins, half bins and quarter bins. The starting phase of a tone is
set by the source, and points off those grids give larger errors and steps.
Examples from the reference model (full-scale tone, phase in turns at the
first sample, settle test at the reset tolerances over 33 frames counted
from 0):

===========  ===========  ===========================  ==================================
Tone (bin)   Phase        Model                        Old text
===========  ===========  ===========================  ==================================
1.609375     0.858594     coarse error 24/256          within 19/256
4.296875     0.292383     coarse error 19/256          at most 13/256 from bin 4
2.484375     0.955078     dF = -33                     ``FREQ_TOL`` of 29 below bin 13
1.609375     0.657422     d = -766 (0x2FE)             ``PHASE_TOL`` of 0x2A0 below bin 13
13.5         0.13         dF = -17 in frames 15, 31    settled from bin 13
12.75        0.01667      d = -514 in frame 30         settled at quarter bins from 12.75
249.625      0.55         d = -516 in frame 32         settled at quarter bins to 255.25
===========  ===========  ===========================  ==================================

2. Method
=========

``model/sweep.py`` now takes a range of bins (``--low``, ``--high``), the
tones a bin (``--step``) and a grid of frame phases (``--phases``,
``--offset``). Each tone is analyzed once at every phase of the grid. The
settle test of frame h depends only on frames h - 1 and h, and frame h
starts (k - 128) / 8 turn after frame h - 1 for a tone at bin k. The number
of phases must be a multiple of 8 times the tones a bin, so that this phase
is also on the grid, and the pairs of the grid then give every frame of a
steady tone from any starting phase on the grid. The report gives the worst
coarse error, ``|dF|`` and ``|d|`` by range of bins, the frames in which the
peak moves between bins 255 and 0, and the tones with a frame not settled at
the reset tolerances.

Three sweeps were run, each finer sweep with a quarter of the step and ten
times the phases of the one before, its grid containing the coarser one:

- S1 covers the band at 1/16 bin and 512 phases.
- S2 (1/64 bin, 5,120 phases) covers the bins where S1 set a worst case:
  0 to 6, 26 to 28, 126 to 130 and 253 to 256.
- S3 (1/256 bin, 51,200 phases) covers windows of 1/32 bin at the worst
  points of S1 and S2.

The commands below ran with 4 workers on a machine shared with layout runs.

.. code-block:: text

   python3 model/sweep.py --step 16 --phases 512 --jobs 4                                     721 s
   python3 model/sweep.py --low 0 --high 4 --step 64 --phases 5120 --jobs 4                   446 s
   python3 model/sweep.py --low 4 --high 6 --step 64 --phases 5120 --jobs 4                   250 s
   python3 model/sweep.py --low 26 --high 28 --step 64 --phases 5120 --jobs 4                 226 s
   python3 model/sweep.py --low 126 --high 130 --step 64 --phases 5120 --jobs 4               435 s
   python3 model/sweep.py --low 253 --high 256 --step 64 --phases 5120 --jobs 4               327 s
   python3 model/sweep.py --low 1.59375 --high 1.625 --step 256 --phases 51200 --jobs 4       127 s
   python3 model/sweep.py --low 2.46875 --high 2.5 --step 256 --phases 51200 --jobs 4         128 s
   python3 model/sweep.py --low 4.28125 --high 4.3125 --step 256 --phases 51200 --jobs 4      151 s
   python3 model/sweep.py --low 253.46875 --high 253.5 --step 256 --phases 51200 --jobs 4     132 s
   python3 model/sweep.py --low 255.65625 --high 255.6875 --step 256 --phases 51200 --jobs 4  135 s

The worst points of S2 and S3 were run again as two-frame streams through
``Case.tone`` of the case generator and gave the same errors and steps. No
sweep found a wrapped node.

3. Figures
==========

S1 reported:

.. code-block:: text

   W = 11, bins 0 to 256, 16 tones a bin, 512 phases (offset 0), 2097152 frames, 0 wrapped nodes
   bins                      error/256                     |dF|                      |d|   missed
     0-4          23 at 1.625, 0.82422       30 at 2.5, 0.95898  0x2dc at 1.625, 0.67383     6388
     4-16         19 at 4.375, 0.31250       23 at 4.5, 0.35156  0x258 at 4.375, 0.80469     1487
    16-32       16 at 18.3125, 0.28711      14 at 27.5, 0.84570 0x1fe at 21.625, 0.18164        0
    32-224      16 at 126.375, 0.58594      12 at 35.5, 0.78125 0x21e at 126.688, 0.18359        7
   224-256      17 at 254.375, 0.48242     15 at 253.5, 0.99609 0x220 at 254.688, 0.11523      125
   peak between bins 255 and 0: 64 frames at bins 255.5, |dF| 65526 to 65534, |d| up to 0xba

Every finer sweep raised the worst case of the settle steps, and the coarse
error below bin 4 rose from S1 to S2. A sweep supports a figure only when a
sweep of a quarter of the step and ten times the phases over the whole range
does not raise it. No figure met that test, so the specification states each
bound with a margin over the largest value found. The table gives the worst
case of each sweep and the figure stated.

==============================  ==========  ==========  ==========  ==========
Figure                          S1          S2          S3          Stated
==============================  ==========  ==========  ==========  ==========
coarse error, below bin 4       23          24          24          32
coarse error, bin 4 and above   19          19          19          24
``|dF|``, below bin 16          30          33          34          48
``|d|``, below bin 16           0x2DC       0x2FE       0x304       0x400
``|dF|``, bin 16 and above      15          16          18          32
``|d|``, bin 16 and above       0x220       0x242       0x25E       0x300
``|dF|`` of a peak move         65,526 to   65,526 to   not swept   65,488 to
                                65,534      65,535                  65,535
==============================  ==========  ==========  ==========  ==========

The coarse error from bin 4 up stayed at 19/256 bin in S2 and S3, but S2
covered only 11 of those 252 bins, so it is also stated with a margin. The
bounds of a peak move are derived, not swept. F at bin 255 cannot reach
32,640, because bin 0 leaves the transform first and keeps a tie, so
``|dF|`` stays at or below 65,535. With the coarse error within 24/256 bin,
it stays at or above 65,536 - 2 x 24 = 65,488, and a peak move needs a tone
within 24/256 bin of bin 255.5. S2 found such moves from bin 255.484 to
bin 255.516 only.

4. Not swept
============

S2 did not cover bins 6 to 26, 28 to 126 and 130 to 253, and S3 covered
five windows of 1/32 bin. Only full-scale steady tones at W = 11 were
swept, with no noise, no second tone and no frequency step. The stream
model was run only on the worst points, not over 33-frame streams of the
whole grid. The final revision's second peak, the RTL and the bench were not
run.
