..
   ==========================================================================
   signoff-f1.rst : first complete sign-off run of the final revision
   ==========================================================================

==========================================================
Run signoff-f1: Final Revision, First Sign-off Run, Failed
==========================================================

1. Result
=========

``signoff run signoff/tsa_final.toml --record -j 11`` ran on route-f2's
synthesis netlist, repaired database and GDS (commit b9db270 with the
floorplan check fix). Every check that finished passed except ``rtl``. The
run was stopped after ``ir``, before DRC and LVS ended, to run again with the
cause fixed.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 413 s
   PASS  slack        39 of 39 items passed, 251 s
   PASS  gatesim      24 of 24 items passed, 441 s
   PASS  mutants      2 of 2 items passed, 456 s
   FAIL  rtl          5 of 6 items passed, 689 s
         fail registers: 61 of 9754 registers' next states differ from the RTL:
         u_peak.rank_index[0], u_peak.rank_index[10], ... and 56 more
         note: 1 registers of the RTL have no partner: u_peak.rank_valid[0]
         note: every difference comes through those registers: rebuild if the RTL
         changed; if synthesis moved or recoded them, keep their names or list
         them in [[retimed]] (signoff help logic)

Setup was +0.131 ns (func, slow) and hold +0.024 ns (func, fast); the
running-maximum compare, now the ranked list's, had +1.064 ns
(``u_peak/rank_power[120]``). The boundary comparison (``frozen``: pins, pin
order, outline and the TopMetal1 layer against route-7's database) passed.

2. Cause and fix
================

Every update of the ranked list sets entry 0's valid bit, and nothing clears
it. The flop has no reset, so synthesis takes its unknown power-up value as 1
and removes it. The RTL's register is then compared from any start value,
and a 0 there changes the list's next state. The netlist and the RTL differ
only in that bit's power-up value, which no reset defines in either.

The sign-off configuration lists ``u_peak.rank_valid[0]`` under
``[[retimed]]`` with that reason, so the registers it feeds rest on the
command's random runs. The RTL was not changed.

3. Mutants
==========

The mutant check passed (96.7% and 90%) with three survivors. Two are the
control mutants that ``make check-final-mutants`` proves invisible at the
peak search's outputs (101, ``product_valid`` stuck at 1; 106, entry 0's
valid term stuck at 0). The third, 28, holds the formatter's fine record
back from a cycle with a second-peak record (``!second_valid`` stuck at 0 in
``fine_take``). It can change the output only if a fine record and a
second-peak record arrive in the same cycle. A frame's second-peak record
comes 32 cycles after its last bin and its fine record at least 128 cycles
later, within its hop, so the two never meet; no test or proof covers this
argument.
