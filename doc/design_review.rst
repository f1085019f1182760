..
   ==========================================================================
   design_review.rst : faults found in the plan and their cover
   ==========================================================================

=============================
Waikato-TSA Design Review
=============================

1. Findings
===========

The faults below were found in the plan by working concrete cases through it
against the requirements. Each was shown with a failing case, and the plan and
this specification were changed for it. Rows DR-1 to DR-11 were found before
design work, rows SR-1 to SR-5 in a second pass over the plan. The last column names the
test or run that covers the fix. Bench runs are named by their ``+test=``
argument, model checks by their function in tests/test_model.py.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A full-scale tone gives a bin of 4.75 times full scale after the window
       and four halvings, so every tone above -13.5 dBFS wraps from the third
       radix-2 stage. A bit-exact model wraps alike, so a bench would pass.
     - serious
     - Three guard bits at the transform input and one at each second
       butterfly before its halving (specification 2.3 to 2.5). The model
       counts wrapped nodes.
     - Bench run ``tones``; model check of full-scale tones on and between
       bins at every width.
   * - DR-2
     - Only the Gray pointers were bounded. The FIFO words, the handshake flags
       and the reset inputs were timed as synchronous paths with a window of a
       few picoseconds.
     - serious
     - Every path between the clocks has set_max_delay -ignore_clock_latency
       and set_false_path -hold with a reason, and both reset inputs have
       their own bound.
     - ``signoff run --early`` in CI; the full run's crossings, constrained
       and slack checks in both modes.
   * - DR-3
     - After a reset the first hop completed at sample 32, and its frame held
       96 words never written since power-up.
     - serious
     - A frame starts only when 128 samples have been written since the last
       flush (specification 2.1, 6.2).
     - Bench runs ``core_reset`` and ``ddc_reset``; gate simulation from
       random and all-ones starts.
   * - DR-4
     - A zero or flat spectrum gave a zero numerator and denominator, and a
       restoring divider returned all ones.
     - serious
     - The offset is forced to zero when the denominator is zero, and the
       peak record flags it (specification 2.7).
     - Bench run ``flat``; model check of zero and constant input.
   * - DR-5
     - With TVALID held high a hop completed every 55 core cycles, so hops
       were lost while one peak record still came every 256 cycles.
     - serious
     - The sample that completes a hop is held until 256 cycles after the
       previous frame started (specification 2.2).
     - Bench run ``workload``: the throughput figure and a check that hop
       numbers have no gap.
   * - DR-6
     - The peak record needed 72 bits, and 28 bits of power at W = 14.
     - serious
     - The coarse frequency is 17 bits in the record, and every field fits at
       W = 14 (interface 4.1).
     - Model check of record fields at W = 14; every bench run decodes all
       fields at W = 12.
   * - DR-7
     - Final revision: bins leave in bit-reversed order, so an exclusion test
       against the running maximum kept a wrong second peak for a third of
       single tones.
     - serious
     - Group maxima of 8 bins in the same compare cycle, then the best group
       clear of the main peak, with the partly excluded groups read again.
     - Final revision bench, single tones in 1/8-bin steps and two tones
       (not built yet).
   * - DR-8
     - The plan's 52% and the sign-off command's utilization differ by about
       7 points in the same outline.
     - serious
     - Utilization is defined once (specification 9.1), and the floorplan
       check prints both figures.
     - The floorplan check in CI on the placed database.
   * - DR-9
     - A configuration read that met a full output FIFO was either dropped or
       stalled the input for the rest of the output stall.
     - minor
     - Two output entries are reserved for replies, and records are dropped a
       hop at a time and counted (specification 4).
     - Bench run ``backpressure``.
   * - DR-10
     - clk_core at the middle of the south edge fell under window bank 3.
     - minor
     - clk_core enters at the middle of the south row's free gap.
     - The floorplan check in CI.
   * - DR-11
     - A core of 1,700 x 1,130 um with a 15 um margin gave a die of ratio
       1.491.
     - minor
     - The die is exactly 3:2 and the core is derived from it.
     - The floorplan check in CI.
   * - SR-1
     - A steady tone four bins from DC advances half a turn between frame
       starts, so a phase compared hop to hop never settles. Tones at
       multiples of eight bins hide it.
     - serious
     - The NCO phase has a fixed reference in every frame (zero on sample 64,
       the frame's centre, which also makes the phase insensitive to small
       frequency errors), and the advance of 32 samples at the coarse
       frequency is removed before the comparison (specification 2.8, 2.9).
     - Model check of the settle test at 4 bins and other frequencies; bench
       runs ``workload`` and ``sweep``.
   * - SR-2
     - A clk_ddc reset cleared only the sample count, so a frame in flight
       could be demodulated from samples written after the reset.
     - serious
     - A flush discards every frame in flight, suppresses its records and
       invalidates the settle reference (specification 6.2).
     - Bench run ``ddc_reset``.
   * - SR-3
     - An asynchronous clear of the write pointer could reach the core before
       the flush level and replay an old configuration word.
     - serious
     - Neither pointer is cleared asynchronously. A request and acknowledge
       handshake clears both sides synchronously (specification 6.2).
     - Bench run ``ddc_reset``; the crossings check of the full sign-off run.
   * - SR-4
     - A write taking effect at the hop boundary applied to older frames still
       in flight, so the same input gave different flags at different rates.
     - minor
     - The tolerances travel with each frame from its start (specification
       5.2).
     - Bench run ``config``; model check of configuration timing.
   * - SR-5
     - Final revision: a second tone on the slope of a stronger one is not a
       local maximum, so a local-maximum test rejects the bin that the
       requirements ask for.
     - serious
     - The strongest bin more than four bins away is always reported, with
       offset 0 and a flag when it is not a local maximum (specification 10).
       The record format awaits approval with the final revision.
     - Final revision bench, two tones four to six bins apart (not built
       yet).

2. Figures Recomputed
=====================

These budgets were recomputed and found sound: the SRAM read path
(about 1.2 ns left after 5% OCV, uncertainty and scan-flop setup), the port
budgets, the 21-cycle handoff, the fine pass within its hop, the static IR
drop, a clock tree of five levels at fanout 8, the circular neighbours of
bins 0 and 255, and scan chains kept per clock domain.
