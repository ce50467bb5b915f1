Mutant 28: the own equivalence proof
------------------------------------

Mutant 28 of the default draw holds bit 7 of ``behind`` at 0 in the
``rotate_sum`` subtraction of ack channel 3 (``rtl/arq_ackmerge.sv`` line 212).
At W = 96 it cannot change an output. A ``behind`` of 128 or more either has a
bit above bit 7 set, which empties ``high_mask``, or leaves ``first`` at 32 or
more against a count of at most 96, which empties ``low_mask``. The placed field
is then zero, and a zero field spreads to no slot whatever its rotation. The
sign-off command counts the mutant as a survivor because its proof stops at the
time limit.

``make proof-mutant28`` runs ``scripts/proof_mutant28.py``. It writes the mutant
as a copy of ``rtl/arq_ackmerge.sv`` in its build folder (the edited line and the
module line must each match exactly once), elaborates both copies alone at
``BLOCK_WINDOW`` = 96 with the clock gate's latch model
(``scripts/sg13g2_slgcp_1.v``), and exposes every register and latch as a port.
A generated miter drives both copies from the same inputs and holds reset for
four steps of the global clock, with ``clk`` toggling so that every gate latch
opens. After that the inputs, the clock and the reset are free. The property
is the conjunction of these terms:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - term
     - reason
   * - every output equal
     - the claim itself
   * - every register and latch equal, except ``g_place[3].rotate_q``
     - makes the property close to inductive
   * - ``g_place[3].rotate_q`` equal, or ``g_place[3].field_q`` zero
     - the one state that the mutant may change
   * - ``next_slot`` and ``base_slot`` below 96
     - bounds the count at W, which the masks depend on

Each term is proved, not assumed, so a wrong term can only fail the check. sby
runs in prove mode with ``multiclock on`` and two engines, abc pdr for the proof
and smtbmc with yices (depth 12), whose base case finds a counterexample early.
An index above 95 reads as x, so ``$shiftx`` is mapped and undefined bits are set
to 0 in both copies alike. Otherwise each copy draws its own value and the
check fails at step 4 (``owner_attempt`` at ``check_slot`` = 96).

Results
~~~~~~~

All runs were on the ``rtl/`` of commit d5dfd6b, with at most four solver
processes on the machine.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - formulation
     - time (s)
     - result
   * - outputs only, 54 assertions, abc pdr
     - 1500
     - time limit, 4 of 54 outputs proved, frame 14
   * - all states, one assertion each, abc pdr
     - 330
     - stopped at frame 5, no assertion proved
   * - all states, one assertion each, smtbmc k-induction depth 10, reset 6 steps
     - 950
     - base case passed, induction step at 8 still open when stopped
   * - all states, conjunction, abc pdr, no time limit
     - 1200
     - stopped at frame 5 with 7,809 clauses
   * - all states, conjunction, ``clk`` toggling every step, k-induction depth 6
     - 1900
     - base case passed, induction step open after 15 minutes when stopped
   * - ``make proof-mutant28 THREADS=4`` (the target as committed)
     - 306
     - ``FAIL: no result within 300 s``, pdr at frame 4, base case at step 10

The check is undecided, so it fails, and the mutant stays a survivor in
``signoff/pending``. The base case found no difference within 10 steps of the
global clock after reset, which is weak evidence only.

``make proof-mutant28-fails THREADS=4`` passed in 58 s:

.. code-block:: text

   proof_mutant28_unmatched: rejected as expected
   proof-mutant28: FAIL: 'missing first = {1'b0, behind[7:0]} - {1'b0, count};' matches 0 places of .../rtl/arq_ackmerge.sv, not exactly one
   proof_mutant28_first_bit7: rejected as expected
   proof-mutant28: FAIL: counterexample: g_place[3].field_q of the two copies differs at step 7 of the global clock (50 s), ...

The bad mutant (``tests/cases/mutant28_first_bit7.txt``) holds bit 7 at 0 in the
``first`` subtraction of the same channel, so an ack 128 or more behind places
its bitmap. The base case found the counterexample, at the field register one clock edge
before the spread. pdr alone found none in 300 s.

Not tried: the gate latches replaced by load enables, which would remove the
sampled copies of every register that ``multiclock on`` adds, and a proof of
the two range terms on the original module alone, assumed in the miter.
