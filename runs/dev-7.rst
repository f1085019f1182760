..
   ==========================================================================
   dev-7.rst : the five levels laid out again after the sample FIFO fix
   ==========================================================================

=========================================
Run dev-7: The Five Levels Laid Out Again
=========================================

1. Purpose
==========

Commit 1cbbbf3 takes the reset off ``input_valid`` in
``rtl/tsa_sample_fifo.sv``, the write enable of the sample FIFO's memory
and of both its pointers. With the asynchronous clear, a reset of
``rst_ddc_n`` just before a ``clk_ddc`` edge could reach the pointer flops
before the entry's flops, publish an entry that was not written, and give
the running core a stale word, a configuration write among them. The same
RTL is in all five levels, so every level is laid out again from synthesis
on a new machine with an empty ``build/``, with ``make -j 2 signoff``.

``make check-sample-fifo-reset`` (commit 7d0808b) fails on the old FIFO at
step 44 (assertion ``fresh_entry``): the write pointer moves on over a slot
whose flops saw the enable low, and the core takes the slot one cycle before
the flush request reaches it. With the fix it passes to its bound of 64
steps (2 min 15 s).

2. Builds
=========

Four builds were started. The third gave three levels to GDS, and the
fourth, which changed only the repair stage, gave the other two.

===============  =========  ================================================================
Build            Commit     Outcome
===============  =========  ================================================================
first            1cbbbf3    base and final revision to GDS; speed grade's repair stage left
                            a slew 2.9% over its limit; low-power grade's repair stage
                            stopped on RSZ-0074 at -0.234 ns
second           7d0808b    placement and tree databases equal to the first build's; the
                            final revision's route stage crashed (signal 11)
third            cfbcb6d    base, speed grade and low-power grade to GDS; the final
                            revision's repair stage stopped on RSZ-0074 at -0.057 ns, so
                            neither it nor the metal fix was built
fourth           d4db01f    repair stage in rounds: the final revision to GDS at +0.014 ns
                            on its extraction, the metal fix on it; the speed grade and
                            the low-power grade repaired to the third build's databases
===============  =========  ================================================================

The first build's flow timing after the finish stage, before the repair
stage:

==============  ==============  ===============  =====================================
Level           Setup (ns)      Hold (ns)        Repair stage
==============  ==============  ===============  =====================================
``tsa``         +0.242          +0.055           none (the base has none)
``tsa_final``   +0.209          +0.056           setup 0.050 ns, repaired
``tsa_fast``    +0.050          +0.058           slew 0.612 ns against 0.595 ns left
``tsa_lp``      -0.058          -0.005           stopped, -0.234 ns extracted
==============  ==============  ===============  =====================================

3. Causes and fixes
===================

The low-power grade's worst path, ``u_fine/u_cordic/step[0]`` to
``u_fine/u_cordic/y[3]``, ran through 28 ``rebuffer`` cells (buf_1) in
series, about 3.4 ns, which the route stage's setup repair had strung on
the global-route estimate:

.. code-block:: text

   ^ _59728_/Y (sg13g2_o21ai_1)      4.438
   ^ rebuffer12260/X (sg13g2_buf_1)  4.645
   ...
   ^ rebuffer12233/X (sg13g2_buf_1)  7.854
   -0.234   slack (VIOLATED)

The repair stage then stopped in sizing on a net whose global route did not
join its pins (RSZ-0074). The second build removed chained rebuffer cells
after that repair, as placement and the tree stage do (``flow/chains.tcl``).
The base and the speed grade passed that step, but the final revision's
route stage crashed in ``GlobalRouter::removeNet`` while removing its 51
chained cells with the global routes loaded. From cfbcb6d the route
stage's setup repair sizes, swaps and clones and inserts no buffer.

The speed grade's repair stage found 2 slew violations but
``repair_design``, which reads no routed wire (EST-0027), changed nothing.
The pin was ``u_window_store/u_bank[2].u_sram/u_macro/A_DIN[28]``, 460 um
from its buf_2 driver. The repair stage now sizes the driver of each pin
still over its limit one step up. On a copy of the first build's database
it replaced ``place8175`` by a buf_4, and the slew headroom went from -2.9%
to +11.8% on the new extraction, with setup +0.130 ns and hold +0.033 ns.

In the third build the repair stage gave these figures on its own
extraction:

==============  ==============  ===============  =====================================
Level           Setup (ns)      Hold (ns)        Repair stage
==============  ==============  ===============  =====================================
``tsa``         +0.277          +0.012           none (flow's figures after finish)
``tsa_final``   -0.057          +0.058           stopped on RSZ-0074, 4 endpoints
``tsa_fast``    +0.161          +0.030           a slew of -3.1% mended by sizing
``tsa_lp``      +0.079          +0.030           hold 0.021 ns, one buffer
==============  ==============  ===============  =====================================

Without buffering in the route stage's repair, the final revision's
``u_fine/u_demod/real_high[20]`` missed by 0.057 ns. Drivers such as
``place9035`` (11 pins) are listed over the fanout limit of 8 by OpenSTA,
which counts antenna diodes; without the diodes none is over, as sign-off
counts. The repair stage's setup repair then stopped where the router's
tree of a net does not reach its loads (net ``_17249_``), as the first
build's low-power grade did.

The fourth build changed the repair stage alone (commit d4db01f); the
other stages' databases are the third build's. Trials on copies of the
final revision's database gave:

=====================================================  ===============================
Trial                                                  Outcome
=====================================================  ===============================
fresh global route of the whole block before repair    the same RSZ-0074 on ``_17249_``
placement estimate loaded, then the SPEF again          the same RSZ-0074
net and driver held, repair again                      -0.065 ns extracted
``remove_buffers`` on the net's buffer, fresh session  +0.013 ns estimated
=====================================================  ===============================

The net's driver ``_57062_`` (nand3_1) feeds ``place7654`` (buf_2) and two
gates; the buffer costs 0.211 ns on the worst path, and the repair's
buffer removal is the move that read the broken tree. The stopped repair
had already swapped pins, and its estimates of the edited nets read up to
0.16 ns better than the extraction that followed. The repair stage now:

- holds such a net and its driver and repairs again;
- removes the net's buffers that feed a path short of the margin in the
  next round, before the global routes load, with the placement estimate
  (with the last round's routes loaded the removal stopped on GRT-0703);
- judges every round on the extraction of the database it wrote, and
  repairs again, up to five rounds, while a sign-off limit is unmet;
- adds the last round's estimate error to the next round's setup margin.

The final revision's repair stage in the fourth build:

=====  ===============  =========================  ===================  ==========
Round  Setup margin     Work                       Estimate after (ns)  Extracted
=====  ===============  =========================  ===================  ==========
1      0.050 ns         net held, 1 resized, pins  +0.031               -0.065 ns
2      0.147 ns         ``place7654`` removed      +0.142               -0.016 ns
3      0.208 ns         2 resized, pins swapped    +0.184               +0.014 ns
=====  ===============  =========================  ===================  ==========

Hold stayed at +0.058 ns, and 109 nets were routed again with no router
violation or antenna net. The speed grade's and the low-power grade's
repair stages, run again with the new script, gave their third-build
databases bit for bit.

The placement and tree stages of the second build, whose scripts had only
been moved into a shared procedure, gave the first build's databases again
(their successors were not rebuilt).

4. Sign-off
===========

The sign-off command first ran on the third build's databases of the three
levels that reached GDS, each with its own ``--out``:

==============  ================================================================  =========  ========  ========
Level           Verdict                                                           Setup      Hold      Power
==============  ================================================================  =========  ========  ========
``tsa``         SIGNOFF PASS tsa: 30 passed                                       +0.045 ns  +0.051 ns 147.06 mW
``tsa_lp``      SIGNOFF PASS tsa_lp: 31 passed                                    +0.079 ns  +0.030 ns 83.63 mW
``tsa_fast``    SIGNOFF FAIL: 30 passed; failed: record                           +0.161 ns  +0.030 ns 160.57 mW
==============  ================================================================  =========  ========  ========

The first runs of the base and the low-power grade failed only ``record``:
884 excepted endpoints against 888 recorded (908 against 900 in the
low-power grade), since ``input_valid`` lost its reset pin. A ``--record``
run of the figures' checks wrote their rows into ``runs/signoff.csv``, and
the second full runs above passed. The speed grade failed ``record`` the
same way (890 against 894). A ``--record`` run wrote its rows, and its
second full run gave SIGNOFF PASS tsa_fast: 31 passed (commit d275983).

After the fourth build, ``make -j 2 signoff SIGNOFF_JOBS=4 SIGNOFF_LEVELS=3``
ran at commit e04d013 on the five levels' databases, which it did not
rebuild except for the final revision's GDS and the metal fix. The
``--record`` runs of the final revision and the metal fix ran beside it,
since their rows were dev-6's:

==================  ================================================================  =========  ========  =========
Level               Verdict in ``make signoff``                                       Setup      Hold      Power
==================  ================================================================  =========  ========  =========
``tsa``             SIGNOFF PASS tsa: 30 passed                                       +0.045 ns  +0.051 ns 147.06 mW
``tsa_final``       SIGNOFF PASS tsa_final: 31 passed                                 +0.014 ns  +0.058 ns 150.37 mW
``tsa_fast``        SIGNOFF PASS tsa_fast: 31 passed                                  +0.161 ns  +0.030 ns 160.57 mW
``tsa_final_m1``    SIGNOFF FAIL: 30 passed; failed: record                           +0.012 ns  +0.058 ns 150.38 mW
``tsa_lp``          SIGNOFF PASS tsa_lp: 31 passed                                    +0.079 ns  +0.030 ns 83.62 mW
==================  ================================================================  =========  ========  =========

The final revision's rows were written before that run's ``record`` check
read them. The metal fix's run read the old rows and failed ``record``
alone (synthesized cells, area, wire length and excepted endpoints); its
full run after the ``--record`` run, with its own ``--out``, gave
SIGNOFF PASS tsa_final_m1: 31 passed. ``make signoff`` ended NOT PASSED with 2 failed: the metal fix's level run (``record``, above) and
``views_check_tsa``: in shift mode at the slow corner the Liberty model of ``rst_core_n`` reads 0.0217 ns pessimistic against the block, over the check's bound of 0.020 ns (``wrapper_shift_slow``); the other 30 items passed. The cause was not traced in this run. Every other own check passed.
The stage hashes of the five levels became the record that a release must
repeat (``runs/stages/dev-7_*.sha256``, commit e04d013).

5. Not done
===========

No release run has rebuilt dev-7 from a clean clone with an empty
``build/``, so no release tag holds the current RTL, and the rebuild of the
databases to dev-7's stage hashes is not shown. The setup slack of the
final revision (+0.014 ns) and the metal fix (+0.012 ns) is thin. The base's
shift-mode slow model of ``rst_core_n`` fails its accuracy bound by 1.7 ps
(section 4) and is open.
