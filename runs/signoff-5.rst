..
   ==========================================================================
   signoff-5.rst : base revision again in full, updated limits
   ==========================================================================

=====================================================
Run signoff-5: Base Revision with the Updated Limits
=====================================================

1. Result
=========

The limits files were updated for the closure of the final revision. In
both levels they gained a comment on ``cells`` (the ceiling basis of the
size check) and the frozen outline as a goal on ``die_area_um2``. The base
revision was judged again in full with them, on the same routed database as
signoff-4 (route-7), from a work tree at commit d90fd2b. The command was
``signoff run signoff/tsa.toml -j 6 --out build/signoff/base-5``. It ran
every group, both modes, all corners, DRC and LVS, and compared its figures
with ``runs/signoff.csv`` (written by signoff-4). It took 3,826 s, most of
it in the DRC deck. The output contained these lines:

.. code-block:: text

   PASS  goals        3 of 3 items passed
         bench_spectrum_cycles  256 (at most 256)
         die_area_um2/min       2.1674e+06 (at least 2.166e+06)
         die_area_um2/max       2.1674e+06 (at most 2.169e+06)
   PASS  record       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3826 s
   SIGNOFF PASS tsa: 30 passed; not applicable: frozen, rebuilt, levels, faults

2. Figures
==========

All figures equal those of signoff-4, because the database and the RTL are
the same. They include setup +0.190 ns (func, slow), hold +0.061 ns (func,
fast), 0 DRC markers, LVS clean, 145.6 mW and 47,159 synthesized cells
against a size bound of 93,000. The project row ``limits_cells`` of
``signoff/pending`` was cleared, because the locked ``cells`` now states
that it is the ceiling basis and not the planned size.

The running-maximum compare has +2.616 ns at sign-off, against +2.784 ns
after placement (place-6). It is read from the slow-corner timing of the
functional mode in this run, as the worst setup slack of an endpoint
``u_peak/max_power*``.

3. Mutants
==========

The mutant check ran within this run on the command's parallel runner (six
cores) and passed (100% and 95%, survivor 98 as before), as did a mutants
run alone with four cores (``--only mutants -j 4``, 276 s). The failure to
start a bench script seen once in an earlier clean-clone run did not recur.
