..
   ==========================================================================
   low_power.rst : low-power grade of the base revision
   ==========================================================================

===================================
Waikato-TSA Low-Power Grade
===================================

1. Low-Power Grade
==================

The low-power grade ``tsa_lp`` is the base revision ``tsa`` with banked
delay lines in the transform. It is a drop-in for the base. Its function,
ports, clocks, registers, identifier (0x7541), records, outline, pins and
power grid are those of the base, and it runs the base testbench unpatched.
The RTL change is a patch on the base RTL (``eco/tsa_lp.patch``), which
``make`` applies to a copy under ``build/tsa_lp``. The constraints, flow
settings and flow scripts are the base's. The grade's settings file
(``flow/levels/tsa_lp.tcl``) sets only the floorplan check's utilization
band, a ceiling of 56% with no floor, so the level differs from the base
in its RTL alone.

1.1 Targets
-----------

The targets of the low-power grade are listed below beside the base's.
The sign-off limits are in ``signoff/tsa_lp.limits.toml``, which are the
base's limits with a bound on workload power.

=========================  ======================================  ====================
Target                     Low-power grade                         Base
=========================  ======================================  ====================
Workload power             at most 116 mW, functional mode,        145.6 mW (release-4
                           typical corner, whole workload run      and release-5)
``clk_core``, ``clk_ddc``  137.5 MHz and 80 MHz                    the same
Setup and hold slack       0 ns or more, every corner, both        the same
                           modes, 5% OCV
Scan                       full scan, every clock gate opened      the same
                           by ``scan_en``
Outline, pins, grid        the base's (``[frozen]``)               1803.06 x 1202.04 um
Utilization (spec 9.1)     at most 56%                             51.98%
Testbench                  ``tb/tsa_tb.sv`` and ``tests/cases``    eleven runs
                           unchanged, eleven runs
=========================  ======================================  ====================

2. Where the Power Goes
=======================

The base draws 145.6 mW on the workload in release-5 (runs/release-5.rst).
The command's groups of that run are given below.

==================  ========  ==================  ========
Group               mW        Kind                mW
==================  ========  ==================  ========
Clock network       47.84     Internal            117.14
Sequential          82.37     Switching           28.43
Combinational       11.81     Leakage             0.01
Macro               3.55
Total               145.58
==================  ========  ==================  ========

2.1 By unit
-----------

The table below sums the instance power of the same run by unit
(``flow/power_units.py`` on the run's ``power/instances.tsv`` and
database). A register belongs to its unit by name. A gate, buffer or tie
cell belongs to the units of the first registers or macros that it drives,
shared equally, and a clock buffer or clock gate belongs to the clock tree.
The tree column shares each clock cell's power among the units of the
registers below it, and the total includes that share. The clock tree row
is the whole network and is not added again.

==============================  =======  =======  =======  =======  =======  =======
Unit                            Flops    Seq.     Comb.    Macro    Tree     Total
==============================  =======  =======  =======  =======  =======  =======
Window store                    320      1.71     0.51     1.16     1.82     5.21
Window                          170      1.21     1.03              1.15     3.40
Stage 0 delay lines             4,224    45.42    0.25              19.49    65.16
Stage 0 butterflies             41       0.39     0.13              0.20     0.72
Stage 0 twiddle multiplier      176      1.64     2.08              1.18     4.90
Stage 1 delay lines             1,152    12.42    0.24              5.18     17.85
Stage 1 butterflies             64       0.66     0.24              0.36     1.26
Stage 1 twiddle multiplier      176      1.64     1.84              1.04     4.53
Stage 2 delay lines             288      3.03     0.24              1.32     4.59
Stage 2 butterflies             64       0.65     0.22              0.31     1.18
Stage 2 twiddle multiplier      173      1.46     1.46              0.93     3.85
Stage 3 delay lines             72       0.65     0.25              0.55     1.45
Stage 3 butterflies             64       0.60     0.25              0.50     1.35
Transform framing and tags      171      0.99     0.02              0.94     1.95
Peak search                     464      1.47     0.34     2.39     1.59     5.78
Fine stage                      419      2.59     2.46              2.63     7.68
Formatter                       605      3.56     0.05              3.29     6.90
Sample FIFO                     649      1.97     0.16              2.24     4.37
Configuration                   48       0.29     0.01              0.25     0.56
Clock tree                                                                   47.84
==============================  =======  =======  =======  =======  =======  =======

The delay lines hold 5,736 of the 9,341 flops and take 89.1 mW, 61% of the
total, with their share of the tree. Each line shifts on every edge while
frames follow each other, which is every cycle of the workload, so the
stage clock gates never stop them. A line flop costs about 10.7 uW of its
own and 4.6 uW of tree, almost all of it clock pin and clock wire.

2.2 Limits of the measure
-------------------------

Two limits of the measure bear on the choice below.

The power check counts no glitches, because it annotates the toggles of a
zero-delay simulation. The butterfly adders and the twiddle multipliers
glitch, and a multiplier array of this size typically dissipates half as
much again as its functional toggles give. This is estimated at 3 to 6 mW
missing from both the base and the low-power grade, on 11.8 mW of counted
combinational power. It does not change between them, because the
datapath is the same. A read multiplexer whose select changes every cycle
would add glitches of its own. A tree of 127 two-input stages a bit (a
128-word register file) settles through seven levels each cycle, estimated
at 1 to 2 mW a line that the check would not see. The banked line of
section 4 registers a four-input read whose data inputs change once in
four cycles, estimated at under 0.1 mW.

The check weights each clock energy of an SRAM by the product of its
enable pins' duties, as if they were independent. The base drives
``A_MEN`` together with ``A_WEN`` or ``A_REN``, so a read of the window
store (``A_REN`` duty 0.233) is weighted by 0.264 x 0.969 x 0.233, a
quarter of its duty. The table below compares the two weightings on the
release-5 run, with the kit's typical clock energies (26.0 pJ a read and
33.4 pJ a write).

===========================  ======  ======  ======  ===========  ==============
Macro                        MEN     WEN     REN     Product, mW  Access count,
                                                                  mW
===========================  ======  ======  ======  ===========  ==============
Spectrum 0                   0.481   0.477   0.004   1.08         2.21
Spectrum 1                   0.458   0.454   0.004   0.98         2.10
Window bank 0 to 3, each     0.264   0.031   0.233   0.26         0.98
Sum                                                  3.10         8.21
===========================  ======  ======  ======  ===========  ==============

The base's macro figure of 3.55 mW (3.10 mW of clock energy and the pins)
is therefore low by about 5.1 mW. A two-port delay line written and read
on every cycle would be weighted alike, at about 40% of its energy. Every
option below is therefore costed from Liberty energy times access counts,
and none is judged by what the check would read.

3. Delay Line Options
=====================

Each line's options were estimated from the kit's typical Liberty and the
access counts of the workload, with the measured 15.4 uW a line flop of
section 2.1 for flops that clock every cycle. A line of D words and W bits
writes one word and reads one word every cycle.

- Shift register (base). D x W flops clock every cycle.
- Word-gated register file. Each word is clocked in its write cycle only,
  behind its own clock gate, and is read by address through a D-to-1
  multiplexer into a read register.
- Banked register file of four banks. Word n goes to bank n mod 4, and
  only that bank is clocked, so each bank is a shift register of D / 4
  words at a quarter of the rate. A four-input multiplexer reads the end
  of the next bank into a read register (section 4).
- Two-port SRAM (``RM_IHPSG13_2P_64x22_c2``, the smallest). One write of
  18.95 pJ and one read of 14.52 pJ a cycle, 4.6 mW at 137.5 MHz, with a
  read register. It covers 64 words, and two would serve the 128-word line.

The estimates are given below for the lines of 8 words and more, with the
area that each adds to the base and the slow-corner read path into the
butterfly's register.

===========  =========  ============  ============  ============  =========
Line         Option     Power, mW     Added area,   Read path,    Macros
                        (base)        um2           ns
===========  =========  ============  ============  ============  =========
128 x 22     shift      43.3          0             0.5           0
             word       2.7           40,800        2.5           0
             banked     11.2          2,500         1.3           0
             two-port   4.9           78,800        5.4           2
64 x 22      shift      21.6          0             0.5           0
             word       1.6           21,000        2.1           0
             banked     5.8           2,500         1.3           0
             two-port   4.9           39,400        5.4           1
32 x 24      shift      11.8          0             0.5           0
             word       1.2           12,000        1.8           0
             banked     3.4           2,700         1.3           0
16 x 24      shift      5.9           0             0.5           0
             word       0.9           6,600         1.5           0
             banked     1.9           2,700         1.3           0
8 x 24       shift      3.0           0             0.5           0
             banked     1.2           2,700         1.3           0
===========  =========  ============  ============  ============  =========

The base's 925,351 um2 of cells stand at 51.98%, and 56% leaves
71,588 um2. Word-gated files on the lines of 128, 64, 32 and 16 words add
about 67,400 um2 of read multiplexers (mux4 trees at 38.1 um2 a cell) and
7,400 um2 of word gates, 56.2% before decoders, so they do not fit. The
two-port option needs a new floorplan (no two-port macro fits the base's
SRAM rows, whose free gap is 442.7 um inside the halos against 526.0 um
for the 64 x 22), and its 5.1 to 5.4 ns clock-to-output leaves under 2 ns.

The banked register file is chosen for the five lines of 8 words and more.
It saves about 63 mW of the 89 mW of section 2.1 at about 13,000 um2
(52.7%), in the base's floorplan, with no macro and a read path of about
1.3 ns. The word-gated file would save about 12 mW more on the two
first-stage lines, for 61,800 um2, which leaves no room on the die. The
lines of 4, 2 and 1 words stay shift registers, since a read register of
24 bits costs as much as a bank saves there. The estimate for the grade is
about 145.6 - 63 = 83 mW.

3.1 Other measures
------------------

The breakdown gives the other measures little to work on. The formatter's
512 entry flops and the sample FIFO's 528 word flops are enable flops,
mapped as recirculating multiplexers that clock every cycle (3.0 and
1.4 mW of their own, with about 4 mW of tree). Clock gates on their write
enables would save about 5 mW. The SRAMs' enables are already asserted
only in accessing cycles (section 2.2 duties), and no idle unit's inputs
toggle while the transform runs. None of these is needed for the target,
and each would change more of the base, so none is taken in this grade.

4. Banked Delay Line
====================

``tsa_fft_delay`` takes a parameter ``BANKS``, which is 4 for a depth of 8
words or more and 1 below. With one bank the line is the base's shift
register. With four, the line is built as follows.

- A two-bit counter ``write_bank`` counts every edge of the stage clock
  and is cleared by reset. Bank b is written on the edge that ends a cycle
  with ``write_bank`` equal to b.
- Each bank has its own clock gate (``tsa_clock_gate``, the kit's
  ``sg13g2_slgcp_1``) on the root clock ``clk_core``, enabled by the
  stage's enable and ``write_bank == b`` and opened by ``scan_en`` in test.
  A bank is a shift register of D / 4 words on its gated clock. The gate
  stands beside the stage gate rather than behind it, so that the bank
  flops are one gate deep like every other register. Both latches sample
  their enables in the same low phase, so a bank sees exactly the stage
  edges of its write cycles.
- The end word of each bank is wired to ``bank_end``, which the read
  register indexes.
- The read register ``q`` loads the last word of bank ``write_bank + 1``
  on every stage edge. That bank is written on the next edge, so its last
  word is the sample of D - 1 edges ago, and ``q`` shows it D edges after
  it entered, as the shift register did.

The words of the lines are given below. The read bank is always one ahead
of the write bank (read offset G = 1 in 4 banks), so a bank is never read
and written on the same edge.

=====================  ======  ======  ======  ======  ======
Line                   Words   Bits    Banks   Rows    Flops
=====================  ======  ======  ======  ======  ======
Stage 0 BF2I           128     22      4       32      2,840
Stage 0 BF2II          64      22      4       16      1,432
Stage 1 BF2I           32      24      4       8       794
Stage 1 BF2II          16      24      4       4       410
Stage 2 BF2I           8       24      4       2       218
Stage 2 BF2II          4       24      1       4       96
Stage 3 BF2I, BF2II    2, 1    24      1       2, 1    72
=====================  ======  ======  ======  ======  ======

The bank words hold no reset. A reset clears ``write_bank`` and so
changes which bank holds which sample, and the line's output is then not
the shift register's until D words have entered again. The transform never
reads a line word that was written before the reset, because each butterfly
starts valid output only D positions into a new frame (specification 2.4).
The bench's reset runs cover this.

4.1 Timing
----------

Two paths end at each read register. The read select runs from
``write_bank`` through the decode of ``read_bank`` and the four-input read
to every bit of ``q``, and it drives 22 or 24 bits, so it is the longer of
the two. The data path runs from the end word of a bank through the same
read. Each path starts and ends one gate deep on ``clk_core``. A bank word
is written from the butterfly's feed, which now has four first words as
loads instead of one, and is captured by a bank clock that the tree
balances with the stage clock, so hold is repaired by the flow like any
other register-to-register path.

The slacks of these paths on the database of run lp-2 are given below,
read by OpenSTA with the sign-off run's parasitics, the functional
constraints and 5% derates. The sign-off command's own figures for the
whole block are in section 7.

==============================  ===================  ==========
Path                            Check                Slack (ns)
==============================  ===================  ==========
Read select to read register    setup, slow corner   +3.972
Bank end word to read register  setup, slow corner   +4.530
Any path into a read register   hold, fast corner    +0.18
Any path into a bank word       hold, fast corner    +0.14
==============================  ===================  ==========

4.2 Test
--------

Every bank word, read register and counter flop is a scan flop on a
chain, and every bank clock gate is opened by ``scan_en``, as the stage
gates are. The grade adds no storage outside the chains.

5. Verification
===============

- The base testbench runs unpatched on the grade, all eleven runs at
  7.272 ns, and coverage and mutants run on this level at sign-off.
- Each banked line is proved equal to a shift register of its depth and
  width (``make lp-formal``, ``tests/check_fft_delay.sh``). A miter feeds
  both the same words behind a stage gate with a free enable. The bank
  counter, banks and read register start in any state, and once D words
  have entered since the last reset every output must equal the shift
  register's. An invariant that places every
  bank word in the reference line lets k-induction close at a depth of 4
  for all five lines. A line that reads the bank written on the same edge
  (``tests/cases/lp_read_same_bank.sed``) must fail on the output
  assertion.
- The proof of the bin stream rules of the transform, on which the proof of
  the mutant check's survivor 98 rests, runs on the grade's transform as
  well (``make lp-formal``), and the patch must leave the peak search and
  its instance as they are.
- The four-state check runs on the grade's netlist and RTL in CI.

6. Layout
=========

The grade runs the base's flow scripts on its own copy, so the floorplan,
SRAM places, pins and grid are the base's, and ``[frozen]`` in
``signoff/tsa_lp.toml`` holds outline, pins, pin order and TopMetal1
against the base's database. Like the final revision and the speed grade,
it ends with the repair stage on the sign-off extraction
(``eco/flow/repair.tcl``), which mended one SRAM address hold of
-0.009 ns with 7 buffers in run lp-2. The tree stage splits the loads of a
clock buffer above the kit's fanout limit of 8, which the tree builder left
under some bank gates (run lp-1).

7. Results
==========

Run lp-2 is the development build of the grade (runs/lp-2.rst). Its
figures are compared below with the base's in release-5. Run release-6 of
release 1.4 rebuilt the grade from a clean checkout to lp-2's stage hashes
at every stage and signed it off with the release bars at the same figures
(runs/release-6.rst). After the sample FIFO's write enable lost its reset,
the grade was laid out again in run dev-7, and run release-7 of release 1.5
rebuilt it to dev-7's stage hashes and signed it off at 83.62 mW on the
workload, with setup slack +0.079 ns and hold slack +0.030 ns.

=====================================  ================  ================
Figure                                 base, release-5   lp-2
=====================================  ================  ================
Workload power (mW)                    145.58            82.95
Clock network (mW)                     47.84             29.06
Sequential (mW)                        82.37             37.94
Combinational (mW)                     11.81             12.40
Macro (mW)                             3.55              3.55
Setup slack, slow corner (ns)          +0.190            +0.053
Hold slack, fast corner (ns)           +0.061            +0.034
``clk_core`` latency, slow (ns)        1.742             1.669
Port skew (ns)                         0.143             0.137
Logic cells after synthesis            44,581            45,004
Flops                                  9,341             9,467
Placed cell area (um²)                 949,896.5         966,122.6
Utilization, specification 9.1         51.98%            52.65%
Static IR drop                         0.29%             0.15%
=====================================  ================  ================

The power of each unit in the two runs, with its share of the tree, is
given below for the delay lines (mW, ``make power-units``). Every other
unit is within 0.3 mW of the base's.

==============================  ==========  ==========
Unit                            base        lp-2
==============================  ==========  ==========
Stage 0 delay lines             65.16       16.79
Stage 1 delay lines             17.85       6.55
Stage 2 delay lines             4.59        3.32
Stage 3 delay lines             1.45        1.44
Clock tree (all of it)          47.84       29.06
==============================  ==========  ==========

The setup slack of +0.053 ns is on the fine stage's demodulator
(``u_fine/u_demod``), whose logic the grade does not change. The base
reads +0.190 ns on a path of the same kind, so the margin differs by
placement.
