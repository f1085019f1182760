..
   ==========================================================================
   signoff-f1.rst : first complete sign-off run of the final revision
   ==========================================================================

==========================================================
Run signoff-f1: Final Revision, First Sign-off Run, Failed
==========================================================

1. Result
=========

``signoff run signoff/tsa_final.toml --record -j 11`` ran on the synthesis
netlist, repaired database and GDS of route-f2 (commit b9db270 with the
floorplan check fix). All checks that finished passed except ``rtl``. The
run was stopped after ``ir``, before DRC and LVS ended, to run again with the
cause fixed. The command printed these lines:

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

Setup was +0.131 ns (func, slow) and hold +0.024 ns (func, fast). The
running-maximum compare, which is now the compare of the ranked list, had
+1.064 ns (``u_peak/rank_power[120]``). The boundary comparison passed
(``frozen``, which compares pins, pin order, outline and the TopMetal1 layer
against the database of route-7).

2. Cause and fix
================

Each update of the ranked list sets the valid bit of entry 0, and nothing
clears it. The flop has no reset, so synthesis takes its unknown power-up
value as 1 and removes it. The register in the RTL is then compared from any
start value, and a 0 in it changes the next state of the list. The netlist
and the RTL differ only in the power-up value of that bit, which no reset
defines in either.

The sign-off configuration lists ``u_peak.rank_valid[0]`` under
``[[retimed]]`` with that reason, and the registers it feeds rest on the
random runs of the command. The RTL was not changed.

3. Mutants
==========

The mutant check passed (96.7% and 90%) with three survivors. Two are the
control mutants 101 (``product_valid`` stuck at 1) and 106 (valid term of
entry 0 stuck at 0), which ``make check-final-mutants`` proves invisible at
the outputs of the peak search. The third, 28, holds the fine record of the
formatter back from a cycle with a second-peak record (``!second_valid``
stuck at 0 in ``fine_take``). It can change the output only if a fine record
and a second-peak record arrive in the same cycle. The second-peak record of
a frame comes 32 cycles after its last bin and its fine record at least 128
cycles later, within its hop, so the two never meet. No test or proof covers
this argument.
