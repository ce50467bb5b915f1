Release 2.3: the bench for the mutant draws
-------------------------------------------

Release 2.3 is release 2.2's design (``rtl/``, ``constraints/`` and ``flow/`` as in
commit 6750885) with a grown bench. The next design job gates clock enables in
the counters of ``u_cfg``, the ack merge's per-slot vectors, the carrier's
``timeout_cycles``, ``cfg_link_delay``, ``block_time``, ``rate`` and
``sts_rate_q``, the egress engines and the descriptor's event registers, and it
starts from this bench. The mutant check of the sign-off command was run on
release 2.2's sources at the default draw and at seeds 1, 2 and 4, each with its
own ``--out``. Every survivor then got a test, or a reason why no port-level test
within the bench's limits reaches it. Seed 3 could not be drawn (see `The draw at
seed 3`_).

The bench only grew. Every run, check, assertion, printed figure and bench fault
of release 2.2's bench is still in place, and the new tests join the existing
runs as further names inside ``+test=``. No test was moved between runs, and none
joined the workload run, whose activity gives the power figure.

Draws
~~~~~

``signoff run signoff/eunice_arq.toml --only mutants [--seed N]``, before on
release 2.2's bench (commit 4238d4b), after on the grown bench (commit e9f2d30,
which equals release 2.3's bench). The bars are 26 of 30 over all modules and
14 of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 30

   * - draw
     - all, before
     - all, after
     - control, before
     - control, after
     - survivors after
   * - default
     - 27 of 30
     - 27 of 30
     - 17 of 20
     - 19 of 20
     - 15, 21, 28; control 97
   * - seed 1
     - 28 of 30
     - 30 of 30
     - 19 of 20
     - 20 of 20
     - none
   * - seed 2
     - 23 of 30
     - 26 of 30
     - 17 of 20
     - 18 of 20
     - 5, 22, 23, 24; control 91, 102
   * - seed 4
     - 25 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
     - 22; control 112

Each draw's verdicts are kept in ``runs/mutant_draws/`` (``default_before.csv``
to ``seed4_after.csv``), copied unchanged from the ``mutants/mutants.csv`` that the
sign-off command wrote for it: number, draw, verdict, the run that caught it and
the change. The default draw before is run R12's.

The default draw is the same 53 mutants before and after (the RTL did not
change). Mutants 92 and 106 of its control draw went from survived to caught,
and no mutant went the other way.

.. list-table:: Mutants caught by the new tests
   :header-rows: 1
   :widths: 12 48 40

   * - draw, number
     - change
     - caught in run
   * - default 92
     - ``file_capture`` stuck at 1 as the condition of the ``cfg_timeout_base``
       load
     - ``joint_reset`` (``config_transfer``)
   * - default 106
     - ``busy[scan_slot]`` stuck at 1 in ``scan_live``, so the scan reads free
       slots
     - ``latency`` (``new_before_resend``: the resend leaves 40 cycles late)
   * - seed 1, 1
     - slot 33's attempt bit 3 ORed into every event's attempt
     - ``giveup`` (``deep_retry``)
   * - seed 1, 29
     - ``TIMEOUT_BASE`` bit 3 inverted at the capture
     - ``collide`` (``timeout_carriers``; ``timeout_bits`` also fails)
   * - seed 1, 91
     - lane 3's ``want_abort`` stuck at 0 in ``load_abort``
     - ``loss`` (the new open-packet check of the drain)
   * - seed 2, 3
     - bank 2's pointer bit 0 set whenever the bank grants nothing
     - ``wrap`` (``bank_round_robin``)
   * - seed 2, 9
     - ``file_capture`` inverted as the condition of the ``cfg_timeout_base``
       load
     - ``joint_reset`` (``config_transfer``)
   * - seed 2, 17
     - ``rate[3]`` bit 4 stuck at 0 in ``any_rate``
     - ``stall`` (``rate_bits``)
   * - seed 2, 109
     - lane 2's ``read_valid`` never reset
     - ``joint_reset`` (``held_clock_lanes``)
   * - seed 4, 0
     - ``event_count[0]`` stuck at 0 in ``timeout_valid``
     - ``collide`` (``timeout_carriers``)
   * - seed 4, 25
     - carrier 1's timeout bit 3 stuck at 0 in the overdue compare
     - ``collide`` (``timeout_carriers``)
   * - seed 4, 28
     - the wrapped leaf of slot 76 stuck at 0 in the window base pick
     - ``joint_reset`` (``base_wrap_3``)
   * - seed 4, 33
     - ``!grant_any`` stuck at 1 in bank 1's arbiter
     - ``wrap`` (``bank_round_robin``)

Each mutant's log and ``.cmd`` file are in the draw's ``mutants/runs`` folder of
its run. During development each new test was also run on the draw's mutated
model with and without its mutant.

Tests added
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - run (plusargs)
     - test added
     - what it holds
   * - ``latency``
     - ``new_before_resend``
     - Carrier 0 alone has a rate. A loss report is placed so that the resend
       and the next block's block-complete event fall in one cycle, from
       latencies measured on the idle lane in the same run. The new block goes
       first and the resend after its last word. The run prints how often the
       two met and fails if they never did (once in 7 rounds).
   * - ``wrap``
     - ``bank_round_robin``
     - Lanes due on one bank wait with word 0 on their ports and are released
       in one cycle with ingress paused. From the first word that they no
       longer take together, the bank must serve them in turn from the lane
       after the one served last, one word each k cycles. Every bank, from
       every served-last lane, after idle cycles of the bank, besides a three-
       or four-lane case per bank. No stale entry may be in a lane queue.
   * - ``giveup,send_time``
     - ``deep_retry``
     - Every slot but one holds a block reported lost on attempts 0 to 14; a
       report for the remaining block must resend attempt 1.
   * - ``stall,queue_edge``
     - ``rate_bits``
     - Each carrier alone at each single-bit rate takes the block; single-bit
       rates against 255 follow the pick rule.
   * - ``collide,loss_reuse``
     - ``abort_lanes``, ``base_wrap_4``, ``timeout_carriers``
     - A timeout and a drop abort a packet on every lane, with the spare word
       full and empty. Every timeout bit of carriers 0, 1 and 3 at loss levels
       0 to 3 (the low bits by pairs of timeouts one scan step apart).
   * - ``ring``
     - ``report_meets_timeout``, ``link_bits``, ``base_wrap_1``
     - A loss report swept across its block's own timeout so that the carrier
       unit decides one slot twice in consecutive cycles; per block, RESENDS,
       GIVEUPS, LOSSES and TIMEOUTS read through the ring rise once each per
       decision and the loss level once (shown by the retry limit). Each
       ``LINK_DELAYn`` bit against the next carrier at one less.
   * - ``ring_reset``
     - ``timeout_bits``, ``base_wrap_2``
     - ``TIMEOUT_BASE`` walked one bit at a time through the ring, bits 9 to 15
       at each step of the loss-level table with the decay interval at 0, and
       bits 0 to 8 at levels 0 to 3 by pairs.
   * - ``joint_reset``
     - ``config_transfer``, ``held_clock_lanes``, ``base_wrap_3``,
       ``base_wrap_5``
     - A ``TIMEOUT_BASE`` write whose transfer a ring reset cuts is never used by
       the core. Every lane's read engine through a test-mode reset with both
       clocks stopped.

The five ``base_wrap`` tests make the window base cross the slot wrap to every
slot but the last (one slot per pass of the slot counter, W blocks a pass), and
a loss report for that slot must give its resend. They are split over four runs
so that each stays under the watchdog of 1 ms at W = 128. Every run's drain now
also fails a lane that still holds a packet open.

The tests for the two mutants named in the bench job plan (a second decision on
one slot, and a stuck bit of the timeout compare) are ``report_meets_timeout``,
``timeout_bits`` and ``timeout_carriers``. The meet counts are one sweep of 39
in ``report_meets_timeout`` at W = 96 (the ports show only the meetings in which
the timeout went first; development probes saw three real meetings a run) and
one round of 7 in ``new_before_resend``.

Planted design faults
~~~~~~~~~~~~~~~~~~~~~

Four patches in ``tests/cases/`` plant a design fault in a copy of ``rtl/``, each
with a ``[[fault]]`` entry (``fails = "bench"``) in the sign-off configuration,
so that every full run shows the bench catching it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - patch
     - fault
   * - ``mark_prev_stuck.patch``
     - ``mark_prev`` held at 0 in ``arq_carrier``
   * - ``timeout_bit_stuck.patch``
     - bit 11 of the timeout held at 0 in ``arq_desc``'s overdue compare
   * - ``bank_fixed_priority.patch``
     - each bank's pointer held at its reset value (fixed priority)
   * - ``resend_before_new.patch``
     - a staged resend takes the carrier pick in the cycle of a block-complete
       event

``signoff run signoff/eunice_arq.toml --only faults`` passed 4 of 4 on commit
7be479f (196 s at 4 cores). Each new check also fails on its own line of
``tests/cases/bench_faults.txt`` (17 new lines, 39 in all; ``make bench-faults``
rejects all 39).

Survivors after the new tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - draw, number
     - change
     - why no port-level test reaches it
   * - default 15, 21, 28
     - as in `Mutants and coverage`_, section Survivors
     - as there; the new timeout tests do not move them
   * - default 97
     - carrier 1's ``start`` stuck at 0 as the condition of the rate and block
       time load
     - In the mutated model the mutant acts on ``block_time``'s hold in the start
       cycle only, so it differs only when a new rate arrives as the previous
       division finishes, 13 cycles after the last change. The mutant then uses
       the previous rate's block time for 13 cycles, while the design keeps the
       one from before both changes for up to 26. The interface allows a carrier
       up to 16 cycles to follow a new rate and does not say what is followed
       when the rate changes again within them, so no check can fail one
       without the other.
   * - seed 2, 5
     - descriptor ``tag_port`` never reset
     - Any clocked reset edge clears it. After a reset with the clock stopped it
       can push one result into the scan pipeline, tagged as word 0 because
       ``tag_word`` is reset. That only writes the first-word fields, which a
       real word-0 result overwrites before the word-1 result that uses them.
   * - seed 2, 22, and seed 4, 22
     - slot 30's ``slot_waiting`` cleared instead of set on a mark; slot 60's
       stuck at 0
     - ``waiting`` feeds the loss decision, which also needs the sent flag that
       the mark clears; the timeout decision, which compares the descriptor's
       attempt with the slot's, one apart after a mark; and ``scan_live``, where
       the scan then reads the slot while its resend waits, one cycle a round.
       A development probe of ``test=loss`` with the seed 2 mutant saw the scan
       meet slot 30 with its resend pending 63 times and reject all 11 timeout
       decisions. The timeout pairs measure the scan period with one block that
       is not waiting.
   * - seed 2, 23
     - ``decide_same`` never reset
     - It is loaded in every cycle from ``event_slot`` and ``decide_slot``, both
       reset, and the only cycle that could read a stale value reads it with
       ``mark_prev`` and ``decide_held``, both reset to 0.
   * - seed 2, 24
     - the divider's clock gate enable stuck at 1
     - The working registers then step in every cycle, but each division starts
       with a load and ends with the block-time load, so the extra steps are
       never read. It costs power only.
   * - seed 2, 91 (control)
     - ``decay_count`` never reset
     - The interface gives the decay a period but no phase after a reset or a
       write; the mutant moves the phase only.
   * - seed 2, 102 (control)
     - the descriptor's allocation write never reaches the macro
     - The scan reads a slot only while its block is outstanding and not
       waiting. ``waiting`` is set at allocation and cleared at queueing, in the
       edge that posts the queueing record, and the scan is held off until that
       record has written both words, so word 0 of the allocation is always
       overwritten before any read. A development probe over all twelve runs
       saw 53,988 scan reads of word 0 and none between an allocation write and
       its record.
   * - seed 4, 112 (control)
     - ``file_capture && joint_fresh`` inverted as the condition of the
       ``seq_load_value`` load
     - The load still happens in the capture cycle. The mutant takes the file's
       ``START_SEQ`` from the cycle before it, and the file is held still from
       before the request reaches the core until the acknowledge, while a
       capture lasts one cycle. The first-file branch sets its value in the
       edge before the load that uses it.

The draw at seed 3
~~~~~~~~~~~~~~~~~~

``--seed 3`` stops before drawing: "with no mutant on, run test=giveup,send_time
of eunice_arq_tb does not pass on the RTL as Yosys reads it", on release 2.2's
bench, and in the same way on the grown bench (run ``latency,new_before_resend``).
The check that fails is the bench's reset check: ``igr_tready is 1 just after
rst_core_n fell``, 0.1 ns after a joint reset in the middle of a run. The
command's mutated model of that draw gives the second flop of the core reset
synchronizer an asynchronous reset of ``rst_core_n | on[16]`` (a lost-reset
mutant behind its select). With that one line changed back to ``rst_core_n`` in a
copy of the model, the same run passes. The RTL and both gate-level netlists pass
the check (bench and gatesim), so this is the command's model under Verilator
and not the design. Seed 4 was drawn in its place.

Run time
~~~~~~~~

The bench's run time is the sum of its twelve runs at one thread, against the
limit of 40 s. The sign-off bench check gives it as ``rtl_simulation_s``, with
the other checks of the run sharing the machine, and the same runs were also
timed one after another on an idle machine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - measure
     - release 2.2's bench
     - release 2.3's bench
   * - sign-off ``rtl_simulation_s``
     - 6.78 s (run R12)
     - 19.44 s (run R13)
   * - the twelve runs one after another, idle machine
     - 6.3 and 6.8 s
     - 13.6, 14.6 and 17.1 s

The runs that grew most are ``joint_reset`` (293 us to 2.0 ms simulated, five
tests), ``collide`` (282 us to 1.6 ms) and ``ring_reset`` (183 us to 1.4 ms),
each test under its own watchdog of 1 ms.

Record run R13
~~~~~~~~~~~~~~

One uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8
SIGNOFF_CORES=8`` from a clean clone of commit 2838953 with an empty build folder
took 99 minutes and exited 0.

- Every database from ``synth.v`` through ``cts.odb``, ``grt.odb``, ``route.odb``,
  ``eco.odb`` and ``final.odb``, and ``final.v`` and ``final.def``, is
  byte-identical with run R12's. ``final.gds`` differs only in the time stamps of
  its library and structure records (8,138,109 records, equal once those are
  masked).
- The sign-off command ended ``SIGNOFF OPEN eunice_arq (not signed off): 29
  passed; open: frozen, goals``, as R12 did, with ``faults`` now passing (4 of 4,
  106 s) where R12 had no entry. The bench passed 16 of 16 items, gatesim 24 of
  24 on both netlists (701 s, against 413 s in R12), coverage 100% of lines and
  branches, mutants 27 of 30 and 19 of 20 (924 s, against 683 s).
- ``--record`` wrote the same 17 figures as run R12 (``runs/signoff.csv`` is
  unchanged): power 36.4006 mW, cell area 1,054,070 um2, setup slack +0.299 ns,
  hold slack +0.048 ns, and the bench's 1.0 word a cycle, 0 stalls, 150 resends
  per thousand and 7 cycles of latency.
- Every own check and bad input passed: check-final (``clk_core`` skew 0.561 ns
  slow, insertion 2.397 ns), the scan shift, the four-state reset, the
  withdrawn-shape check and check-frame.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 160 s
   PASS  gatesim      24 of 24 items passed, 701 s
   PASS  mutants      2 of 2 items passed, 924 s
   OPEN  goals        5 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 106 s
   SIGNOFF OPEN eunice_arq (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, record

The release run on run R13's database (``signoff run signoff/eunice_arq.toml
--release``), which allows nothing open, ended ``SIGNOFF FAIL eunice_arq (not
signed off): 30 passed; failed: frozen, goals``, with the record of run R13
passing 19 of 19 and the faults group 4 of 4.

``.ci/run`` on a clean clone of commit 2838953 with an empty HOME passed (4
passed, 0 failed, about 21 minutes at 4 threads), ``make bench-windows`` with
all twelve runs at W = 112 and 128 included.

Weaknesses
~~~~~~~~~~

- The low bits of the timeout are measured against the scan's visit period of
  W + 1 cycles with one block outstanding, which the specification now states
  (section Lanes, lane queues and resend queue). A design with another scan
  order would fail those pairs although the interface allows it.
- ``new_before_resend`` and ``report_meets_timeout`` compare port times with
  latencies measured earlier in the same run, so they need the latency from a
  loss report to its resend to be the same in every round on an idle lane.
- ``base_wrap`` parts take up to 926 us of the 1 ms watchdog at W = 128.
- The interface allows a carrier 16 cycles to follow a new rate, and the design
  follows neither of two rates 13 cycles apart for up to 26 cycles. The
  interface does not say which reading holds, and no check is made on it.
- Not covered: the per-slot carrier OR-tree of the ack merge (a leak would only
  move loss levels between carriers), and a timeout abort with the spare word
  empty (the decision cycle of a timeout cannot be timed from the ports).
- One guard of ``timeout_carriers`` ("block N of 4 was not sent within 400
  cycles") was never seen failing.

``make bench-windows`` now runs every run of design.json with its whole plusargs
at W = 112 and 128 and fails when it runs fewer runs than design.json lists;
``make bench-windows-fails`` shows that check failing on a one-run list.
