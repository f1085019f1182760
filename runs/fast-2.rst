..
   ==========================================================================
   fast-2.rst : speed grade RTL in simulation, proof and synthesis
   ==========================================================================

=====================================================
Run fast-2: Speed Grade RTL, Bench, Proof, Synthesis
=====================================================

1. Result
=========

The RTL of the 150 MHz speed grade is a patch on the base RTL
(``eco/tsa_fast.patch``), applied to a copy of ``rtl/`` and ``tb/`` with
``patch -p1 -F0`` as the final revision's patch is. It applies exactly and
leaves ``tb/tsa_tb.sv`` and ``tests/cases`` unchanged. It carries the four
fixes of the speed grade plan with the corrections of review rows FG-1 to
FG-4, and the assertions listed in section 3.

The eleven bench runs pass on the patched copy at 6.666 ns and at 7.272 ns
with every assertion active, and the spectrum interval is 256 cycles at
both periods. The formatter's six assertions and the record order are
proved on ``tsa_formatter`` alone, and the port fault of FG-3 fails the
proof on the order property. Synthesis gives 44,822 logic cells against the
base's 44,581, and 941,416.0 um² after scan replacement (52.88% by the
measure of specification 9.1) against the plan's estimate of 953,937 um²
(53.58%). The headline figures are given below.

=============================================  ================  ================
Figure                                         Base              Speed grade
=============================================  ================  ================
bench runs passed at 6.666 ns                  11 of 11          11 of 11
bench runs passed at 7.272 ns                  11 of 11          11 of 11
``spectrum_cycles`` (workload, both periods)   256.00            256.00
hops dropped in ``backpressure``               13                13
formatter proof (k-induction, depth 4)         ·                 pass
``port_head`` fault (must fail)                ·                 fails, step 5
logic cells after synthesis                    44,581            44,822
cell area after synthesis (um²)                809,305.2         821,653.9
cell area after scan replacement (um²)         925,351.3         941,416.0
scan flops                                     9,341             9,593
utilization, specification 9.1                 51.98%            52.88%
=============================================  ================  ================

2. Patch
========

The patch changes six files. Their changes are listed below.

==========================  ================================================================
File                        Change
==========================  ================================================================
``tsa_fine_demod.sv``       eight product registers (22 and 23 bits), pair sums, final sum
``tsa_fine.sv``             ``product_valid`` and ``product_last`` of three bits, the sums
                            add on ``product_valid[3]``, ``start_phase`` removed, the NCO
                            preloaded from ``freq`` in the ``start`` cycle
``tsa_fine_nco.sv``         ``preload`` input, table addressed by ``phase`` alone
``tsa_fine_cordic.sv``      ``x_shifted``, ``y_shifted``, ``angle`` and ``y_negative``
                            registered in the shift cycle, ``adding`` alternates the cycles
``tsa_formatter.sv``        port and skid registers, pop on ``occupied[0] && !skid_valid``,
                            both registers counted for admission and replies, six entries
``tsa.sv``                  handoff assertion requires ``nco_start`` at a count of exactly 20
==========================  ================================================================

In the formatter ``m_axis_tready`` reaches only the D inputs of
``port_data``, ``port_valid`` and ``skid_valid``. This was read from the
RTL of the patched formatter with Yosys (``read_slang --ignore-assertions``,
``prep``) by following ``m_axis_tready`` forward up to the first flop. The
cone holds ``port_load`` and the D nets of those three registers, and no
output port.

3. Assertions
=============

The assertions of the patch are listed below. Each was active in every
bench run of section 4, and none failed.

======================  ================================================================
File                    Assertion
======================  ================================================================
``tsa.sv``              ``nco_start`` exactly at handoff count 20 while armed
``tsa_fine.sv``         no ``start`` while the previous pass is neither recorded nor
                        flushed
``tsa_fine.sv``         128 products added between ``start`` and ``sum_done``
``tsa_fine_nco.sv``     ``preload`` never with ``load`` or ``step``
``tsa_fine_cordic.sv``  ``done`` 29 cycles after ``start``, ``step`` advances only after
                        an add cycle
``tsa_formatter.sv``    ``record_held``: a stalled record holds until its transfer
``tsa_formatter.sv``    ``skid_behind``, ``skid_kept``: skid only with the port full, no
                        pop while it is full
``tsa_formatter.sv``    ``records_counted``: popped less sent equals
                        ``port_valid + skid_valid``
``tsa_formatter.sv``    ``records_bounded``: FIFO, port, skid and promised at most eight
``tsa_formatter.sv``    ``fifo_bounded``: no write to a full FIFO of six
======================  ================================================================

Each assertion was shown to fire on a fault of its own. Five one-line
mutants of the patched copy were run through the eleven runs at 6.666 ns
from a scratch folder, and the results are given below. The mutants were
not kept.

=================================================  =======================================
Mutant                                             Result
=================================================  =======================================
handoff counter starts at 2 (one cycle longer)     every run fails, ``tsa.sv`` assertion
``adding`` held high (no shift cycle)              every run fails, ``done`` after 16 cycles
``sum_done`` from ``product_valid[2]``             every run fails, 127 products
``preload`` from ``nco_start``                     every run fails, NCO assertion
port register fed from the FIFO head               ``backpressure`` fails (bench, 2 errors),
                                                   no assertion fires
=================================================  =======================================

The last line repeats the finding of FG-3, because the formatter's counting
assertions hold on that fault. A monitor bound into the formatter, also
not kept, counted at 6.666 ns one skid fill with one skid transfer to the
port in ``backpressure`` and one fill without a transfer in ``core_reset``.
No other run filled the skid. ``backpressure`` reached six FIFO entries and
eight records in use and promised, and no run more.

A second scratch monitor, bound into ``tsa_fine``, measured each pass from
``start`` to its record at 6.666 ns on both revisions. The longest pass and
the closest starts of each revision are given below.

=====================================  ============  ============
Figure                                 Base          Speed grade
=====================================  ============  ============
pass without retried reads (cycles)    150           165
longest pass, ``stalls`` (cycles)      161           176
closest starts, every run (cycles)     256           256
margin before the next start           95            80
=====================================  ============  ============

These are the events S + 150 + r and S + 165 + r of the plan with r = 11,
and the margin of 80 cycles is that of FG-4.

4. Bench
========

The bench is ``tb/tsa_tb.sv`` unchanged, built with the sign-off command's
Verilator flags by ``tests/run_bench.py`` and run with each run's plusargs
and ``+period_ns``. The copy and its description were made as follows::

    cp -r rtl tb COPY/src
    patch -d COPY/src -p1 -F0 --no-backup-if-mismatch < eco/tsa_fast.patch
    python3 eco/design_fast.py COPY/src > COPY/design.json
    python3 tests/run_bench.py --design COPY/design.json --out COPY/bench_6666
    python3 tests/run_bench.py --design COPY/design.json --period 7.272 --out COPY/bench_7272
    python3 tests/run_bench.py --design design.json --period 6.666 --out BASE/bench_6666
    python3 tests/run_bench.py --design design.json --out BASE/bench_7272

The patch log holds six ``patching file`` lines and no offset or fuzz. The
results of the patched copy are given below. Each run ended with
``BENCH PASS`` and no assertion message at both periods.

================  ===========  ===========  ==========================================
Run               6.666 ns     7.272 ns     Records received at 6.666 ns (peak, fine,
                                            reply)
================  ===========  ===========  ==========================================
workload          pass         pass         41, 41, 0
tones             pass         pass         85, 85, 0
flat              pass         pass         19, 19, 0
sweep             pass         pass         80, 80, 0
config            pass         pass         48, 48, 34
stalls            pass         pass         39, 39, 4
backpressure      pass         pass         19, 19, 5 (13 hops dropped)
core_reset        pass         pass         20, 16, 28
ddc_reset         pass         pass         278, 233, 6
resets            pass         pass         16, 11, 12
pingpong          pass         pass         37, 37, 0
================  ===========  ===========  ==========================================

The base RTL passes the same eleven runs at both periods. Every run
receives the same records as the base at the same period, except
``ddc_reset``, which receives 233 fine records against the base's 237 at
6.666 ns and 217 against 220 at 7.272 ns. The fine pass is 15 cycles
longer, so a flush of a ``clk_ddc`` reset finds more passes in flight and
suppresses their records, which the bench accepts as flushed.

5. Proof of the Formatter
=========================

``tests/formal/tsa_formatter_skid.sby`` reads the patched formatter into
the harness ``tests/formal/tsa_formatter_order.sv``. Every input is free,
``m_axis_tready`` included, and the first cycle is a reset. The harness
numbers the records written to the FIFO and those sent on ``m_axis`` and
tracks the record written while its free input ``mark`` is high, so the
solver may choose any n. ``order_held`` requires the n-th record sent to
be the n-th written. The two checks of the base formatter state what the
fine stage and the peak search deliver, so they are removed from this task
and left to simulation. The command and its results are given below::

    bash tests/check_formatter_skid.sh COPY/src/rtl FOLDER

=====================  ==================================  ===================================
Task                   Mode                                Result
=====================  ==================================  ===================================
``order``              prove, k-induction, depth 4         pass, six formatter assertions and
                                                           ``order_held``
``port_head``          bmc, depth 12, mutant               fails ``order_held`` at step 5
=====================  ==================================  ===================================

The ``port_head`` mutant is made by ``sed`` from the patched formatter and
must differ in one line. Its task leaves out the harness's three queue
invariants, so that it fails on the record sent and not on the record lost
one cycle earlier. A mutant that counts only the FIFO entries for admission
was also tried from a scratch folder and fails ``fifo_bounded`` at step 10,
which confirms the six entries of FG-2.

6. Synthesis
============

The patched copy was synthesized with ``flow/synth.tcl`` and the scan
stage with ``flow/scan.tcl``, and the base again with the same tools for a
reference::

    env RUN_DIR=FOLDER DESIGN_JSON=COPY/design.json TMPDIR=/tmp yosys -c flow/synth.tcl
    env RUN_DIR=FOLDER TMPDIR=/tmp openroad -no_init -exit flow/scan.tcl

The synthesis target is the 7,272 ps of ``flow/config.tcl``, because the
speed grade's settings at 6,666 ps are not yet written. The base synthesis
gave its recorded 44,581 logic cells and 809,305.2 um² again. The figures of
``reports/synth_cells.rpt`` by unit are given below.

==================  ===========  ===========  ========  ========  ==============  ==============
Unit                Logic, base  Logic,       Flops,    Flops,    Area, base      Area, grade
                                 grade        base      grade     (um²)           (um²)
==================  ===========  ===========  ========  ========  ==============  ==============
``tsa_fine``        9,501        9,845        419       671       111,652.2       124,021.5
``tsa_formatter``   3,176        3,149        605       605       53,603.6        54,472.1
``tsa_peak``        3,452        3,423        464       464       51,085.2        50,733.0
``tsa_fft``         20,591       20,544       6,664     6,664     467,323.7       466,786.7
other units         7,861        7,861        1,189     1,189     125,640.4       125,640.4
total               44,581       44,822       9,341     9,593     809,305.2       821,653.9
==================  ===========  ===========  ========  ========  ==============  ==============

The peak search and the transform are untouched, so their changes of
about 0.1% are synthesis noise. The fine stage gained 252 flops against
the plan's 244. The products took 176 flops (the low products keep 22
bits, since their coefficient halves are not negative), the pair sums 3,
the flags 2, the CORDIC 69 (``y_negative`` is merged with
``y_shifted[26]``, and two bits of ``angle`` are constant), and
``start_phase`` gave up 9. Yosys also turned the quarter-wave table behind
``phase`` into a ROM and moved the address register into its read port,
which adds 11 flops (``u_nco/direct``). The formatter's flops are
unchanged, because the 130 of the port and skid registers replace the 128
of entries 6 and 7 and two ``occupied`` bits.

The ROM read register changes the NCO's paths from those the plan
estimated. The lookup of ``direct`` now follows the D logic of ``phase``
(the preload select, the enable by ``nco_start`` or a step and
``phase + increment``) and ends at ``u_nco/direct``, while the negation
moves into the next cycle. The select is thus still ahead of a lookup, and
the placement run must judge this path.

After scan replacement the speed grade takes 941,416.0 um², 16,064.7 um²
more than the base. The plan estimated 28,586 um² and 953,937 um² (53.58%).
The measure of specification 9.1 gives 941,416.0 / 1,780,248.6 = 52.88%,
under the limit of 56.00%. The logic cells grew by 241 against the plan's
850.

7. Not Checked
==============

The following was not run:

- placement, clock tree, routing and sign-off of the patched copy, so the
  timing of the four groups, of the NCO's ROM read path (section 6) and
  of the ready path is not known
- synthesis at 6,666 ps, which needs the speed grade's settings
- the four-state check (``make check-xprop``) of ``port_valid`` and
  ``skid_valid`` and the sign-off command's mutant run on the patched RTL
- a Makefile target that applies the patch under ``build/tsa_fast``, and a
  run of ``tests/check_formatter_skid.sh`` from it
