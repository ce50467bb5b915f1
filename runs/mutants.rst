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

The result is 23 of 30 over all modules (bar 26) and 17 of 20 in control logic
(bar 14). The same figures came out again after the pipeline stages of the
timing pass (crossbar lane registers, decoded deciding slot, registered next-slot
bank), with the mutants drawn anew. The numbers below are those of that later
run. The seven survivors over all modules change nothing that the ports show
within the specification, as far as the analysis of each went:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port-level test reaches it
   * - 3
     - the ring restarts a transfer without waiting for the acknowledge to fall
     - every handshake phase still lasts a full ``clk_ring`` period, which the core always sees
   * - 10
     - counter copy index not reset
     - only the order of counter copies after a core reset changes, inside the 64-cycle bound
   * - 12, 23, 28
     - three registers lose their reset (a synchronizer stage, a lane's read-valid flag, the descriptor scan's elapsed flag)
     - each takes its reset value on the first clock edge of the 160 ns minimum reset
   * - 15
     - descriptor write data bit 27 stuck at 0
     - bit 27 of the send time is set only after 2^27 cycles (1.15 s)
   * - 21
     - scan credit bit inverted
     - the event queue never holds more than one event, so only scan timing moves

These stay listed in ``signoff/pending``. Registers that lose their reset would
show under a reset shorter than the specified minimum, which the bench does not
apply. Coverage over the twelve runs is 100% of lines and branches with no
exclusion.
