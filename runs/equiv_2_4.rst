Release 2.4: equivalence of the gated RTL with release 2.3
----------------------------------------------------------

Release 2.4 adds load enables to ``arq_cfg_core``, ``arq_carrier`` and
``arq_ackmerge`` so that synthesis maps them to clock gates. ``make equiv-gating``
extracts release 2.3's ``rtl/`` from commit 2838953 and proves each module that
differs from it sequentially equivalent with eqy. Registers and ports are the
only names that the two designs share, and each partition is proved by the sby
strategy at depth 2 with smtbmc and yices. It was run twice: with 4 jobs on the
``rtl/`` of commit ceb2da4 (the first trial's ten groups, scripts of commit
a877d27), and with 4 jobs on the ``rtl/`` of commit 3ff8e9f, which adds
``event_select`` and ``decide_select`` and is the ``rtl/`` of release 2.4. All
five proofs pass in both runs.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - proof
     - W
     - partitions proved
     - run time, ceb2da4 (s)
     - run time, 3ff8e9f (s)
   * - ``arq_ackmerge``
     - 96
     - 558 of 558
     - 156
     - 182
   * - ``arq_ackmerge``
     - 112
     - 638 of 638
     - 193
     - 209
   * - ``arq_ackmerge``
     - 128
     - 718 of 718
     - 235
     - 276
   * - ``arq_carrier``
     -
     - 89 of 89
     - 16
     - 15
   * - ``arq_cfg_core``
     -
     - 50 of 50
     - 9
     - 9

The first way of gating the two decoded event copies kept a copy of the event
slot's index in ``arq_ackmerge`` and loaded on a seven-bit compare with it. Its
proof failed at ``event_select`` and ``decide_select`` in the base case, because
the proof starts from any state of the shared registers, and the index copy,
which release 2.3 does not have, can then disagree with the decoded copy. The
RTL of commit 3ff8e9f compares the full decoded width instead.

``make equiv-gating-fails THREADS=3`` on the tree of commit 1f3ffe9 (``rtl/`` as
in 3ff8e9f) applied each wrong enable of ``tests/cases/equiv_faults.txt`` to a
copy of ``rtl/`` and ran its module's proof once, ``arq_ackmerge`` at W = 96 only.
Each proof failed at the register that the list names. The same target also
showed that a missing release commit, a changed module without a proof set-up
(``arq_crc32`` with one line added) and an edit that matches no line each stop
the check with a failure.

.. list-table::
   :header-rows: 1
   :widths: 18 42 25 15

   * - module
     - wrong enable
     - partitions not proved
     - run time (s)
   * - ``arq_cfg_core``
     - counter loads on bit 0 of its step only
     - ``g_counter.0`` to ``g_counter.10``, induction step
     - 14
   * - ``arq_ackmerge``
     - ``busy`` loads without ``giveup_valid``
     - ``busy``, base case
     - 232
   * - ``arq_carrier``
     - ``timeout_cycles`` compares the low byte of each carrier only
     - ``timeout_cycles`` of carriers 0 to 3, base case
     - 22
   * - ``arq_ackmerge``
     - ``decide_select`` compares bit 0 only
     - ``decide_select``, base case
     - 210

Not covered
~~~~~~~~~~~

The clock gate cell is read as a black box. The enables of the gates already in
release 2.3 reach it on nets whose names yosys generates, and the proofs compare
them under those names, which matched in these runs but could shift with a
larger change. The asynchronous resets are modelled as synchronous. The wrong
enables were not run at W = 112 and 128. A failed induction step alone does not
tell a real difference from an unreachable state, and the counter fault failed
only there.
