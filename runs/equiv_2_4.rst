Release 2.4: equivalence of the gated RTL with release 2.3
----------------------------------------------------------

Release 2.4 adds load enables to ``arq_cfg_core``, ``arq_carrier`` and
``arq_ackmerge`` so that synthesis maps them to clock gates. ``make equiv-gating
THREADS=4`` was run on the ``rtl/`` of commit ceb2da4, with the scripts of commit
a877d27. It extracts release 2.3's ``rtl/`` from commit 2838953 and proves each
module that differs from it sequentially equivalent with eqy. Registers and ports
are the only names that the two designs share, and each partition is proved by
the sby strategy at depth 2 with smtbmc and yices, 4 jobs at a time. All five
proofs pass.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20

   * - proof
     - W
     - partitions proved
     - run time (s)
   * - ``arq_ackmerge``
     - 96
     - 558 of 558
     - 156
   * - ``arq_ackmerge``
     - 112
     - 638 of 638
     - 193
   * - ``arq_ackmerge``
     - 128
     - 718 of 718
     - 235
   * - ``arq_carrier``
     -
     - 89 of 89
     - 16
   * - ``arq_cfg_core``
     -
     - 50 of 50
     - 9

``make equiv-gating-fails THREADS=4`` then applied each wrong enable of
``tests/cases/equiv_faults.txt`` to a copy of the same ``rtl/`` and ran its
module's proof once, ``arq_ackmerge`` at W = 96 only. Each proof failed at the
register that the list names. The same target also showed that a missing release
commit, a changed module without a proof set-up (``arq_crc32`` with one line
added) and an edit that matches no line each stop the check with a failure.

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
     - 9
   * - ``arq_ackmerge``
     - ``busy`` loads without ``giveup_valid``
     - ``busy``, base case
     - 151
   * - ``arq_carrier``
     - ``timeout_cycles`` compares the low byte of each carrier only
     - ``timeout_cycles`` of carriers 0 to 3, base case
     - 14

Not covered
~~~~~~~~~~~

The clock gate cell is read as a black box. The enables of the gates already in
release 2.3 reach it on nets whose names yosys generates, and the proofs compare
them under those names, which matched in these runs but could shift with a
larger change. The asynchronous resets are modelled as synchronous. The wrong
enables were not run at W = 112 and 128. A failed induction step alone does not
tell a real difference from an unreachable state, and the counter fault failed
only there.
