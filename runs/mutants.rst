Mutants and coverage
--------------------

The sign-off command's mutant check (``--only mutants``, default draw) first
caught 21 of 30 mutants over all modules and 14 of 20 in control logic, on the
RTL of commit c4f2c4c and its bench. Better checks in the bench then caught five
more, on RTL equal to commit dc7e275:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 19
     - a started lane pauses whenever its bank is due for a write
     - no pause inside a packet may exceed 40 cycles (the clean design's longest is 27)
   * - 23
     - abort word sent after the CRC word
     - ``test=stall`` holds each lane's CRC word on the port through a timeout
   * - 107
     - carrier 3's block time never updated
     - ``test=latency`` rounds with one fast and one slow carrier, each carrier fast once
   * - 109
     - slot 20 marked sent as soon as it is queued
     - ``test=loss`` reports for queued blocks in every slot
   * - 105
     - pick tree node 99 stuck, slots 12 to 15 of the wrapped half lost
     - ``test=wrap`` reports W - 1 blocks behind the base lost and bounds each resend

The pipeline stages of the timing pass (crossbar lane registers, decoded
deciding slot, registered next-slot bank) changed the draw. On the RTL of commit
4bce66d the bench caught 23 of 30 over all modules (bar 26) and 17 of 20 in
control logic (bar 14), and the survivors over all modules were 3, 10, 12, 15,
21, 23 and 28.

Stopped clocks and copy order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four of the seven survivors show at the ports once the bench applies cases that
it had left out. Three need a clock that stops. The ring to core transfer is a
four-phase handshake, which must work at any ratio of the two clocks, and a
reset must clear every register without a clock edge, because the reset ports
act directly in test mode. The fourth changes the order in which the counters
reach the ring after a core reset. The interface states none of these cases, so
the bench holds the design to what the four-phase handshake and the asynchronous
resets imply, and to counter copies in address order from ``BLOCKS_IN``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 3
     - the ring requests the next transfer without waiting for the acknowledge to fall
     - ``test=ring`` stops ``clk_core`` just after the core has taken a transfer
       and raised its acknowledge, while a second write waits. Once ``clk_core``
       runs again, the second write must be in use (link delay probe).
   * - 10
     - counter copy index not reset
     - ``test=core_reset`` applies four core resets at random points of the
       copy cycle. ``SENT3``, copied last, must still read its value from before
       the reset when ``BLOCKS_IN`` is first read as cleared.
   * - 12
     - core-side synchronizer of the ring handshake not reset
     - ``test=joint_reset``, fourth round: a register write is made with
       ``clk_core`` stopped, the core is clocked twice so that it sees the file
       request, and both resets are applied in test mode with both clocks
       stopped. The core must then wait for the default file and the hold-off.
   * - 23
     - lane 3's read request not reset
     - the same round, with lane 3 inside a packet when ``clk_core`` stops. The
       packets on lane 3 after the hold-off must be intact.

Every reset now also checks ``igr_tready``, the four ``egrN_tvalid`` and
``ring_out_valid`` 0.1 ns after the reset port falls, before any clock edge.

The run of ``signoff run signoff/eunice_arq.toml --only mutants`` on the RTL of
commit 4bce66d (unchanged since) gives:

.. code-block:: text

   before:  fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   after:   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all modules (bar 26)
     - 23 of 30
     - 27 of 30
   * - control logic (bar 14)
     - 17 of 20
     - 17 of 20

The same command then fails only on the row ``eunice_arq:mutants:all`` of
``signoff/pending``, under which nothing fails any more, and which the command
asks to be removed. ``--only coverage`` gives 1070 of 1070 lines and 415 of 415
branches. ``--only bench`` passes all twelve runs, in 5.3 s of wall time in
all.

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port-level test reaches it
   * - 15
     - descriptor write data bit 27 stuck at 0
     - Bit 27 of a send time is set only after 2^27 ``clk_core`` cycles
       (1.15 s) of core run time. No register sets the cycle counter, a run of
       that length does not fit the bench's time limit, and the bench may not
       reach inside the design to force it.
   * - 21
     - scan credit bit inverted
     - The scan visits one slot every two cycles at most, and the carrier unit
       takes a timeout at least every other cycle, so the event queue holds at
       most one event. The inverted bit then moves a scan visit by a few cycles
       only. A monitor bound to ``arq_desc`` in a development build (not kept)
       saw at most one event in every run, and the longest scan round of
       ``test=giveup`` was 207 cycles with and without the mutant, against the
       4 x W = 384 of the interface.
   * - 28
     - descriptor scan's elapsed time not reset
     - The register is loaded in every cycle and read only under a valid flag
       that is reset, so no input sequence shows it.

The bench of release 2.3 keeps these three with the same reasons and adds tests
for what the default draw and three further draws showed (`Release 2.3: the
bench for the mutant draws`_).

Other checks added
~~~~~~~~~~~~~~~~~~

These catch no mutant of the present draw. Each fails on its line of
``tests/cases/bench_faults.txt`` (``make bench-faults``, all 15 lines fail as
expected).

.. list-table::
   :header-rows: 1

   * - check
     - run
     - bad input
   * - ports at their reset values 0.1 ns after each reset falls
     - every run
     - ``+inject=reset_ports``
   * - counter copy order after a core reset
     - ``test=core_reset``
     - ``+inject=copy_order``
   * - a lane starts a block only when the bank of its slot (slot mod NB, the
       rebank note) is not due for an ingress write, checked on the starts
       made while ingress takes a word every cycle (131 starts in
       ``test=workload``)
     - every run
     - ``+inject=bank``
   * - a whole window falls due at once (timeout cut from 60000 to 100 at retry
       base 0), and every block is given up within 4 x W + 16 cycles, so acks
       sent then release nothing
     - ``test=giveup``
     - ``+inject=scan_time``
   * - a resend after a timeout is on the port within timeout + 1 + 4 x W + 16
       cycles of its previous attempt (was + 40)
     - ``test=giveup``
     - ``+inject=repick``

The row of each slot (``(s div NB) * 32 + k``) shows at the ports only through
the data that a read returns, which the payload and CRC checks compare.
``make bench-windows`` passes all twelve runs at W = 112 and 128.

Known misses
~~~~~~~~~~~~

Two checks failed on the release 2.0 RTL and ran only with ``+known_misses``,
which no sign-off run sets. Release 2.1 corrects both (Eunice-ARQ specification,
section Changes after RTL freeze). Its bench makes both checks in every run, and
the record is in Release 2.1 ECO. The text that follows describes release 2.0.

``+test=core_reset +seed=6 +known_misses`` fails with::

   ERROR 102074.1 ns cycle 11961: BLOCKS_IN reads 20 after a core reset, neither its 54 from before nor 0

A counter copy that the core requested just before its reset is still taken by
the ring. The core reset clears ``stat_index`` to 0 at once, while the copy word
keeps the pair that was requested, so that pair lands in ``BLOCKS_IN`` and
``RESENDS`` (here ``SENT3``, 20) until the first copy after the core holds the
file. In the development trace a copy was taken with the core in reset in each
of six seeds of ``test=core_reset``.

``+test=joint_reset +known_misses`` fails with::

   ERROR 257888.9 ns cycle 30134: egr3_tvalid fell for 1 cycles after word 1 of sequence 16 (bank 4) with no write to that bank and the other lanes idle

A lane applies the start rule again in the cycle after it loads an entry,
because ``reads_started`` is set only a cycle after the first read request. If
the bank of the block falls due for an ingress write in that cycle, the second
read waits one cycle and ``egrN_tvalid`` falls after word 1. The interface names
only a write to the bank or a read by another lane as causes of a pause. The
check runs only while every other lane has been idle for 1000 cycles, because a
lane also reads a bank for an entry that it then discards as stale, which the
ports never show.

Not run: the gate-level runs of the bench, since ``build/eunice_arq/synth.v``
predates the frozen RTL.
