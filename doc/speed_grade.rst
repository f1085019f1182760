..
   ==========================================================================
   speed_grade.rst : 150 MHz speed grade of the base revision
   ==========================================================================

=================================
Waikato-TSA 150 MHz Speed Grade
=================================

1. Speed Grade
==============

The speed grade ``tsa_fast`` is the base revision ``tsa`` with ``clk_core``
at 150 MHz (6.666 ns) instead of 137.5 MHz. It is a drop-in for the base.
Its function, ports, registers, records, outline, pins and power grid are
those of the base revision. The RTL changes of section 2 are a patch on the
base RTL (``eco/tsa_fast.patch``), which ``make`` applies to a copy under
``build/tsa_fast`` in the same way as the final revision's patch, so
``rtl/`` stays frozen. The patch changes no computed value, and the
reference model and the expected records in ``tests/cases/`` therefore
hold as they are.

1.1 Targets
-----------

The targets of the speed grade are listed below beside those of the base.
The sign-off limits are in ``signoff/tsa_fast.limits.toml``.

========================  ========================================  ========================
Target                    Speed grade                               Base
========================  ========================================  ========================
``clk_core``              150 MHz, 6.666 ns                         137.5 MHz, 7.272 ns
``clk_ddc``               80 MHz, 12.5 ns, asynchronous             the same
Setup corner, derate      slow_1p08V_125C, 5% OCV                   the same
``clk_core`` uncertainty  0.22 ns setup, 0.05 ns hold               the same
Setup and hold slack      0 ns or more, every corner, both modes    the same
Scan                      full scan, shift at 25 MHz, clock gates   the same
                          opened in test
``s_axis`` budget         5.0 ns, west edge, ``clk_ddc``            the same
``m_axis`` budget         3.6 ns, east edge, ``clk_core`` (54% of   3.6 ns (50% of the
                          the period)                               period)
Spectrum interval         at most 256 core cycles (1.707 us)        256 cycles (1.862 us)
Accepted sample rate      32 samples in 256 core cycles,            17.19 MS/s
                          18.75 MS/s
Last bin to NCO running   at most 21 cycles (140.0 ns)              21 cycles (152.7 ns)
Running-maximum compare   one bin per cycle, 1.5 ns reserve at      the same
                          placement
Static IR drop            at most 3% per rail                       the same
Layers                    Metal1 to Metal5 for signals, TopMetal1   the same
                          grid
Outline, pins, grid       the base's, with pin layers and order     1803.06 x 1202.04 um
Utilization (spec, 9.1)   at most 56% of the base outline           51.98%
Testbench                 ``tb/tsa_tb.sv`` and ``tests/cases``      eleven runs at 7.272 ns
                          unchanged, eleven runs at
                          ``+period_ns=6.666``
========================  ========================================  ========================

1.2 Unchanged from the base
---------------------------

The sample FIFO, configuration, window store, window, transform and peak
search are not changed, nor are the SRAMs and their placements, the clock
gates, the reset synchronizers, the flush handshake and the nine scan
chains. The speed grade adds one cycle of latency between the output FIFO
and the ``m_axis`` pins (2.4) and 15 cycles to the fine pass (2.6). The
interface description specifies neither. The output FIFO has six entries
instead of eight, and with the port and skid registers of 2.4 the block
still holds at most the eight records of the specification (section 4).

2. Plan of Fixes
================

Run fast-1 timed the base databases at 6.666 ns with the sign-off settings
of the slow corner. All 84 routed failing endpoints fall into the four
groups below, and every other kind of path passes (fast-1, section 3). Each
group is fixed in the RTL, and the fix of the formatter group also relies
on the placement of its flops. The groups and their fixes are summarized
below.

======================  ===========  ==========  ==========  =======================  ==========  ==========
Group                   Endpoints    Worst       Worst       Fix                      Handoff     Fine pass
                        routed       routed      placed                               cycles      cycles
                        (placed)     (ns)        (ns)
======================  ===========  ==========  ==========  =======================  ==========  ==========
demodulator products    25 (23)      -0.416      -0.555      product registers        0           +1
NCO load                13 (0)       -0.412      ·           phase preload            0           0
CORDIC step             11 (9)       -0.370      -0.592      two cycles an iteration  0           +14
formatter ready         35 (25)      -0.109      -0.090      skid buffer at m_axis    0           0
======================  ===========  ==========  ==========  =======================  ==========  ==========

2.1 Demodulator products
------------------------

The 25 routed endpoints are the first register stage of
``tsa_fine_demod.sv`` (``real_low``, ``real_high``, ``imag_low``,
``imag_high``), launched by the NCO's ``sine`` and ``cosine`` and by
``u_window_store/fine_data``. The worst misses by 0.416 ns routed and by
0.555 ns placed (fast-1). Each of these registers holds the sum of two
products of a sample and a coefficient half, for example
``real_low = I x c_low + Q x s_low``. Synthesis merges both products into
one adder tree with one final adder, and the path runs through 29 to 39
cells (5.5 to 6.0 ns).

Each product is registered separately, so that the first stage holds one
16 x 6 or 16 x 7 multiplication and its final adder. The eight registers
are listed below.

======================  =================  ======
Register                Product            Bits
======================  =================  ======
``real_high_cosine``    I x c_high         22
``real_high_sine``      Q x s_high         22
``imag_high_cosine``    Q x c_high         22
``imag_high_sine``      I x s_high         22
``real_low_cosine``     I x c_low          23
``real_low_sine``       Q x s_low          23
``imag_low_cosine``     Q x c_low          23
``imag_low_sine``       I x s_low          23
total                                      180
======================  =================  ======

In the second cycle the present registers ``real_high`` to ``imag_low``
take the sums of the pairs, and in the third ``rotated_i`` and
``rotated_q`` take the final sum and truncation, as the second stage does
now. In ``tsa_fine.sv`` the flags ``product_valid`` and ``product_last``
grow from two bits to three, and the sums add on ``product_valid[3]``. The
sums are exact integer sums in the present widths, so ``yr`` and ``yi`` do
not change. The fix adds one cycle after the last sample of a pass. It adds
none to the handoff, which ends with the NCO load before the first sample
reaches the demodulator.

Each adder tree then holds the rows of one product instead of two, which
takes about two full-adder levels out of the path. An ``xor2`` and
``xnor2`` pair takes 0.447 ns in the worst path (3.801 to 4.248 ns), so the
gain is about 0.9 ns against the 0.416 ns missing routed and 0.555 ns
placed. The second stage holds one 24-bit addition, and the third the
present 29-bit addition and truncation, which passes. This is an estimate,
and the placement run decides it (6.4).

2.2 NCO load
------------

The 13 routed endpoints are ``u_fine/u_nco/sine``, ``cosine`` and
``phase``, all launched by ``u_fine/nco_start``, with a worst miss of
0.412 ns. They pass at placement and fail only after routing (fast-1). In
``tsa_fine_nco.sv`` the table address is ``load ? start_phase : phase``,
so ``nco_start`` selects the address, and the quarter-wave lookup, the
negation by quadrant and the registers follow in the same cycle. In the
worst path the select and its ``buf_1`` fan-out to 7 and 8 loads take
2.078 ns (2.336 to 4.414 ns), and the lookup and negation take 3.929 ns
(4.414 to 8.343 ns, ``routed/worst_paths.rpt``).

The NCO's ``phase`` register is loaded with the start phase in cycle 19 of
the handoff, the cycle of ``start``, one cycle before ``nco_start``. The
table is then always addressed by ``phase``, and ``nco_start`` only
enables the registers as ``fine_data_valid`` does. The start phase
``{-freq[9:0], 6'd0}`` reaches a new ``preload`` input of the NCO directly
from the peak search's ``coarse_frequency`` register, and the
``start_phase`` register of ``tsa_fine.sv`` is removed. In cycle 20 the NCO
computes what it computes now, the coefficients of the start phase and
``phase + increment``. No register is added and no cycle moves. The select
moves from the table address in cycle 20 to the D input of ``phase`` in
cycle 19. The first step of the pass comes in cycle 23 at the earliest (a
grant in cycle 20 and the read-data pipeline of ``tsa_window_store.sv``),
and the previous pass has ended (2.6), so the preload meets no step.

Without the select the worst path keeps the lookup and negation behind the
launch of ``phase``. Taking the launch and fan-out of ``phase`` at about
0.4 ns, the path would gain about 2.078 - 0.4 = 1.7 ns and pass by about
1.3 ns. This is an estimate, and the placement run decides it (6.4).

2.3 CORDIC step
---------------

The 11 routed endpoints are ``u_fine/u_cordic/x``, ``y`` and ``z``,
launched by ``step[0]``, ``step[1]`` and ``y[26]``. The worst misses by
0.370 ns routed and by 0.592 ns placed, the worst path of the placed
database (fast-1). ``tsa_fine_cordic.sv`` does one iteration a cycle. The
path from ``step`` runs through the 27-bit shifter and the 27-bit addition
or subtraction (36 to 42 cells), and the sign of ``y`` selects the
direction of the angle sum into ``z`` (28 and 29 cells).

Each iteration takes two cycles. In the shift cycle the new registers
``x_shifted`` and ``y_shifted`` (27 bits each), ``angle`` (16 bits) and
``y_negative`` take ``x >>> step``, ``y >>> step``, ``arctangent(step)``
and ``y[26]``. In the add cycle ``x``, ``y`` and ``z`` add or subtract
these registers, so the add cycle holds one 27-bit addition and the shift
cycle the shifter. A flag ``adding`` alternates the two cycles, and
``step`` advances after each add. Since ``x`` and ``y`` do not change in
the shift cycle, each iteration computes the same values as now. The 14
iterations take 28 cycles instead of 14, which adds 14 cycles to the fine
pass and none to the handoff. The add cycle then resembles the 24-bit
accumulation of ``sum_i`` and ``sum_q``, which has no failing endpoint
(fast-1).

2.4 Formatter ready
-------------------

The 35 routed endpoints are entries of the output FIFO
(``u_formatter/entry[*]``) reached from ``m_axis_tready``. Five fail by
logic depth (worst -0.109 ns) and 30 by port latency (worst -0.060 ns), and
25 fail at placement with ideal clocks (worst -0.090 ns, fast-1). The FIFO
in ``tsa_formatter.sv`` is a shift register of eight 64-bit entries whose
head drives ``m_axis``. Every entry shifts on
``pop = occupied[0] && m_axis_tready``, so the ready input reaches the D
pins of up to 512 flops through 10 to 12 cells. It arrives 3.6 ns after the
mean clock arrival and leaves 2.846 ns less the setup time. In the routed
case the entries' clocks also arrive 0.06 to 0.09 ns before the
reference's.

A skid buffer is placed between the FIFO head and the pins. The port
register (``port_data``, 64 bits, and ``port_valid``) drives
``m_axis_tdata`` and ``m_axis_tvalid``. The skid register (``skid_data``,
64 bits, and ``skid_valid``) holds the one record that the FIFO can give
up in a cycle in which the port stalls. The FIFO pops on
``occupied[0] && !skid_valid``, so no path runs from ``m_axis_tready`` to
the FIFO, and the ready input reaches only the enables of the 65 port
flops and the ``skid_valid`` flag. ``skid_data`` loads the FIFO head on
each pop and is used only when ``skid_valid`` is set. The next state of
the two registers is given below.

================  ================  ==================  ========================  ========================
``port_valid``    ``skid_valid``    ``m_axis_tready``   Port register             Skid register
================  ================  ==================  ========================  ========================
0                 0                 ·                   the popped head, if any   empty
1                 0                 1                   the popped head, if any   empty
1                 0                 0                   held                      the popped head, if any
1                 1                 1                   the skid's record         empty
1                 1                 0                   held                      held
================  ================  ==================  ========================  ========================

The port keeps the AXI4-Stream rules. ``m_axis_tvalid`` and
``m_axis_tdata`` come from flops, and no combinational path runs from
``m_axis_tready`` to an output. Once ``m_axis_tvalid`` is high it stays
high with the same data until a transfer. No record is lost, because the
skid register takes the one record popped in the first stalled cycle and
the FIFO does not pop again until the skid is empty. The order is kept,
because the skid's record is older than any in the FIFO and goes to the
port first. With ``m_axis_tready`` high the skid stays empty and one
record leaves each cycle. Each record leaves one cycle later than in the
base. A core reset clears ``port_valid`` and ``skid_valid`` as it clears
``occupied``, and a flush leaves both registers alone, as it leaves the
FIFO. ``m_axis_tready`` still drives only flop enables (interface
description, section 1).

The records in the port and skid registers count as entries in use, both
for the admission of a hop and for the reserve of replies (specification,
section 4). The block then holds at most eight records and drops hops as
the base does. Were only the FIFO entries counted, the two registers would
add room for two records. In the ``backpressure`` run at 6.666 ns a model
of the skid buffer then held ten records, kept four hops through the stall
instead of three and dropped 12 hops where the base drops 13. The bench
passes either way, because it takes the dropped hops from the records it
receives. The counted entries come from flops (``occupied``,
``port_valid`` and ``skid_valid``), so no path from ``m_axis_tready`` is
added.

With this count the FIFO needs six entries, and entries 6 and 7 are
removed. The FIFO can grow only while the skid register is full, because
with ``skid_valid`` low every cycle with a record at its head pops. With
the skid register full the port and skid hold two of the eight records,
which leaves six for the FIFO. The model of the skid buffer reached six
FIFO entries and eight records in ``backpressure`` and no more.

The port register must be placed at the east edge beside its pins (pins at
y 160.9 to 1041.2 um, integration notes 2.1), as the head entry is now.
The clocks of the present port flops arrive 0.082 to 0.106 ns after the
reference's (fast-1). Moving the ready capture from the entries to the port
flops therefore turns 0.06 to 0.09 ns of loss into 0.08 to 0.11 ns of
gain. In the worst path the pin and its input buffer take 0.202 ns (5.429
to 5.631 ns). Two buffer levels to 66 enables and the enable multiplexer
are taken at about 1.0 ns, from the 0.32 to 0.39 ns of each ``buf_1``
stage in the same path. The path then needs about 1.2 ns of the
2.846 - 0.37 + 0.08 = 2.56 ns available, which leaves about +1.3 ns before
the wire along the edge.

2.5 Clock tree and SRAMs
------------------------

The clock tree is left as the flow builds it. A shallower tree to the port
flops would move their clocks earlier. The outputs do not need that
(+1.575 ns routed, fast-1), and it would take the late-clock gain from the
ready capture. The SRAM reads keep +1.010 ns (fast-1) with the SRAM clocks
tapped ahead of their read-data flops (``flow/cts.tcl``). That tap is the
only skew the flow builds on purpose, and no other skew is planned. The
register clock pins of ``clk_core`` grow from 8,750 to about 8,996 (section
5).

2.6 Cycle budgets
-----------------

Cycle 0 of the handoff is the cycle in which the last bin leaves the
transform, and the handoff ends with the NCO load in the cycle in which
``nco_start`` is high. The cycles of the base RTL are listed below, and the
plan keeps each of them.

=========  ==================================================  ==================================
Cycle      Step                                                RTL
=========  ==================================================  ==================================
0 to 2     power of the last bin, compare and update           ``tsa_peak.sv``, ``power_last``
3 to 6     read k0 - 1 and k0 + 1, capture, neighbour          ``STEP_READ_BELOW``,
           registers                                           ``STEP_READ_ABOVE``
7 and 8    neighbour powers                                    ``power_above``, ``power_below``
9          numerator, denominator, divider load                ``STEP_DIVIDE``
10 to 17   division, 8 quotient bits                           ``tsa_peak_divider.sv``
18         coarse frequency register                           ``STEP_OUTPUT``
19         fine stage start (and the NCO preload, 2.2)         ``tsa_fine.sv``, ``start``
20         NCO load, first coefficients registered             ``nco_start``
=========  ==================================================  ==================================

The limit of 21 cycles (specification, 3.2) counts these cycles 0 to 20
as its 21 steps, the NCO load being the last. The first coefficients of the
new frequency are registered at the end of cycle 20, so the NCO runs on it
from cycle 21. The base therefore uses all 21 cycles and has none to
spare. The handoff counter in ``rtl/tsa.sv`` starts from cycle 0 and reads
20 in the cycle of ``nco_start``, which is the figure of 20 cycles in the
README. Its bound of 21 still passes ``nco_start`` in cycle 21, a handoff
of 22 steps, so the present assertion cannot see a handoff one cycle over
the limit. The speed grade's assertion (6.2) requires ``nco_start`` at a
count of exactly 20. In the eleven bench runs of the base RTL at 6.666 ns
every handoff reached ``nco_start`` at a count of 20.

The handoff ends in cycle 20 before and after the plan. The demodulator
and the CORDIC work after it, so their added cycles need no cycle taken
back.

The running-maximum compare stays one bin per cycle, because no fix touches
``u_peak``. It keeps +2.178 ns placed and +2.010 ns routed at 6.666 ns
(fast-1), above the reserve of 1.5 ns.

The fine pass starts in cycle 19 (S below) and must end before the next
start, at least 256 cycles later, because frames start at least 256 cycles
apart (``frame_age`` in ``tsa_window_store.sv``). Its events are listed
below, where r is the number of retried reads. The specification (3.2)
expects about ten at most, but a count in the eleven bench runs of the base
RTL at 6.666 ns found up to 11 in one pass (``stalls``), eight in
``config`` and four in ``resets``.

================================================  ============  ============
Event                                             Base          Speed grade
================================================  ============  ============
first read request                                S + 1         S + 1
last read granted                                 S + 128 + r   S + 128 + r
last sample at the demodulator                    S + 131 + r   S + 131 + r
last product added to the sums                    S + 133 + r   S + 134 + r
CORDIC start (``sum_done``)                       S + 134 + r   S + 135 + r
CORDIC done                                       S + 149 + r   S + 164 + r
fine record to the formatter (``fine_valid``)     S + 150 + r   S + 165 + r
next start, at the earliest                       S + 256       S + 256
================================================  ============  ============

With 11 retries the pass ends by S + 176 and leaves 80 cycles. It ends
before the next start for any r up to 90, and the assertion on
``tsa_fine.sv`` in 6.2 fails a pass that does not. No fix
touches the writer, the hop throttling or the transform, so the spectrum
interval stays at 256 cycles, and the accepted sample rate rises with the
clock to 32 x 150 / 256 = 18.75 MS/s.

3. Constraints at the New Period
================================

3.1 Clocks and bounds
---------------------

Every setting tied to the core period moves to 6.666 ns in the speed
grade's copy of the constraints and settings, as ``fast/read_timing.tcl``
does at run time for the SDC. Each ``set_max_delay`` of the functional mode
is one core period. The settings are listed below with their slack at
6.666 ns from fast-1 (routed).

===================================  ==========================  ========  ========  ==============
Setting                              File                        Base      Grade     Slack (ns)
===================================  ==========================  ========  ========  ==============
``clk_core`` period                  ``tsa_func.sdc``            7.272     6.666     section 2
write pointer into ``clk_core``      ``tsa_func.sdc``            7.272     6.666     +4.309 (all
                                                                                     crossings)
read pointer into ``clk_ddc``        ``tsa_func.sdc``            7.272     6.666
FIFO words into ``read_data``        ``tsa_func.sdc``            7.272     6.666
flush request into ``clk_core``      ``tsa_func.sdc``            7.272     6.666
flush acknowledge into ``clk_ddc``   ``tsa_func.sdc``            7.272     6.666
``rst_core_n`` release               ``tsa_func.sdc``            7.272     6.666     +2.688 (both
                                                                                     resets)
``rst_ddc_n`` release                ``tsa_func.sdc``            7.272     6.666
synthesis target (ps)                ``flow/config.tcl``         7272      6666      ·
clocks of the design description     ``design.json``             7.272     6.666     ·
scan ports, chains 0 to 7            ``tsa_func_scan.sdc``       1.8       1.6       section 4
shift mode clocks                    ``tsa_shift.sdc``           40.0      40.0      not timed
===================================  ==========================  ========  ========  ==============

The integration notes then state that a reset release must reach its
synchronizer within 6.666 ns.

3.2 Sample FIFO at 150/80
-------------------------

The clock ratio rises from 137.5/80 = 1.719 to 150/80 = 1.875. The FIFO's
figures at both ratios are compared below, computed from
``tsa_sample_fifo.sv`` (16 entries, two-flop synchronizers, one word a cycle
on each side).

================================================  ======================  ======================
Figure                                            Base                    Speed grade
================================================  ======================  ======================
write capacity, one word per ``clk_ddc`` cycle    80 MW/s                 80 MW/s
read capacity, one word per ``clk_core`` cycle    137.5 MW/s              150 MW/s
accepted sample rate, 32 per 256 core cycles      17.19 MS/s (21.5%)      18.75 MS/s (23.4%)
write pointer seen by the core, 2 or 3 edges      14.5 to 21.8 ns         13.3 to 20.0 ns
read pointer seen by ``clk_ddc``, 2 or 3 edges    25.0 to 37.5 ns         25.0 to 37.5 ns
flush request seen by the core, 3 core cycles     21.8 ns                 20.0 ns
ready loop, in ``clk_ddc`` cycles                 91.6 ns, 7.3            89.2 ns, 7.1
================================================  ======================  ======================

The ready loop is the pin register (12.5 ns), the write pointer's crossing
(three core cycles), one read (one core cycle), the read pointer's
crossing (three ``clk_ddc`` cycles) and the ready register (12.5 ns). At
most eight words are therefore in flight against 16 entries, so the FIFO
does not stall the input while the core reads at full rate. The FIFO fills
only while the hop throttling holds a sample, as in the base. The flush
request reaches the core within 20.0 ns, inside the two ``clk_ddc`` cycles
(25.0 ns) of the sample side's reset release, as ``tsa_sample_fifo.sv``
requires. The read pointer changes at most once a core period, so its
bound must follow the period. At 6.666 ns it still holds the skew between
its bits below one count. The depth and the synchronizers therefore hold at
the new ratio, and the faster core shortens only the core's part of each
latency.

4. Port Budgets at 6.666 ns
===========================

The port budgets count from the mean clock arrival at the block's registers
(integration notes, section 4). The budgets, the time they leave inside the
block before the uncertainty, and the slack are listed below.

==========================================  ========  ======  ========  ==============================
Ports                                       Clock     Budget  Left      Slack, routed (ns)
                                                      (ns)    (ns)
==========================================  ========  ======  ========  ==============================
``m_axis_tdata``, ``m_axis_tvalid``         clk_core  3.6     3.066     +1.575 (fast-1), unchanged
``m_axis_tready``                           clk_core  3.6     3.066     -0.109 (fast-1), about +1.3
                                                                        with the skid buffer (2.4)
``s_axis_tdata``, ``_tuser``, ``_tvalid``   clk_ddc   5.0     7.5       +5.646 (fast-1), unchanged
``s_axis_tready``                           clk_ddc   5.0     7.5       +6.363 (fast-1), unchanged
``scan_in[7:0]``, ``scan_out[7:0]``         clk_core  1.6     5.066     not timed at 6.666 ns
``scan_in[8]``, ``scan_out[8]``             clk_ddc   3.1     9.4       not timed at 6.666 ns
scan ports and ``scan_en``, shift mode      25 MHz    10.0    30.0      not timed at 6.666 ns
==========================================  ========  ======  ========  ==============================

An ``m_axis`` output has 6.666 - 3.6 = 3.066 ns after the mean arrival for
its clock-to-output and wire, and 2.846 ns after the 0.22 ns uncertainty.
The port flops' clocks come 0.082 to 0.106 ns after the reference's, which
leaves 2.740 to 2.764 ns, and the outputs use at most 1.167 ns
(``m_axis_tdata[41]``, fast-1). The port register of the skid buffer drives
the pins as the head entry does now, so this margin does not depend on the
plan. ``m_axis_tready`` has the same 2.846 ns less the setup time of its
capture flop (about 0.37 ns).

The scan ports of chains 0 to 7 get a quarter of the core period in the
functional mode. A quarter of 6.666 ns is 1.667 ns, which is rounded down
to 1.6 ns as the base's 1.818 ns was rounded down to 1.8 ns. Chain 8 keeps
3.1 ns (12.5 / 4), and the shift mode keeps 10.0 ns (40 / 4).

5. Area
=======

The added area is estimated from the Liberty areas of the slow corner. A
scan flop (``sg13g2_sdfrbpq_1``) takes 63.504 um², a ``mux2_1`` 18.144 um²
and a ``buf_4`` 14.515 um². An adder bit is taken at 50 um² (an ``xor2``
and an ``xnor2`` take 29.030 um², plus the carry). The estimate for each
fix is given below.

=====================  ==========  ==========================================  ==============
Fix                    Flops       Other cells                                 Area (um²)
=====================  ==========  ==========================================  ==============
demodulator products   +182        eight final adders, 180 bits                20,558
NCO preload            -10         ·                                           -635
CORDIC step            +72         control                                     4,672
skid buffer            +2          192 ``mux2_1``, 9 ``buf_4``, control        3,991
total                  +246                                                    28,586
=====================  ==========  ==========================================  ==============

The demodulator's 182 flops are the 180 bits of the product registers of
2.1 and the third bit of its two flags. Each product now ends in a separate
final adder, which adds eight adders of 22 and 23 bits, while the pair sums
take over the present registers. The NCO loses the ten significant flops of
``start_phase``. The CORDIC adds ``x_shifted``, ``y_shifted``, ``angle``,
``y_negative`` and ``adding``. The skid buffer adds 130 flops with the port
select and both enables as multiplexers, a buffer tree for
``m_axis_tready`` and the count of held records (250 um² with the
control). Removing FIFO entries 6 and 7 takes out 128 flops. Their shift
multiplexers are left in the estimate.

The measure of the specification (9.1) divides the standard-cell area after
synthesis and scan replacement by the core less the six SRAM footprints.
In the frozen outline that is 1772.64 x 1171.80 um less 296,931.0 um²,
which gives 1,780,248.6 um². The result is compared with the limit below.

=========================================  ==============  ==============
Netlist                                    Area (um²)      Utilization
=========================================  ==============  ==============
base revision                              925,351.3       51.98%
speed grade, estimate                      953,937         53.58%
speed grade, adders at twice the estimate  962,937         54.09%
limit                                      996,939         56.00%
=========================================  ==============  ==============

The speed grade leaves 43,002 um² under the limit, 4.6% of the base
netlist, for the synthesis at 6,666 ps. The logic cells grow by about 850
to about 45,400, under the size check's bound of 93,000. The scan flops
grow from 9,341 to 9,587, and the eight ``clk_core`` chains to about 1,125
flops each (45 us of shift at 25 MHz).

6. Tests
========

6.1 Testbench
-------------

The eleven runs of ``tb/tsa_tb.sv`` (``workload``, ``tones``, ``flat``,
``sweep``, ``config``, ``stalls``, ``backpressure``, ``core_reset``,
``ddc_reset``, ``resets``, ``pingpong``) run unchanged on the patched copy
with ``+period_ns=6.666``. The bench rounds the half period to even
picoseconds, so ``clk_core`` runs at 6.668 ns in simulation. Each run must
end with ``BENCH PASS``, and ``workload`` must give ``spectrum_cycles`` of
256 or less. The bench checks the values and the order of each kind of
record, not their cycle, so the added latencies do not change its verdict.
In the eleven runs the skid register is filled only twice, in
``backpressure`` (``m_axis_tready`` low for 5,120 cycles) and in
``core_reset``, and it empties into the port once, at the end of the stall
in ``backpressure``. In ``stalls`` the records come far apart, and the port
never holds more than one. The bench therefore exercises the skid buffer
very little, and its correctness rests on the proof of 6.2.

After a sample-side reset the bench lets older records leave for 16 cycles
of ``m_axis_tready`` high (``FLUSH_GRACE``). A full output path of eight
records (2.4), the flush's crossing of up to four core cycles and the added
cycle would take 13 of them. In ``ddc_reset`` and ``resets``
``m_axis_tready`` stays high, so only a few records are held when such a
reset comes.

The four-state check (``make check-xprop``) must find ``port_valid`` and
``skid_valid`` known after each reset, and the mutant run of the sign-off
command covers the patched RTL with the same bench.

6.2 RTL assertions
------------------

The patch adds the assertions below. The counters they read exist for the
assertions alone and are removed by synthesis, as the handoff counter is.

======================  ===================================================  ==================================
File                    Assertion                                            Fails on
======================  ===================================================  ==================================
``tsa.sv``              ``nco_start`` comes at a handoff count of exactly    a handoff over the 21 cycles of
                        20, the last within the limit (2.6)                  the limit, which the present
                                                                             bound of 21 passes
``tsa_fine.sv``         no ``start`` while the previous pass has neither     a fine pass longer than the
                        given its record nor been flushed                    spacing of frames
``tsa_fine.sv``         128 products are added between ``start`` and         a product lost or added twice in
                        ``sum_done``                                         the three-stage pipeline
``tsa_fine_nco.sv``     ``preload`` never meets ``load`` or ``step``         a preload over a running phase
``tsa_fine_cordic.sv``  ``done`` comes 29 cycles after ``start``, and        an iteration skipped or repeated
                        ``step`` advances only after an add cycle
``tsa_formatter.sv``    while ``m_axis_tvalid`` is high and                  a record changed or withdrawn
                        ``m_axis_tready`` low, both outputs hold in the      before its transfer
                        next cycle
``tsa_formatter.sv``    ``skid_valid`` only with ``port_valid``, and no      a record written over in the
                        pop while ``skid_valid``                             skid register
``tsa_formatter.sv``    records popped less records sent equals              a record lost or sent twice
                        ``port_valid + skid_valid``
``tsa_formatter.sv``    records in the FIFO, port and skid register plus     a hop admitted or a reply written
                        promised entries never exceed eight, and the FIFO    beyond the eight records of the
                        never holds more than six                            specification (section 4)
======================  ===================================================  ==================================

The four formatter assertions must also be proved on ``tsa_formatter``
alone with free inputs and any ``m_axis_tready``, as a SymbiYosys task
beside those in ``tests/formal``. Their counts do not compare records. A
port register that takes the FIFO head instead of the skid's record loses
one record and sends the next one twice, and every count still agrees. In
a model of the skid buffer with that fault the first three formatter
assertions held in all eleven runs, and only ``backpressure`` failed, at
the one cycle in which the skid empties into the port. The task therefore also proves that
for any n the n-th record sent on ``m_axis`` is the n-th record written to
the output FIFO. The fault above is kept as a must-fail case of the task,
which must give a counterexample on it.

The same task proves the admission rule of the specification (section 4)
with the port and skid registers counted as entries in use: a hop's peak
record is written exactly when the records in the FIFO, the port and skid
registers and the promised entries number at most four, a reply is taken
only when they number fewer than eight, and ``DROP_COUNT`` counts one for
each hop that is refused. The bench cannot judge admission, because it takes
the dropped hops from the records it receives (2.4).

6.3 Mutant survivors
--------------------

The mutant run of the sign-off command leaves two mutants of the patched RTL
alive, and the bench is locked, so each has a proof in ``make fast-formal``
(run by ``make test`` and ``make signoff``).

- Survivor 90 sets ``admit_room`` to 1 when one record is claimed, so a hop
  is admitted with four records in the FIFO. It is a real fault that the
  bench passes for the reason above. The admission proof of 6.2 fails on it
  (``admission_rule``), and it is kept as the task's second must-fail case.
- Survivor 101 sets ``product_valid`` of the peak search to 1. It is the
  base's survivor 98, which ``make check-mutant98`` proves invisible at the
  peak search's ports under the bin stream rules that the FFT is proved to
  keep. ``make fast-formal`` runs that proof and stops unless the patch
  leaves the peak search, the FFT, the package, the clock gate, the SRAM
  wrapper and the two instances in ``tsa.sv`` as they are, and unless the
  mutated line is the one the proof mutates.

6.4 Layout runs
---------------

The layout of the patched copy is judged stage by stage with the figures of
fast-1, as listed below.

====================  ======================================  ======================================
Stage                 Judges                                  Passes when
====================  ======================================  ======================================
synthesis, floorplan  utilization (section 5), floorplan      56% or less in the base outline
                      check of the patched copy
placement             the four groups, the NCO lookup from    no failing endpoint, compare at least
                      ``phase``, the ready path and the       +1.5 ns, port flops beside their pins
                      place of the port flops
                      (``fast/read_timing.tcl``, placed)
clock tree            port flop clocks against the            ready capture no earlier than the
                      reference, SRAM reads, outputs          reference, repair keeps its 0.2 ns
routed                all kinds of path of fast-1 with the    no failing endpoint
                      sign-off extraction
                      (``fast/read_timing.tcl``, routed)
sign-off              setup and hold at all corners in        SIGNOFF PASS
                      both modes, IR drop, DRC, LVS, scan
                      (``signoff/tsa_fast.limits.toml``)
boundary              pins, pin order, outline and            4 of 4 items, 21 of 21 items
                      TopMetal1 against the base's
                      ``6_final.odb`` (``[frozen]``), supply
                      wiring (``make check-grid``)
====================  ======================================  ======================================

7. Open Points
==============

The points below are not settled by this plan.

- The gains of the three ``u_fine`` fixes are estimated from the paths of
  fast-1, and the split paths have not been timed. The demodulator's gain
  of about 0.9 ns leaves the least margin. Should it not suffice, the
  registers that launch its paths (``sine``, ``cosine`` and ``fine_data``,
  56 flops, about 3,600 um²) can be duplicated and kept apart in
  synthesis, each copy driving half the products. That shortens the
  0.699 ns of fan-out buffers at the start of the worst path (2.412 to
  3.111 ns) without a cycle.
- Should the NCO preload not suffice, a fallback must still load the NCO
  in cycle 20. Registering the table address and delaying ``nco_start`` by
  one cycle gives a handoff of 22 cycles against the limit of 21 (2.6), so
  it cannot be used, and no other fallback is known. The preload's
  estimate of +1.3 ns must therefore hold at placement.
- The area rests on an assumed 50 um² an adder bit and on synthesis at
  6,666 ps, which may grow the untouched units as well. The trial synthesis
  decides both.
- The ready net runs along the east edge to port flops spread over 880 um,
  and its wire is not in the estimate of 2.4.
- Hold, setup at the typical and fast corners and the shift mode were not
  timed at 6.666 ns, and the new flops add hold paths.
- Power and IR drop were scaled, not analysed. At 150/137.5 of the base's
  145.6 mW the workload takes about 158.8 mW, and the drop of 3.5 mV
  becomes about 3.8 mV (0.32%), far below 3%.
- The synchronizers lose 0.606 ns of resolution time. No metastability data
  of the kit's flops is at hand, so their failure rate is not quantified.
- The final revision is not part of this speed grade. Its fine records
  would come 15 cycles later, and the margin of ``check-fine-second``
  (nearest meeting 114 cycles apart) was measured at the present timing.

The runs since have settled the points below (runs/fast-3.rst,
runs/fast-4.rst, runs/release-4.rst).

- The three ``u_fine`` fixes met 6.666 ns at placement (worst +0.068 ns,
  on the demodulator), and no register was duplicated.
- The NCO preload met its timing. Synthesis moved the table address
  register into the table's read port, which the sign-off configuration
  lists under ``[[retimed]]``.
- The patched netlist takes 52.88% of the base outline by the measure of
  specification 9.1.
- Hold, the typical and fast corners and the shift mode passed at sign-off
  (worst hold +0.037 ns, fast corner).
- Power at the workload is 161.0 mW and the static IR drop 3.7 mV (0.31%),
  against the estimate of 158.8 mW and 3.8 mV.
- The synchronizers' failure rate remains unquantified.
