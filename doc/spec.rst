..
   ==========================================================================
   spec.rst : Waikato-TSA block specification
   ==========================================================================

=================================
Waikato-TSA Block Specification
=================================

1. Function
===========

Waikato-TSA measures how a signal source settles after a frequency hop. It
takes decimated complex samples from the down-converter, and after every hop
of 32 new samples it windows the newest 128 samples, transforms them with a
256-point FFT, finds the spectral peak and interpolates its frequency. It then
demodulates the same 128 samples at that frequency and reports the phase, the
magnitude and a settled flag. Results leave as 64-bit records on an
AXI4-Stream. Configuration packets travel in the sample stream, and their
replies travel in the result stream.

The block is built in IHP SG13G2 as one flat layout with six single-port
256 x 32 SRAMs. It has two clocks, ``clk_core`` at 137.5 MHz and ``clk_ddc``
at 80 MHz, which are asynchronous to each other. The ports, registers and
record formats are given in the interface description.

1.1 Units
---------

The units below are kept as separate modules through synthesis, so that the
floorplan can find each by its instance name.

=====================  ====================  ===========================================
Instance               Module                Function
=====================  ====================  ===========================================
``u_sample_fifo``      tsa_sample_fifo       AXI4-Stream slave on clk_ddc, asynchronous
                                             FIFO of 33-bit words, flush handshake
``u_config``           tsa_config            decodes configuration words, register map
``u_window_store``     tsa_window_store      four sample banks, write and read arbitration
``u_window``           tsa_window            Kaiser window, (-1)^n rotation
``u_fft``              tsa_fft               256-point R2²SDF transform
``u_peak``             tsa_peak              power, running maximum, spectrum banks,
                                             interpolation
``u_fine``             tsa_fine              NCO, demodulation, sum, CORDIC, settle test
``u_formatter``        tsa_formatter         records, output FIFO, m_axis slice
=====================  ====================  ===========================================

The SRAM, the clock gate, the synchronizer and the reset synchronizer are used
only through the wrappers ``tsa_sram_256x32``, ``tsa_clock_gate``,
``tsa_sync`` and ``tsa_reset_sync``.

2. Data Flow
============

2.1 Samples and frames
----------------------

A sample word carries I in ``s_axis_tdata[31:16]`` and Q in
``s_axis_tdata[15:0]``, both signed 16-bit. Words with ``s_axis_tuser`` high
are configuration words (section 5) and are not samples.

Samples are numbered from 0 in the order in which they are accepted after the
last flush (section 6). Sample *m* is stored raw at window-store index
``m mod 1024``, in bank ``m[1:0]`` at address ``m[9:2]``.

A frame is started when the sample count since the flush reaches a multiple of
32 and is at least 128. The frame holds the 128 newest samples, so its first
sample is ``m - 127`` when sample *m* completes the hop. Samples within a frame
are numbered *n* = 0 to 127, oldest first. The first frame after a flush
therefore ends on sample 127, and no frame ever contains a sample that was not
written since the flush.

Frames are numbered by the hop number, which counts every frame started since
``rst_core_n`` was released, modulo 4096. The first frame has hop number 0.

2.2 Hop throttling
------------------

Frames start at least 256 ``clk_core`` cycles apart. The sample that completes
a hop is not accepted until 256 cycles after the previous frame started, so
``s_axis_tready`` falls while input is offered faster than 32 samples in 256
core cycles (17.19 MS/s). Every hop then gives exactly one spectrum, and no hop
is lost. The throughput figure of the workload run is the mean number of
``clk_core`` cycles between consecutive peak records, and must be 256 or less.

2.3 Window
----------

The window is the Kaiser window of 128 points with beta = 4.088, the value
chosen in the wideband receiver dissertation, section 4. Its coefficients are

    w[n] = I0(beta * sqrt(1 - ((2n - 127) / 127)^2)) / I0(beta)

and are stored as unsigned 15-bit integers

    c[n] = min(32767, floor(w[n] * 32768 + 0.5)),   c[127 - n] = c[n]

so that only c[0] to c[63] are held in the ROM. Their sum is about 76 x 32768.

For each component x (I or Q) of sample n, with W = ``FFT_WIDTH``:

    p  = x * c[n]                      (31-bit signed)
    xw = p >>> (34 - W)                (arithmetic shift, truncation)
    xr = xw if n is even, else -xw     ((-1)^n rotation)

A full-scale sample gives ``|xw| <= 2^(W-4)``, one eighth of the transform's
range (three guard bits). The rotation moves DC to bin 128, where truncation
noise of the transform is lowest, as the fixed-point FFT scaling paper derives
in its section on the rotated FFT.

2.4 Transform
-------------

The transform is a 256-point radix-2² single-path delay-feedback FFT,
decimation in frequency, with natural input order and bit-reversed output
order. Its input is the 128 rotated samples of a frame followed by 128 zeros,
which are implied and never stored. It accepts one sample per cycle and
delivers one bin per cycle. Static scaling follows the fixed-point FFT scaling
paper: the data are halved once after every radix-2² stage, and every
reduction truncates.

Every stage boundary carries W-bit two's complement components. The result is
defined on an array X[0..255] that holds the frame's samples xr followed by
zeros. Stages s = 0 to 3 are applied in turn, with L = 256 / 4^s, H = L / 2
and Q = L / 4, to every block of L elements starting at b = 0, L, 2L, ...:

1. First butterfly (BF2I), for i = 0 to H - 1:
   ``X[b+i], X[b+i+H] = X[b+i] + X[b+i+H], X[b+i] - X[b+i+H]``
   (W + 1 bits, exact).
2. Second butterfly (BF2II), for i = 0 to Q - 1, in the first half
   ``X[b+i], X[b+i+Q] = X[b+i] + X[b+i+Q], X[b+i] - X[b+i+Q]``, and in the
   second half the same with the second operand multiplied by -j
   (``(re, im) -> (im, -re)``) on ``X[b+H+i]`` and ``X[b+H+i+Q]``
   (W + 2 bits, exact).
3. Halving: each component becomes ``v >>> 1``. It must then fit W bits, which
   the guard bits ensure for any tone within full scale. A value that does not
   fit wraps (its low W bits are kept), and the reference model counts such
   wraps.
4. Twiddle, after stages 0, 1 and 2 only: the element at offset
   ``q * Q + i`` of its block (q = 0 to 3, i = 0 to Q - 1) is multiplied by
   ``exp(-2j pi e / 256)`` with ``e = i * r(q) * 4^s`` and
   r = (0, 2, 1, 3) for q = 0, 1, 2, 3.

The twiddle factors are held as W-bit integers with 1.0 = 2^(W-2):

    C(e) = floor(cos(2 pi e / 256) * 2^(W-2) + 0.5)
    S(e) = floor(-sin(2 pi e / 256) * 2^(W-2) + 0.5)
    re' = (re * C - im * S) >>> (W - 2)
    im' = (re * S + im * C) >>> (W - 2)

and re' and im' are reduced to W bits like the halving. The output in slot j
(j = 0 to 255, in the order the bins leave the transform) is bin
``k = bitrev8(j)``. Bin k is the frequency ``(k - 128) / 256`` cycles per
sample.

2.5 Word alignment and guard bits
---------------------------------

A single tone grows coherently through the transform. The window's coefficient
sum is about 76 (in units of 1.0), and the four halvings divide by 16, so a tone
of amplitude A at the transform input gives a bin of about 4.75 A. With a
full-scale sample at 2^(W-4), the largest bin is about 0.59 of the W-bit range,
and every intermediate node stays within its range. The reference model counts
wrapped nodes, and the test cases of full-scale tones on a bin and half-way
between bins, across the whole band, must give none.

2.6 Peak search
---------------

For each bin the power is ``P = re^2 + im^2``, an unsigned value of 2W bits.
A running maximum is kept over the bins in the order in which they leave the
transform: the first bin initializes it, and a later bin replaces it only when
its power is strictly greater. Equal powers therefore keep the bin that left
the transform first. The maximum's bin is k0 and its power P0.

Each bin is also written, at its natural index k, into one of the two spectrum
banks (I in bits 31:16 and Q in bits 15:0, each sign-extended from W bits).
Successive frames use the banks alternately, so one bank is written while the
other is read for the previous frame.

2.7 Interpolation
-----------------

The neighbours ``km = (k0 - 1) mod 256`` and ``kp = (k0 + 1) mod 256`` are read
from the spectrum bank of the frame, and their powers Pm and Pp are computed
as in 2.6. Then

    N = Pp - Pm
    D = 2 * (2 * P0 - Pm - Pp)

Because P0 is the maximum, ``|N| <= D / 2``. When D is zero (a flat or zero
spectrum) the offset is 0 and the record's flat flag is set. Otherwise::

    q      = floor(|N| * 256 / D)          (0 to 128)
    offset = -q if N < 0, else q

The coarse frequency is the signed offset from bin 128 in units of 1/256 bin,
17 bits (9 integer and 8 fraction bits):

    F = (k0 - 128) * 256 + offset          (-32896 to 32640)

2.8 Fine stage
--------------

The fine stage re-reads the frame's 128 raw samples and demodulates them with
an NCO at the coarse frequency. The NCO phase is a 32-bit accumulator that
advances by ``inc = F * 2^16 (mod 2^32)`` per sample and passes zero on sample
64, near the frame's centre:

    phi[0] = -64 * inc,   phi[n+1] = phi[n] + inc   (mod 2^32)

With the reference at the centre, an error of a few 1/256 bin in F moves the
measured phase by little. Referred to the first sample, the same error moves
it by about 64 times as much, and a steady tone at a low level then fails the
settle test.

The top 8 bits ``a = phi[n][31:24]`` address a cosine and sine table of 12-bit
signed values with 1.0 = 2^10:

    Cn = floor(cos(2 pi a / 256) * 1024 + 0.5)
    Sn = floor(sin(2 pi a / 256) * 1024 + 0.5)

Each raw sample (I, Q) is rotated back by the NCO phase and summed over the
frame:

    yr = (I * Cn + Q * Sn) >>> 10
    yi = (Q * Cn - I * Sn) >>> 10
    Zr = sum of yr,  Zi = sum of yi       (24-bit signed, exact)

Phase and magnitude come from a vectoring CORDIC on (Zr, Zi), in 27-bit signed
x and y and a 16-bit phase z in units of 2^-16 turn. If Zr < 0 the vector is
first turned by half a turn (x = -Zr, y = -Zi, z = 0x8000), else x = Zr,
y = Zi, z = 0. Then for i = 0 to 13, with ``A[i] = floor(atan(2^-i) / (2 pi) *
65536 + 0.5)``:

    if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
    else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

where each line uses the old x and y. The phase is z modulo 2^16 and the
magnitude is the final x, a 26-bit unsigned value that carries the CORDIC gain
of about 1.6468.

2.9 Settle test
---------------

The phase of a steady tone advances by 32 samples at its frequency between
successive frames. This advance is removed before the comparison, so that
for a steady source d varies only with the error of the frequency estimate:

    d = (phase[h] - phase[h-1] - 32 * F[h]) mod 2^16,  taken as signed 16-bit
    dF = F[h] - F[h-1]

The reference is valid when the fine stage computed frame h - 1 and no flush
has occurred since. The fine stage computes every frame, also one whose records
are dropped at the output FIFO, so a drop does not clear the reference. The frame is settled when the reference is valid,
``|dF| <= FREQ_TOL`` and ``|d| <= PHASE_TOL``, with the tolerances that the
frame carries (section 5.2). The tolerances are unsigned, and ``|dF|`` and
``|d|`` are exact, so d = -32768 is settled at a ``PHASE_TOL`` of 0x8000 and
not at 0x7FFF.

The truncation in the transform moves F and d of a steady tone from frame to
frame by amounts that depend on the tone's phase at each frame start. At the
reset tolerances (``FREQ_TOL`` 16, ``PHASE_TOL`` 0x200) a steady full-scale
tone is therefore not certain to be settled in every frame anywhere in the
band, and the reference model finds occasional frames not settled below
bin 27, from bin 126 to bin 130 and above bin 249 (run sweep-1). The tone is
settled in every frame that has a valid reference, at any starting phase and
any frequency in the range, when both tolerances are at least the values in
the table below, apart from the frames near bin 255.5 described after it.
Below bin 16 the truncation bias of the transform's DC bin makes the steps
larger. The values are stated with a margin over the largest steps found.

The largest steps found and the tolerances stated are:

================  ===============  ===============  ==========  ===========
Tone              ``|dF|`` found   ``|d|`` found    FREQ_TOL    PHASE_TOL
================  ===============  ===============  ==========  ===========
below bin 16      34               0x304            48          0x400
bin 16 and above  18               0x25E            32          0x300
================  ===============  ===============  ==========  ===========

A tone within 24/256 bin of bin 255.5 can move its peak between bins 255
and 0 from one frame to the next, and F then jumps between the two ends of
its range. With the coarse error within 24/256 bin (section 8), ``|dF|`` of
such a frame lies between 65,488 and 65,535. It cannot reach 65,536, because
bin 0 leaves the transform before bin 255 and keeps a tie with it (section
2.6), so F at bin 255 stays below 32,640. The frame is therefore reported
not settled at any ``FREQ_TOL`` below 65,488 and passes the frequency test
at 0xFFFF.

2.10 Records
------------

Each frame gives a peak record (type 1) when its interpolation ends and a fine
record (type 2) when its CORDIC ends. A configuration read gives a reply
record (type 3). The field layouts are in the interface description. Peak
records leave in hop order, fine records in hop order and replies in request
order. A hop's fine record always follows its own peak record. Apart from
that, the order between the three kinds is not specified.

3. Timing and Throughput
========================

3.1 Clocks
----------

====================  ===========  ===========  =====================  =================
Clock                 Frequency    Period       Setup uncertainty      Hold uncertainty
====================  ===========  ===========  =====================  =================
``clk_core``          137.5 MHz    7.272 ns     0.22 ns                0.05 ns
``clk_ddc``           80 MHz       12.5 ns      0.40 ns                0.05 ns
both, shift mode      25 MHz       40 ns        as above               as above
====================  ===========  ===========  =====================  =================

The clocks are asynchronous. The only crossings are the sample FIFO's Gray
pointers, its data words, the flush handshake flags and the reset inputs.

3.2 Budgets
-----------

The window store has four single-port banks, so it offers 1,024 accesses in a
hop of 256 cycles. The demand in a hop is given below in order of priority.

=====================  =====================  ===========================================
Requester              Accesses in a hop      Arbitration
=====================  =====================  ===========================================
transform reader       128 in one burst       first, never stalls
writer                 at most 32             second, waits at most two cycles
fine reader            128                    third, retries in the next cycle
=====================  =====================  ===========================================

A fine read that loses retries in the next cycle. Because the transform reader
and the fine reader both step one address a cycle, a lost read usually finds
another bank on its retry, and a fine pass stalls about ten times at most.

The handoff from the last bin leaving the transform to the NCO running on the
new frequency takes at most 21 ``clk_core`` cycles. An assertion in the RTL
checks this bound.

=====================================================  ========
Step                                                   Cycles
=====================================================  ========
power of the last bin, compare and update              3
read k0 - 1 and k0 + 1 from the spectrum bank          4
neighbour powers                                       2
numerator and denominator                              1
division, 8 fraction bits                              8
frequency to the fine stage, two pipeline registers    2
NCO load                                               1
total                                                  21
=====================================================  ========

The fine pass of a frame (128 reads, the demodulation pipeline and the CORDIC)
ends within the hop in which it starts.

3.3 Paths
---------

The clock-to-output time of the SRAM is 5.0 to 5.4 ns at the slow corner
(slow_1p08V_125C). About 1.2 ns is left after 5% OCV and 0.22 ns of
uncertainty. Each read-data bit therefore goes straight into a flop placed at
the pin edge of the macro. Address and write data have more than 4 ns of
slack and may pass through the bank multiplexers. All other paths have about
5.5 ns of logic. The window, twiddle and demodulation multipliers are
pipelined in at least two stages.

The running-maximum compare and update takes one cycle per bin. The base
revision keeps at least 1.5 ns of placed slack on it as a reserve for the
final revision. In the final revision the same cycle holds the ten compares
and the update of the ranked list (10.2), and the exclusion test takes a
separate cycle. The compare must meet timing at sign-off.

3.4 Levels
----------

The block is laid out flat, with no hardened partition inside it, so its
sign-off timing is already flat and no separate timing across a hierarchy
applies.

4. Output Stream
================

The result formatter holds an output FIFO of eight 64-bit entries. Two
entries are reserved for configuration replies:

- A frame is admitted when its peak record is ready and the entries in use,
  plus those promised to fine records of admitted frames, number at most four.
  Its peak record is then written and one entry is promised to its fine
  record.
- Otherwise both records of the frame are dropped and ``DROP_COUNT``
  increments (saturating). Records are thus dropped a hop at a time, and the
  gap shows in the hop numbers.
- A reply is written when the entries in use plus those promised number fewer
  than eight. Otherwise the configuration decoder stalls, no further word is
  read from the sample FIFO, and ``s_axis_tready`` falls once that FIFO is
  full. A reply is dropped only when a flush discards its read while the
  read waits (section 6.2).

5. Configuration
================

5.1 Packets
-----------

A word with ``s_axis_tuser`` high is a configuration word. It is decoded in
stream order with the samples around it. A write updates a register. A read
produces one reply record with the register's value. Writes produce no reply.
The word format and the register map are in the interface description.

5.2 When a write takes effect
-----------------------------

The tolerances are captured for each frame when the frame starts and travel
with it to the settle test. A write therefore applies to every frame whose
last sample follows the write in the stream, and to no frame before it,
whatever the input rate.

6. Resets and Flush
===================

6.1 Resets
----------

``rst_core_n`` and ``rst_ddc_n`` are active low. Each is asserted
asynchronously and released synchronously to its own clock through
``tsa_reset_sync``. In shift mode (``test_mode`` = 1) the synchronizers are
bypassed, so the resets are controlled from the pins.

6.2 Flush of the sample FIFO
----------------------------

A reset of either domain flushes both sides of the sample FIFO. Neither
pointer is cleared asynchronously while the other side can sample it, and
nor is their write enable. That enable is a ``clk_ddc`` register without a
reset, which a reset clears at the next edge through ``s_axis_tready``, so
the memory and the pointers always take the same write. The ``clk_ddc`` side
holds ``s_axis_tready`` low, raises a flush request, and
clears its write pointer only when the core acknowledges that it has stopped
reading and cleared its read pointer. The request and the acknowledgement are
levels that cross through ``tsa_sync``. A core reset flushes the FIFO through
the same handshake once the core leaves reset.

On a flush the core clears its sample count, discards every frame in flight
(in the window store, the transform, the peak search and the fine stage),
suppresses every record of those frames not yet written to the output FIFO,
and invalidates the settle reference. Entries of the output FIFO promised to
suppressed records are withdrawn.

The flush reaches the core in the core cycle in which the synchronized
request first arrives. Every accepted word that the core has not taken by
the end of that cycle is discarded, configuration words among them. A read
that waits for room in the output FIFO is one of them and gets no reply.
The frames in flight are at most the three started last. The peak record is
written 550 core cycles after the window store takes a frame's last sample,
and the fine record 700 to 711 cycles after it (715 to 726 in the speed
grade), while frames start at least 256 cycles apart. These latencies were
measured in bench runs of the base at 7.272 ns and 6.666 ns and of the
speed grade.

6.3 Reset of one domain alone
-----------------------------

The table below gives what each reset does to the state that the user sees.

=============================  =============================  =============================
State                          ``rst_core_n`` alone           ``rst_ddc_n`` alone
=============================  =============================  =============================
sample FIFO                    flushed                        flushed
frames in flight               discarded                      discarded, records suppressed
registers (FREQ_TOL etc.)      reset values                   kept
DROP_COUNT                     0                              kept
hop number                     restarts at 0                  continues
output FIFO                    emptied                        kept, drains normally
``m_axis_tvalid``              low during reset               unaffected
``s_axis_tready``              low until the flush ends       low until the flush ends
=============================  =============================  =============================

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` rises only after the flush handshake has ended, 10 or 11
``clk_ddc`` cycles after the later reset is released at the rated clocks. A
word offered in the first cycle after a reset ends is therefore held by the
source until ``s_axis_tready`` rises, and it becomes sample 0 (or the first
configuration word) of the new stream. After a reset the first frame needs 128 new samples.

7. Scan and Test
================

``scan_en`` and ``test_mode`` are low in functional mode. In shift mode both
are high and both clocks run at 25 MHz. Every flop is a scan flop. Chains 0 to
7 hold ``clk_core`` flops and chain 8 holds ``clk_ddc`` flops, so no chain
mixes clocks and no lockup latch is needed. No chain ends on the first stage
of a synchronizer. Clock gates take their test enable from ``scan_en``.
The scan ports stand in the RTL with ``scan_out`` tied low, and the chains are
stitched in the layout.

8. Sizing Parameter
===================

``FFT_WIDTH`` in ``tsa_pkg`` sets the word width W of the transform. It may
lie between 11 and 14 without a change in throughput, and all record fields
fit in 64 bits at W = 14. Trial synthesis of the full RTL with the synthesis
script of the flow gave the counts below (logic cells without buffers and
ties, run place-5).

=====  ============  ==============
W      Logic cells   Area (um²)
=====  ============  ==============
11     44,517        810,982
12     47,930        870,567
13     50,891        924,202
=====  ============  ==============

W is set to 11, the width nearest the planned 31,000 cells. At W = 11 the
reference model finds no wrapped node for full-scale tones in its sweeps
across the band. The coarse frequency of a full-scale tone lies within the
bounds below of the tone, at any starting phase and any frequency in each
range. Below bin 4 the truncation bias of the transform's DC bin reaches the
peak's neighbours (fixed-point FFT scaling paper, on the rotated FFT), and
the error is larger. The bounds are stated with a margin over the largest
errors found in run sweep-1.

The bounds of the coarse error are:

=================  ===============  ===============
Tone               Largest found    Bound
=================  ===============  ===============
below bin 4        24/256 bin       32/256 bin
bin 4 and above    19/256 bin       24/256 bin
=================  ===============  ===============

The planned size is corrected to about 45,000 logic cells and 810,000 um² of
logic before scan replacement. The estimate of 31,000 missed the cell count
but not the area, which lies within 4% of the 840,000 um² in the plan.

The size check of the sign-off command takes twice the planned 31,000 cells
(62,000) as the basis of its ceiling, because synthesis settings alone move
the count by half. The check allows 1.5 times that basis. The bound and the
corrected size are compared below (run signoff-4).

=============================  ==============  ==============================
Figure                         Cells           Basis
=============================  ==============  ==============================
planned size, as corrected     about 45,000    logic cells, W = 11
synthesized netlist            44,581          logic cells, buffers and ties
                                               aside (47,159 in all)
size check's bound             93,000          1.5 x 62,000
=============================  ==============  ==============================

9. Physical Plan
================

9.1 Utilization
---------------

Utilization is the standard-cell area of the netlist after synthesis and scan
replacement (without fill, tap, decap or repair buffers) over the core area
less the six SRAM footprints. At RTL freeze the core is sized so that the base
netlist is at 52%. The sign-off command's ``utilisation_pct`` counts macros
and every placed cell, so it reads higher. The floorplan check reports both.

9.2 Outline
-----------

The die is a rectangle of exactly 3:2 with the long side west to east. The
core is the die less a 15 um margin on each side, rounded up to the site
width (0.48 um) and the row height (3.78 um). The SRAM
(RM_IHPSG13_1P_256x32_c2_bm_bist) measures 416.64 x 118.78 um, so the six
footprints take 296,931 um². The outline is fixed at RTL freeze (9.7):
die 1803.06 x 1202.04 um, core (15.36, 15.12) to (1788.00, 1186.92) um,
310 rows.

9.3 Macros
----------

The SRAMs stand in two rows flush with the north and south core edges, their
pin edges facing the logic in the middle (north row R0, south row MX). The
window banks take the west end of each row (banks 0 and 2 north, 1 and 3 south,
40 um apart), and spectrum bank 0 (north) and 1 (south) take the east end.
Halos are 20 um, and the channels between macros are kept free of standard
cells by placement blockages. The middle of each row, about 400 um wide, is
free.

Each read-data bit goes straight into its capture flop, which placement puts
on one of the two rows just outside the halo, under its pin, and holds there
until the clock tree (3.3: about 1.2 ns are left after the SRAM's
clock-to-output). The floorplan check fails a capture flop more than 40 um
from its pin.

9.4 Logic and pins
------------------

The logic follows the data from west to east in the middle band: the FIFO and
configuration at the west edge, the window store logic and window multipliers
next to the window banks with the fine stage below them, the transform across
the centre, the peak search next to the spectrum banks, and the formatter at
the east edge.

Pins are on Metal3 at the west and east edges and on Metal4 at the south edge.
The sample stream, ``clk_ddc`` and ``rst_ddc_n`` are on the west edge, the
result stream on the east edge, and the scan and test pins, ``clk_core`` and
``rst_core_n`` on the south edge in the free gap of the SRAM row, with
``clk_core`` at its middle.

9.5 Power grid
--------------

Metal1 follow-pin rails run west to east. TopMetal1 stripes run south to north
at about 75 um pitch, form the block's VDD and VSS pins, and drop to Metal1
through via stacks. Metal5 stripes cross each SRAM row and join its Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to TopMetal1. ``VDDARRAY!`` is on
VDD. Signals use Metal1 to Metal5 only, and TopMetal2 belongs to the chip.
The static IR drop is at most 3% of the supply on each rail.

9.6 Clock tree
--------------

``clk_core`` has about 9,000 sinks. Its tree uses clusters of at most 8, the
kit's fanout limit, and the SRAMs' clock arrives before that of their
read-data flops. Clock gates stand at each unit's enable, chiefly for the
transform's delay lines when no frame is in flight. The low-power grade
adds four gates to each of its five banked delay lines, on the root clock
beside the stage gates (low-power specification, section 4).

9.7 RTL Freeze
--------------

The RTL (``rtl/`` and ``design.json``) is frozen as it stands at commit
2eecdab, and nothing in it has changed since. After synthesis and scan
replacement the base netlist has 925,351.3 um² of standard cells by the
measure of 9.1. The smallest die of exactly 3:2 in whole rows at which this
netlist is at or below 52% is 1803.06 x 1202.04 um (318 rows high). There the
netlist stands at 51.98%. ``flow/floorplan.tcl`` fixes that outline
(``frozen_rows``) for all later netlists. Its report also gives the die that
52% would give the netlist in hand (``sized_die_um``). The netlist of the
final revision must come to at most 56% in the same outline, and it is at
54.33% (10.7).

After the freeze, each change to ``rtl/`` gives its reason (a report, a
review finding or a failing test) in its commit message.

10. Final Revision
==================

The final revision adds second-peak reporting to the peak search. It differs
from the base revision only in the peak search and the result formatter, and
it keeps the ports, outline, pins and power grid of the base revision. Its
RTL is built from the base RTL and the patch in ``eco/``.

10.1 Second peak
----------------

A bin ranks above another when its power is greater, or when the powers are
equal and it left the transform first. The main peak k0 is the highest-ranked
bin, as in 2.6. The second peak k2 is the highest-ranked bin whose circular
distance from k0 is more than four bins, which excludes bins k0 - 4 to
k0 + 4 (modulo 256). Because the exclusion holds nine bins, each spectrum has
a second peak and each frame gives a second-peak record. A flat or zero
spectrum gives the first bin to leave the transform outside the exclusion.

10.2 Ranked list
----------------

The search keeps a list of the ten highest-ranked bins seen so far, each with
its power and bin index, in rank order. In the compare cycle of each bin,
the new bin is placed below every entry whose power is equal or greater. The
entries below it move down by one, and the tenth entry is lost. The first bin
of a frame empties the list before it is placed. Entry 0 is the running
maximum of 2.6.

Because at most nine bins are excluded, the second peak is always among the
ten entries. In the cycle after the last bin's compare, k2 is taken as the
first of entries 1 to 9 that lies outside the exclusion, and is held with its
power P2. The list is then free for the next frame, whose first bin may
arrive in that same cycle. The per-bin cycle holds only the ten compares
against the new power and the list update. The exclusion test takes a
separate cycle, once per frame.

10.3 Interpolation
------------------

After the handoff of the main peak, the neighbours ``k2 - 1`` and ``k2 + 1``
(modulo 256) are read from the spectrum bank of the frame. No frame writes
that bank until the last bin of the next frame. The neighbour powers P2m and
P2p are computed as in 2.6. A neighbour may lie inside the exclusion.

- When P2 is at least P2m and at least P2p, k2 is a local maximum and is
  interpolated as in 2.7 with P2, P2m and P2p in place of P0, Pm and Pp. The
  offset then lies within half a bin, and a zero denominator gives offset 0
  and the flat flag.
- Otherwise k2 lies on the slope of a stronger tone inside the exclusion. Its
  offset is 0, and the local-maximum flag of its record is 0.

The second-peak frequency is ``F2 = (k2 - 128) * 256 + offset``, in the same
17-bit format as F.

10.4 Handoff
------------

The handoff of the main peak is unchanged (3.2), so the NCO still runs on
the new frequency within 21 cycles of the last bin. The steps for the second
peak use the same neighbour and division logic and start in the cycle after
the record of the main peak. The cycle of each step is given below.

=====================================================  =========
Step, counted from the cycle after the last compare    Cycles
=====================================================  =========
exclusion test, k0, P0, k2 and P2 held                 0
main peak: neighbour reads, division, peak record      0 to 15
read k2 - 1 and k2 + 1 from the spectrum bank          16 to 19
neighbour powers                                       20 and 21
numerator and denominator                              22
division, 8 fraction bits                              23 to 30
second-peak record                                     31
=====================================================  =========

The bin and power of the main peak are also held in cycle 0, because the
first bin of the next frame may empty the list at the end of that cycle.

The handoff ends 32 cycles after the compare of the last bin, long before the
last bin of the next frame. Its reads therefore always find the spectrum bank
of the frame idle.

10.5 Records and order
----------------------

Each admitted frame gives three records: the peak record (type 1), the
second-peak record (type 4, interface description 4.4) and the fine record
(type 2). The admission rule of section 4 changes as follows.

- A frame is admitted when its peak record is ready and the entries in use,
  plus those promised to admitted frames, number at most three. Its peak
  record is written and two entries are promised, one to its second-peak
  record and one to its fine record.
- Otherwise all three records of the frame are dropped and ``DROP_COUNT``
  increments once.
- Replies keep the two reserved entries, as before.

Records of each type leave in hop order, and a frame's second-peak record
follows its peak record. The order between second-peak and fine records, and
between records and replies, is not specified.

10.6 Flush and reset
--------------------

A flush during the second peak's steps ends them, and the frame's
second-peak record is suppressed together with its fine record, as for all
frames in flight (6.2). The entries promised to suppressed records are
withdrawn at the flush, and a flush therefore never leaves the output FIFO
with less room. A peak record already written to the output FIFO still
leaves, and a frame can then show a peak record alone after a flush. A core
reset empties the output FIFO and ends the steps as well. The ranked list
needs no reset, because the first bin of each frame empties it.

10.7 Size
---------

The final revision was planned at about 8% more logic than the base (33,500
cells against 31,000). After its first synthesis the planned size is
corrected to about 47,400 logic cells. The sign-off size check takes twice
the planned 33,500 cells (67,000) as the basis of its ceiling and allows 1.5
times that. The first synthesis (run place-f1) is compared with the base
below.

===================================  ==============  ==============
Figure                               Base            Final
===================================  ==============  ==============
logic cells after synthesis          44,581          47,427
peak search, area (um²)              51,085          92,584
netlist after scan (um², 9.1)        925,351         967,264
utilization in the frozen outline    51.98%          54.33%
size check's bound (cells)           93,000          100,500
===================================  ==============  ==============

The ranked list holds ten entries of 31 bits, where group maxima would take
32 entries of 25 bits. This keeps the growth to 4.5% of the netlist, under
the ceiling of 56% (9.7).

10.8 Tests
----------

The testbench of the final revision runs the cases of the base revision with
the second-peak records added. It also runs the following cases:

- single tones in 1/8-bin steps across the band,
- two tones four to six bins apart, among them a main tone at bin 100 with a
  tone of half its amplitude at bin 104, 90 degrees ahead of it at a frame's
  first sample, where bin 105 is the second peak and is not a local maximum,
- a main peak near bin 0 with the exclusion reaching across bins 255 and 0,
- a flat and a zero spectrum,
- a flush during the second peak's steps, and such flushes followed by
  ``m_axis_tready`` low for three hops or more, which must still admit two
  hops,
- ``m_axis_tready`` low with second-peak records in the output FIFO, and
- the sustained workload, which must give one spectrum every 256 cycles and
  no gap in the hop numbers.

11. Spare Cells
===============

The final revision carries spare cells, so that a late functional change can
be made in the metal and via layers alone (section 12). The base revision
and the speed grade carry none.

11.1 Mix
--------

Each cluster holds the same nineteen spare cells, all of drive strength 1
except the buffer.

==================  =====  ===========================================================
Cell                Count  Reason
==================  =====  ===========================================================
``inv_1``           2      polarity of an existing signal; two, because a fix often
                           needs both an inverted select and an inverted data bit
``buf_2``           1      to re-drive a net that a fix lengthens toward a far cluster
``nand2_1``         1      the cheapest two-input gate; with the inverters it builds
                           any function
``nor2_1``          2      zero detection of a field, as in an address decode
``and2_1``          4      gating a data bit with an enable or clear without changing
                           its polarity, the most frequent change of a register's
                           next state, needed once per bit of a register
``or2_1``           1      setting a bit, or joining two conditions
``a21oi_1``         1      an and-or in one stage for a new condition beside an old
``o21ai_1``         1      its dual, for an or-and condition
``mux2_1``          1      choosing between an old and a new value of a bit
``xor2_1``          1      counters, compares and a polarity that depends on a signal
``sdfrbpq_1``       1      a new state bit, with reset, clocked by ``clk_core``
``tiehi``           1      a constant 1 for a changed constant
``tielo``           1      a constant 0 for a changed constant
``antennanp``       1      a spare diode for an antenna rule on a rerouted net
==================  =====  ===========================================================

Besides these, each cluster has ``tielo`` holder cells that tie the spare
inputs, each driving at most eight inputs (the kit's fanout limit). The
nineteen spares have 33 tied inputs (the flip-flop's D, scan data and scan
enable among them; its clock and reset are wired, and the diode's pin is
open), so each cluster has five holders, 245 in all.

11.2 Number
-----------

The final revision has 47,427 logic cells after synthesis (10.7). Forty-nine
clusters of nineteen cells give 931 spare cells, 1.96% of the logic cells.
The share of flip-flops is one in nineteen, about a quarter of the design's
own share, because a late fix more often changes a condition than adds state.
A 16-bit register whose next state gains a condition takes sixteen gates of
``and2`` type, so each cluster holds four ``and2_1`` and two clusters cover
such a register. The spares and their holders count toward the final
revision's ceiling of 56% (9.7), and the floorplan check adds their area to
the measure of 9.1. In the spare stage's build of the final revision they
took the utilization from 54.33% to 55.04%, 0.71 points (floorplan check of
run dev-6, runs/runs.rst).

11.3 Grid and distance
----------------------

A spare takes part in a fix by lengthening the net from its source to the
spare and from the spare to the register it feeds. The distance from any
register to the nearest cluster's centre is therefore bounded, measured in
the Manhattan metric, since routes run on the grid.

A fixed path may lose at most a tenth of the 7.272 ns period, 0.727 ns at
the slow corner, to the spare stage and its wire. An ``and2_1`` at the slow
corner takes about 0.2 to 0.3 ns with a light load, and its delay rises by
4.3 ns per pF of load (kit Liberty, slow corner, table slope from 23 to
300 fF). The plan took about 0.2 fF/um for routed signal wire at the slow
corner, so that each micrometre of wire behind a drive-1 cell costs about
0.9 ps. A fix adds at most twice the distance d (to the cluster and back),
so 2 d x 0.9 ps/um + 0.3 ns <= 0.727 ns gives d <= 235 um. The bound is set
at **200 um**, which leaves the rest for the slower slew at the next input.
Measured on the metal fix's routed database with the sign-off extraction at
slow_1p08V_125C (``flow/wire_cap.py``, run dev-6), the 55,929 routed signal
nets have 374,958 fF of wire capacitance on 2,255,558 um, 0.166 fF/um, or
0.71 ps/um behind a drive-1 cell. With that figure the same sum gives
d <= 300 um, so the bound of 200 um keeps a third in reserve.

The clusters stand on a regular grid: nine columns across the core and five
rows across the logic band between the SRAM rows, 45 clusters, plus two
clusters in each SRAM row's free middle, 49 in all. With column pitch
1772.64 / 9 = 197 um and row pitch of the band's height / 5, no point of the
band lies more than 200 um from a cluster centre. The floorplan check
measures the bound for every flip-flop of the routed database.

11.4 Connections
----------------

- Every spare input is tied to a holder ``tielo`` in its own cluster. A fix
  takes the input off the holder's net.
- Every spare output is left open: it has no net.
- The spare flip-flop's clock pin is on ``clk_core`` from the start, so that
  the clock tree includes it and balances it. A fix that uses it changes no
  clock wiring, which in the metal layers alone would move the tree's
  balance. The flip-flop is not marked dont_touch, because a dont_touch
  flip-flop stops the tree builder.
- Its ``RESET_B`` is on the core reset (the net of the core reset
  synchronizer's output and test bypass that the core's own flip-flops use),
  so that a new state bit resets with the core, as the specification requires
  of all core state (6.1).
- It is the design's scan flip-flop cell, so that every flip-flop of the
  block stays a scan cell (section 7), but it is on no chain. Its D, scan
  data and scan enable inputs are tied low, so it holds 0 in both modes. A
  used spare flip-flop is therefore not covered by scan unless the fix also
  links it into a chain, which takes only metal. The scan check counts the
  spare flip-flops apart from the chains.
- Combinational spares, holders, tie cells and diodes are dont_touch, so that
  no repair resizes or removes them.

11.5 Keep-outs
--------------

Clusters are placed outside the placement blockages of the SRAMs, their
halos and the channels between them (9.3), and outside the rows of capture
flops beside the SRAM pin edges. They also keep 30 um from the west and east
core edges, where the port registers and port buffers stand beside their
pins (9.4). A grid point that falls in a keep-out moves to the nearest free
place outside it.

11.6 Stage
----------

A scripted stage of the final revision's flow, after placement and before
scan stitching, finds the grid points from the core and the blockages by
query, creates each cluster's cells and puts them into free sites of the
rows nearest its grid point, so that no placed cell moves. It then connects
the ties, the clock and the reset, and checks the placement. The later stages
treat the spares as placed cells.

12. Metal Fix (``tsa_final_m1``)
================================

Level ``tsa_final_m1`` is the final revision with one fix made in the metal
and via layers alone on its spare cells, after the base layers of the final
revision are made. Its RTL is the final revision's with the patch
``eco/tsa_final_m1.patch``.

12.1 DROP_COUNT clears when read
--------------------------------

A configuration read of address 0x03 is *taken* in the cycle in which its
reply record is written to the output FIFO, which is the cycle in which the
read word leaves the sample FIFO's output register (``reply_valid`` and
``reply_ready`` both high). In that cycle:

- the reply carries the value of ``DROP_COUNT`` before the cycle, as in the
  final revision;
- ``DROP_COUNT`` becomes 1 if a hop is dropped in the same cycle, and 0
  otherwise. A drop in the cycle of the clear thus counts toward the next
  read, also when the count stood at 0xFFFF.

In this design a taken read and a drop never share a cycle. A read is taken
only while ``reply_ready`` is high, which requires that no peak record waits
(``peak_valid`` low), and a hop is dropped only when its peak record is taken
from ``peak_valid``. The second rule above therefore never acts. A drop in
the cycle before a taken read is counted in its reply, and a drop in the
cycle after it counts toward the next read. Two reads of 0x03 in successive
cycles return the count, then 0.

In every other cycle ``DROP_COUNT`` behaves as before: it increments by one
for each dropped hop and holds at 0xFFFF. ``rst_core_n`` sets it to 0. A read
of any other address, a write to 0x03 and a flush do not change it. A read
that waits for ``reply_ready`` clears nothing until it is taken.

A read therefore returns the number of hops dropped since the previous read
of ``DROP_COUNT`` was taken, or since ``rst_core_n`` ended, saturated at
0xFFFF.

12.2 Identifier
---------------

``ID`` reads 0x7542 in this level. The base revision, the final revision and
the speed grade read 0x7541. Bits 0 and 1 differ.

12.3 Fix on the spare cells
---------------------------

The fix is a scripted stage on the final revision's routed and repaired
database. It adds, removes, moves and resizes no cell, and changes no filler
or diode. Its inputs are the signals ``reply_valid``, ``reply_ready``,
``reply_record[16]`` to ``[23]`` (the address), ``reply_record[0]`` and
``[1]`` (read data bits 0 and 1), and the D inputs of the sixteen
``drop_count`` flip-flops, found from the flip-flops by name. Repair
buffering leaves a synthesis name only on a short stub at the driver, so a
signal is found by the net of that name, and the fix taps whichever copy of
it (the net or a buffer's output net) passes nearest the spare. The drop
counter stands beside the configuration decoder, while ``reply_ready``
comes from the formatter about 800 um east, so the clear's wire runs well
beyond the 200 um of 11.3. Each fix is therefore budgeted from the extracted
slack of every path through a net that it loads, not from the bound.

- The clear is ``reply_valid`` and ``reply_ready`` and address 0x03. The
  address test shares three ``nor2`` gates for bits 18 to 23 with the test
  for address 0x00.
- Each drop_count bit takes its old next state through an ``and2`` with
  the inverted clear. Bit 0 needs no multiplexer, because no drop occurs in
  the cycle of a clear (12.1). The inverted clear has sixteen loads, so it is
  split over two drivers to stay within the fanout limit of 8.
- Read data bit 0 is gated off and bit 1 is forced on when the address is
  0x00.
- Spares are taken from the clusters nearest the flip-flops or loads they
  drive. Each touched net is rerouted in Metal1 to Metal5 by an incremental
  global route and the detailed router. TopMetal1 and the supply nets are not
  touched.
- An antenna violation on a rerouted net is mended by a layer change or a
  spare diode, never by a new diode.

The command's ``equiv`` check proves the result against the resynthesized
patched RTL, and ``rtl`` against the RTL itself. ``[frozen]`` holds the base
layers, pins, pin order and outline against the final revision's database.

12.4 Tests
----------

The testbench of this level is the final revision's with
``eco/tsa_final_m1_bench.patch``. It runs the final revision's twelve cases
from ``tests/cases/final_m1``, whose ID replies read 0x7542. The bench places
each dropped hop between the peak records taken before and after it, which
bounds the number of hops dropped before each reply. The DROP_COUNT reads
since ``rst_core_n`` must add up to a number within those bounds, and those
of an exact read to the upper one.

The backpressure case adds three kinds of DROP_COUNT read to the final
revision's, which reads once after a stall:

- a read after a second stall, which returns only the hops dropped since the
  first read,
- a read right after that one, which returns 0, and
- a read whose word is offered in the first cycle after ``rst_core_n`` ends,
  following drops that no read collected, which returns 0.

A count of 0xFFFF needs 65,535 dropped hops, or about 16.8 million cycles,
which no bench run can reach. ``make m1-formal`` therefore proves the rules
on the patched formatter with free inputs and from any count. The properties
and the one-line fault that each must reject are listed below.

================  ==================================================  ======================================
Property          Rule                                                Fault that must fail
================  ==================================================  ======================================
``read_apart``    no hop is dropped in the cycle of a taken read      ``reply_ready`` ignores ``peak_valid``
``next_count``    a taken read of 0x03 leaves 1 after a drop in its   the clear acts on a read that waits
                  cycle, else 0, and any other cycle adds one drop
                  below 0xFFFF
``saturated``     the count holds at 0xFFFF until a read clears it    the count wraps past 0xFFFF
``reset_clears``  ``rst_core_n`` leaves the count at 0                the count resets to 1
================  ==================================================  ======================================

Covers from a reset show a drop in the cycle before a taken read, a drop in
the cycle after it, and two taken reads of 0x03 in successive cycles.
