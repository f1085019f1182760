..
   ==========================================================================
   interface.rst : ports, registers and records of Waikato-TSA
   ==========================================================================

===============================
Waikato-TSA Interface
===============================

1. Ports
========

The block has the ports listed below. Every input and output of the two
streams is registered next to its pin.

====================  =====  =====  ============  =========================================
Port                  Dir    Bits   Clock         Function
====================  =====  =====  ============  =========================================
``clk_core``          in     1      ·             core clock, 137.5 MHz
``clk_ddc``           in     1      ·             sample clock, 80 MHz
``rst_core_n``        in     1      async         core reset, active low
``rst_ddc_n``         in     1      async         sample-side reset, active low
``s_axis_tdata``      in     32     clk_ddc       I in [31:16], Q in [15:0], or a
                                                  configuration word
``s_axis_tuser``      in     1      clk_ddc       1 for a configuration word
``s_axis_tvalid``     in     1      clk_ddc       AXI4-Stream valid
``s_axis_tready``     out    1      clk_ddc       AXI4-Stream ready
``m_axis_tdata``      out    64     clk_core      result record
``m_axis_tvalid``     out    1      clk_core      AXI4-Stream valid
``m_axis_tready``     in     1      clk_core      AXI4-Stream ready
``scan_en``           in     1      ·             scan shift enable, 0 in function
``test_mode``         in     1      ·             test mode, 0 in function
``scan_in``           in     9      shift         scan chain inputs
``scan_out``          out    9      shift         scan chain outputs (0 in the RTL)
====================  =====  =====  ============  =========================================

Both streams follow AXI4-Stream: a word moves on a rising edge at which valid
and ready are both high, and a source holds its word until it moves.
``m_axis_tready`` drives only flop enables.

2. Configuration Words
======================

A word with ``s_axis_tuser`` high is decoded as follows.

==========  ==========  ==================================================
Bits        Field       Meaning
==========  ==========  ==================================================
31          write       1 for a write, 0 for a read
30:24       ·           ignored
23:16       address     register address
15:0        data        write data, ignored for a read
==========  ==========  ==================================================

3. Registers
============

The registers are 16 bits wide. A read of an address that is not listed
returns 0, and a write to it has no effect. A write to a read-only register
has no effect.

=========  ==============  ======  ========  ==================================================
Address    Name            Access  Reset     Function
=========  ==============  ======  ========  ==================================================
0x00       ``ID``          RO      by level  block identifier (3.1)
0x01       ``FREQ_TOL``    RW      0x0010    settle tolerance of the coarse frequency, in
                                             1/256 bin
0x02       ``PHASE_TOL``   RW      0x0200    settle tolerance of the phase, in 2^-16 turn
0x03       ``DROP_COUNT``  RO      0x0000    hops whose records were dropped, saturating at
                                             0xFFFF, cleared by a read in tsa_final_m1 (3.2)
0x04       ``HOP_COUNT``   RO      0x0000    low 16 bits of the number of frames started
0x05       ``SCRATCH``     RW      0x0000    no function
=========  ==============  ======  ========  ==================================================

``HOP_COUNT`` counts every frame whose last sample precedes the read in the
stream. ``DROP_COUNT`` depends on when ``m_axis_tready`` was low, so its value
in a reply follows the output stream's timing, not the input alone.
``FREQ_TOL`` and ``PHASE_TOL`` apply from the first frame whose last sample
follows the write in the stream.

3.1 Identifier
--------------

``ID`` gives the register map of the block, as listed below. The levels
that share a map share a value, so software can tell the metal fix apart
but not the base from its speed and low-power grades, whose registers and
records are the base's.

==================  ======
Level               ``ID``
==================  ======
``tsa``             0x7541
``tsa_final``       0x7541
``tsa_fast``        0x7541
``tsa_final_m1``    0x7542
``tsa_lp``          0x7541
==================  ======

3.2 Drop counter
----------------

``DROP_COUNT`` increments by one for each hop whose records are dropped
(section 5) and holds at 0xFFFF. ``rst_core_n`` sets it to 0. A read of any
other address, a write to 0x03 and a flush do not change it. In levels
``tsa``, ``tsa_final`` and ``tsa_fast`` a read does not change it either.

In level ``tsa_final_m1`` a read of ``DROP_COUNT`` clears it. The read is
taken in the cycle in which its reply record is written to the output FIFO.
In that cycle the reply carries the count from before the cycle, and the
count becomes 1 if a hop is dropped in the same cycle, and 0 otherwise, also
when it stood at 0xFFFF. A read whose reply waits for the output FIFO clears
nothing until it is taken.

A reply is written only in a cycle without a peak record, so in this design
no hop is dropped in the cycle of a taken read. A hop dropped in the cycle
before it is counted in the reply, and one dropped in the cycle after it
counts toward the next read. Two reads of 0x03 in successive cycles return
the count, then 0. A read thus returns the number of hops dropped since the
previous read of ``DROP_COUNT`` was taken, or since ``rst_core_n`` ended,
saturated at 0xFFFF.

4. Records
==========

Every record is one 64-bit word. Bits 63:60 give its type. Reserved bits are 0.
Type 4 is produced by the final revision only (4.4). Types 0 and 5 to 15 are
not produced.

4.1 Peak record (type 1)
------------------------

==========  ================  ==============================================================
Bits        Field             Meaning
==========  ================  ==============================================================
63:60       type              1
59:48       hop               hop number, low 12 bits
47:31       frequency         coarse frequency F, signed, 1/256 bin from bin 128
30          flat              1 when the interpolation denominator was zero
29:28       ·                 reserved
27:0        power             peak power P0, unsigned, 2W bits right-aligned
==========  ================  ==============================================================

4.2 Fine record (type 2)
------------------------

==========  ================  ==============================================================
Bits        Field             Meaning
==========  ================  ==============================================================
63:60       type              2
59:48       hop               hop number, low 12 bits
47:32       phase             phase, unsigned, 2^-16 turn
31          settled           1 when the frame is settled
30          reference         1 when the previous frame's result was available
29:26       ·                 reserved
25:0        magnitude         magnitude with the CORDIC gain, unsigned
==========  ================  ==============================================================

4.3 Reply record (type 3)
-------------------------

==========  ================  ==============================================================
Bits        Field             Meaning
==========  ================  ==============================================================
63:60       type              3
59:24       ·                 reserved
23:16       address           register address of the read
15:0        data              register value
==========  ================  ==============================================================

4.4 Second-peak record (type 4, final revision)
-----------------------------------------------

The second-peak record carries the strongest bin more than four bins from the
main peak (specification, section 10). Its fields, listed below, are placed
as in the peak record.

==========  ================  ==============================================================
Bits        Field             Meaning
==========  ================  ==============================================================
63:60       type              4
59:48       hop               hop number, low 12 bits, equal to the hop's peak record
47:31       frequency         second-peak frequency F2, signed, 1/256 bin from bin 128
30          flat              1 when the interpolation denominator was zero
29          local             1 when the bin is a local maximum and was interpolated;
                              0 when its offset is 0 because a neighbour is stronger
28          ·                 reserved
27:0        power             second-peak power P2, unsigned, 2W bits right-aligned
==========  ================  ==============================================================

The power field takes 22 to 28 bits for FFT_WIDTH 11 to 14, and all fields
fit at each allowed width. When ``local`` is 0, ``flat`` is 0 and the
frequency is a whole bin.

5. Contention and Ordering
==========================

The cases below are the places where two requests can meet on one resource.
Each gives its outcome, or states that the order is free.

=====================================  ============================================================
Case                                   Outcome
=====================================  ============================================================
writer, transform reader and fine      The transform reader always wins its bank. The writer wins
reader on one window bank              over the fine reader and waits at most two cycles. A fine
                                       read that loses is retried in the next cycle. Results do
                                       not depend on the outcome.
sample write against the frame that    A frame holds only samples written before it started.
is read                                Samples written during its reads go to other addresses.
configuration write against a hop      The write applies to every frame whose last sample follows
boundary                               it in the stream (specification, section 5.2).
two reads in a row                     Replies leave in request order.
reply against a full output FIFO       Two entries are reserved for replies. A reply waits for a
                                       free entry. Meanwhile the decoder stalls, and
                                       ``s_axis_tready`` falls once the sample FIFO is full. A
                                       flush discards the waiting read, which then gets no reply
                                       (specification, section 6.2).
peak and fine records against a        Both records of the hop are dropped, ``DROP_COUNT``
full output FIFO                       increments and the hop number shows the gap. In the final
                                       revision the hop's second-peak record is dropped with
                                       them, and a hop is admitted only with three entries free
                                       outside the two reserved for replies.
peak, fine and reply records           Records of each kind leave in order. The order between
                                       kinds is free, except that a hop's fine record and, in the
                                       final revision, its second-peak record always follow its
                                       peak record.
``s_axis`` transfer in the first       Not accepted. ``s_axis_tready`` stays low until the flush
cycle after a reset ends               has ended, and the word is taken when it rises.
``m_axis_tready`` in the first cycle   ``m_axis_tvalid`` is low until a record is written, so no
after ``rst_core_n`` ends              transfer takes place.
flush against frames in flight         Their records not yet in the output FIFO are suppressed.
                                       Records already in the FIFO leave normally.
=====================================  ============================================================
