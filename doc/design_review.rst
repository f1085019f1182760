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
design work, rows SR-1 to SR-5 in a second pass over the plan, and rows
FR-1 to FR-5 in a review of the final revision's specification. Rows FG-1
to FG-4 come from a review of the plan of the 150 MHz speed grade
(speed_grade.rst) before any change to its RTL. Rows MF-1 to MF-5 come from
a review of the plan of the spare cells and the metal fix (specification 11
and 12) before the spare stage and the RTL change. Rows LP-1 to LP-5 come
from a review of the plan of the low-power grade before its specification,
and rows LP-6 to LP-9 from one review of the low-power specification and
its first netlist and tree. The last column names the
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
     - Final revision: because bins leave in bit-reversed order, an exclusion
       test against the running maximum kept a wrong second peak for a third
       of single tones.
     - serious
     - The plan kept group maxima of 8 bins (32 entries of 25 bits) and read
       the partly excluded groups again. The final revision keeps a ranked
       list of the ten strongest bins instead (10 entries of 31 bits). The
       list is exact because the exclusion holds nine bins, and it needs no
       re-read (specification 10.2).
     - Model check of the ranked list against the definition; final revision
       bench runs ``second`` (single tones in 1/8-bin steps, two tones) and
       ``tones``.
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
     - An asynchronous clear of the write pointer, or of the write enable of
       the FIFO memory and pointers, could reach the pointer before the entry
       and publish an old configuration word to the running core.
     - serious
     - Neither pointer nor their write enable is cleared asynchronously. A
       request and acknowledge handshake clears both sides synchronously
       (specification 6.2). The other registers without a reset that a reset
       reaches through a cleared register (transform delay lines, window and
       spectrum SRAMs, fine stage, formatter) are rewritten before their
       valid flags are set again, which rests on reading the RTL.
     - Bench run ``ddc_reset``; ``make check-sample-fifo-reset``, bounded to
       64 steps; the crossings check of the full sign-off run.
   * - SR-4
     - A write taking effect at the hop boundary applied to older frames still
       in flight, so the same input gave different flags at different rates.
     - minor
     - The tolerances travel with each frame from its start (specification
       5.2).
     - Bench run ``config``; model check of configuration timing.
   * - SR-5
     - Final revision: a second tone on the slope of a stronger one is not a
       local maximum. A local-maximum test therefore rejects the bin that the
       requirements ask for.
     - serious
     - The strongest bin more than four bins away is always reported, with
       offset 0 and a flag when it is not a local maximum (specification 10).
       The record format awaits approval with the final revision.
     - Final revision bench run ``second`` (main tone at bin 100, half
       amplitude at bin 104); model check of the same case.
   * - FR-1
     - Final revision: a flush after a hop's peak record suppresses its
       second-peak and fine records. If their promised entries stayed
       promised, two such flushes would leave four entries promised, and every
       later hop would be dropped until a core reset.
     - serious
     - A flush withdraws the promises of all suppressed records
       (specification 6.2, 10.6).
     - Final revision bench run ``second`` (six flushes across the second
       peak's steps, then ``m_axis_tready`` low for six hops, which must admit
       two whole hops and count the dropped ones).
   * - FR-2
     - The rule that a peak record already in the output FIFO still leaves was
       also stated for a core reset, which empties the FIFO.
     - minor
     - The rule applies to a flush. A core reset empties the FIFO
       (specification 10.6).
     - Final revision bench run ``core_reset``.
   * - FR-3
     - Two tones at bins 100 and 104 had no stated relative phase. With a
       narrower window at 180 degrees, bin 105 becomes a local maximum.
     - minor
     - The case places the second tone 90 degrees ahead at the first sample of
       a frame. With the window of 2.3, every phase gives bin 105, not a
       local maximum (specification 10.8).
     - Model check and final revision bench run ``second``.
   * - FR-4
     - The handoff table gave the second division nine cycles and left out
       the neighbour powers and the numerator step.
     - minor
     - Table corrected: reads 16 to 19, powers 20 and 21, numerator 22,
       division 23 to 30, record 31 (specification 10.4).
     - Final revision bench, every run (record timing against the model).
   * - FR-5
     - With frames back to back, the first bin of the next frame empties the
       list at the end of cycle 0, while the main peak still needs k0 and P0
       up to cycle 15.
     - minor
     - k0 and P0 are held in cycle 0 with k2 and P2 (specification 10.4).
     - Final revision bench run ``pingpong``.
   * - FG-1
     - Speed grade: the limit of 21 cycles counts the handoff's cycles 0 to
       20 (specification 3.2), and the base uses all of them. In the eleven
       runs of the base RTL at 6.666 ns every ``nco_start`` came in cycle
       20. The assertion in ``tsa.sv`` passes ``nco_start`` in cycle 21, so
       the plan's NCO fallback (registered table address, ``nco_start`` one
       cycle later) would take 22 cycles and still pass.
     - moderate
     - The count is settled as the specification's, and the fallback is
       ruled out. The speed grade's assertion requires ``nco_start`` at a
       count of exactly 20 (speed grade 2.6, 6.2, 7).
     - RTL assertion of the speed grade's patch in all eleven bench runs at
       ``+period_ns=6.666``; placement run for the margin of the NCO
       preload.
   * - FG-2
     - Speed grade: admission counted only the FIFO entries, so the port and
       skid registers added room for two records. In ``backpressure`` at
       6.666 ns a model of the skid buffer held ten records, kept four hops
       through the stall instead of three and dropped 12 hops where the base
       drops 13. The bench passes, because it takes the dropped hops from
       the records it receives.
     - moderate
     - The port and skid registers count as entries in use for admission
       and for the reply reserve. The FIFO then never holds more than six
       records and has six entries, which lowers the estimate to 53.58%
       (speed grade 1.2, 2.4, 5).
     - RTL assertion of the patch (eight records held, six in the FIFO) in
       every bench run; formal proof of the same on ``tsa_formatter``.
   * - FG-3
     - Speed grade: in the eleven runs the skid register fills twice and
       empties into the port once (``backpressure``), never in ``stalls``.
       The plan's formatter properties only count records. A port register
       that takes the FIFO head instead of the skid's record loses one
       record and sends the next twice. In a model with that fault all three
       held in every run, and only ``backpressure`` failed.
     - moderate
     - The formal task also proves that the n-th record sent is the n-th
       written to the output FIFO, with that fault as a must-fail case. The
       claim that ``stalls`` fills the skid is corrected (speed grade 6.1,
       6.2).
     - Formal proof on ``tsa_formatter`` with free inputs and any
       ``m_axis_tready``, and its must-fail case; bench run
       ``backpressure``.
   * - FG-4
     - Speed grade: the fine pass's margin assumed at most ten retried reads
       (end at S + 175, 81 cycles to spare). The base RTL at 6.666 ns
       retried 11 reads in one pass of ``stalls``, so the pass ends at
       S + 176 and leaves 80 cycles.
     - minor
     - The count replaces the estimate, and the margin is stated as any r
       up to 90 (speed grade 2.6).
     - RTL assertion on ``tsa_fine.sv`` (no start while the previous pass
       is pending) in every bench run at ``+period_ns=6.666``.
   * - MF-1
     - Spare cells: the sixteen ``drop_count`` flip-flops stand beside the
       configuration decoder at about (870, 910) um, where only two cluster
       centres lie within 200 um. With two ``and2_1`` each they offer four
       of the sixteen gates of ``and2`` type that the clear needs, so the fix
       would reach clusters up to 300 um away or more.
     - serious
     - Four ``and2_1`` and two ``nor2_1`` per cluster, nineteen spares in
       all (11.1, 11.2). The fix is budgeted from extracted slack
       (12.3). The drop counter's D inputs had 1.73 to 2.82 ns of slack.
     - Floorplan check of the final revision (spare mix per cluster); the
       metal fix's report of spares by type and distance; timing of
       ``tsa_final_m1`` at sign-off.
   * - MF-2
     - Metal fix: ``reply_valid`` and ``reply_ready`` keep their names only
       on short stubs at their drivers (x 566 and 1377 um). Tapping the
       named nets would add about 660 to 750 um of wire, and about 130 fF on
       the a21oi_1 that drives ``reply_ready`` on a FIFO read path with
       1.692 ns of slack.
     - serious
     - A signal is found by its synthesis name and tapped on whichever copy
       (the net or a buffer's output) passes nearest the spare, and each fix
       is budgeted from extracted slack, not from the 200 um bound (12.3).
     - The metal fix's report of added wire per tapped net; setup of
       ``tsa_final_m1`` at sign-off at every corner.
   * - MF-3
     - DROP_COUNT rule: a taken read needs ``reply_ready``, which is low while
       ``peak_valid`` is high, and a drop needs ``peak_valid``. A drop in the
       cycle of a clear can never occur, so the rule for it never acts and
       no test can reach it. The planned multiplexer for bit 0 is not needed.
     - moderate
     - 12.1 states that a taken read and a drop never share a cycle and
       gives the reachable rules before and after a read. Bit 0 takes an
       ``and2`` like the others (12.3).
     - Formal proof on the metal fix's formatter that no drop occurs in the
       cycle of a taken read; bench case of ``tsa_final_m1`` with reads
       around drops; ``equiv`` of ``tsa_final_m1``.
   * - MF-4
     - Spare cells: plain ``dfrbp_1`` spares would make the floorplan check's
       scan item fail (it allows no ``sg13g2_df*`` cell), on every database
       after the spare stage, and section 7 states that every flip-flop is a
       scan cell.
     - moderate
     - The spare flip-flop is the design's scan cell ``sdfrbpq_1`` with its
       inputs tied, on no chain (11.4). The checks count spare flip-flops
       apart from the chains.
     - Floorplan and scan checks of the final revision.
   * - MF-5
     - Spare cells: the floorplan check takes the netlist area from the scan
       stage's report, written before placement, so the 56% ceiling of the
       final revision would not see the spares (about 0.6 points).
     - minor
     - The spares count toward the ceiling (11.2), and the floorplan check
       adds the area of the spare cells in the database.
     - Floorplan check of the final revision (utilization item).
   * - LP-1
     - Low-power grade: a limit on ``power_mw`` alone leaves the measure
       open. At the slow corner (1.08 V) switching energy is about 0.81 of
       that at 1.20 V, so the unchanged base would read about 118 mW, and a
       window that ends before the first frame (about 1.8 us) would pass it
       outright.
     - serious
     - The locked limits state the measure: functional mode, typical
       corner, the whole workload run. The grade's configuration sets no
       window.
     - The command's power check of ``tsa_lp`` (``signoff/tsa_lp.toml``
       has no power window).
   * - LP-2
     - Low-power grade: a two-port delay line of 64 words with one address
       counter for both ports reads and writes one address on every edge.
       The datasheet defines no result and the kit's model returns the old
       word, so bench, gate simulation, equivalence and mutants would all
       pass.
     - serious
     - Each line states its word count N and read offset G with G mod N not
       0. No two-port macro is used (low-power specification, section 3).
       The banked line reads the bank that the next edge writes, G = 1 of
       4 banks (section 4).
     - ``make lp-formal``: each banked line equals a shift register, and a
       line that reads the bank being written fails on ``output_equal``.
   * - LP-3
     - Low-power grade: the power check weights an SRAM's energy by the
       product of correlated enable duties, so the base's banks read 3.6 mW
       against about 8.2 mW from the access counts, and a two-port line
       would read at about 40% of its energy.
     - moderate
     - Register file against SRAM is decided from Liberty energy times
       access counts, and the base's macro figure is stated as low
       (section 2.2).
     - ``flow/power_units.py`` on release-5's base run (3.10 against
       8.21 mW); the estimate table of section 3.
   * - LP-4
     - Low-power grade: word-gated register files on the lines of 128, 64,
       32 and 16 words add about 67,400 um² of read multiplexers and
       7,400 um² of word gates, 56.2% before decoders, over the 56% ceiling.
     - moderate
     - The area is derived before the RTL, and banked register files of
       four banks are chosen (about 13,000 um², 52.7%).
     - Floorplan check of ``tsa_lp`` (utilization item).
   * - LP-5
     - Low-power grade: no two-port macro fits the base's SRAM rows (a gap
       of 442.7 um inside the halos against 526.0 um for the 64 x 22). A
       macro in the logic band would close Metal1 to Metal4 across the
       transform's flow, the base grid straps only the single-port master,
       and the utilization measure subtracts six footprints.
     - moderate
     - The grade adds no macro, so it keeps the base's floorplan, grid and
       utilization measure.
     - ``[frozen]`` of ``tsa_lp`` (outline, pins, pin order, TopMetal1);
       ``make check-grid`` against the base.
   * - LP-6
     - Low-power grade: with each bank gate behind its stage gate, the tree
       builder balanced the doubly gated bank flops by delaying every other
       register. Delay buffers rose from 13 to 50, and the register clock
       arrival rose by 0.585 ns at the slow corner and 0.251 ns at the fast
       one, so a chip balanced against the base's models would lose about
       0.59 ns of the ``m_axis`` budget and miss hold on ``m_axis_tready``
       by 0.048 ns.
     - serious
     - Each bank gate takes the root clock and the stage's enable ANDed with
       its bank select, one gate deep like the stage gates. The edges are
       the same, since both latches sampled in the same low phase.
     - The proof with a free stage enable (``make lp-formal``); the tree of
       run lp-2 (16 delay buffers) and the clock latency of its sign-off
       run against the base's.
   * - LP-7
     - Low-power grade: Icarus rejects the bank read
       ``bank[read_bank][ROWS-1]`` with a variable index into a generate
       array, so the four-state check would fail at sign-off with the RTL
       not built.
     - moderate
     - The end word of each bank is assigned to ``bank_end`` in the bank
       loop, and the read register takes ``bank_end[read_bank]``.
     - ``make check-xprop`` on the grade's netlist and RTL, in CI.
   * - LP-8
     - Low-power grade: the timing of section 4.1 had the sign of the bank
       clock's offset wrong. After the tree the bank flops were clocked
       before the read registers, which exposed the read path on hold
       (+0.083 and +0.090 ns after the tree), and the path that limits setup
       is the read select from ``write_bank``, not the data.
     - minor
     - Section 4.1 is written from the tree and sign-off figures of run
       lp-2, with both paths.
     - Setup and hold of ``tsa_lp`` at sign-off at every corner and mode.
   * - LP-9
     - Low-power grade: the interface description said that ``ID`` gives
       the level and listed four levels, although the grade reads 0x7541
       like three others. The integration notes had no section on the
       grade, and the specification placed clock gates at unit enables only.
     - minor
     - ``ID`` is described as giving the register map, with the grade's
       row. The integration notes gain a section on the grade, and the
       specification names its bank gates (9.6).
     - Bench ``ID`` reads, unchanged; the documents.

2. Figures Recomputed
=====================

These budgets were recomputed and found sound: the SRAM read path
(about 1.2 ns left after 5% OCV, uncertainty and scan-flop setup), the port
budgets, the 21-cycle handoff, the fine pass within its hop, the static IR
drop, a clock tree of five levels at fanout 8, the circular neighbours of
bins 0 and 255, and scan chains kept per clock domain.

For the speed grade the following were recomputed at 6.666 ns and found
sound: the sample FIFO at 150/80 (ready loop of 89.2 ns, flush request seen
by the core within 20.0 ns), the one-period bounds of the crossings, the
port and scan budgets, the fine-pass events with their 15 added cycles, the
ready path of the skid buffer and the area arithmetic. The base RTL passes
all eleven bench runs at ``+period_ns=6.666``. The grace of 16 ready cycles
after a flush covers a full output path of eight records with 13. The
``xor2`` and ``xnor2`` pair of the demodulator's worst path runs from
3.801 ns, not from 4.025 ns, which is corrected in the plan.

For the spare cells and the metal fix the following were recomputed and
found sound: the spare count and share, the four tie holders per cluster,
the and2_1 load slope at the slow corner (4.335 ns/pF), the 200 um bound
(237 um before margin), the grid's worst flip-flop at 187.3 um of a
nominal cluster centre over 9,655 flip-flops, the two ID bits that differ,
and the cycle in which a read is taken, also during a flush. The wire
capacitance per micrometre and the fix's timing were not checked in that
review.

For the low-power grade the following were recomputed and found sound:
5,736 line flops and the banked counts (2,840, 1,432, 794, 410 and 218),
10.7 uW of a line flop's own power and 4.6 uW of tree, the banked lines'
costs of 11.2, 5.8, 3.4, 1.9 and 1.2 mW, the added 13,100 um² (52.70%),
the SRAM energies and weighting table, the banked line's output for a stage
clock that stops and restarts mid-line, for a flush and for a reset of
either domain, the proof's lack of assumptions, eleven bench runs, and
9,467 scan flops on nine chains with every gate's test enable on
``scan_en``.
