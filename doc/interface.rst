=====================
Eunice-ARQ interface
=====================

Eunice-ARQ takes the framer's 64-bit word stream, cuts it into blocks of 30
payload words, keeps each block with its CRC word in a retransmit buffer, and
sends it as a 32-word packet on one of four carriers. Blocks that the far end
reports lost, or that are not acknowledged in time, are sent again. The internal
structure is described in the Eunice-ARQ specification.

The block window ``W`` (parameter ``BLOCK_WINDOW``) is 96, 112 or 128 and can be
read from the ``ID`` register. The rules below hold for each of these values.
Sequence numbers are 12 bits wide and all sequence arithmetic is modulo 4096. A
cycle is a ``clk_core`` cycle unless a ``clk_ring`` cycle is named.

Ports
=====

The egress, ack and status interfaces are flat ports named with the carrier index
``N`` from 0 to 3 (``egr0_tdata`` to ``egr3_tdata``, ``ack2_valid``,
``sts1_rate`` and so on). The reset value of an output is the value that it holds
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 11 10 46

   * - name
     - dir
     - width
     - clock
     - reset value
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 8.533 ns
   * - ``clk_ring``
     - in
     - 1
     -
     -
     - register ring clock, 40 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     -
     - ring reset, active low
   * - ``igr_tdata``
     - in
     - 64
     - ``clk_core``
     -
     - ingress word from the framer
   * - ``igr_tvalid``
     - in
     - 1
     - ``clk_core``
     -
     - ingress word valid
   * - ``igr_tready``
     - out
     - 1
     - ``clk_core``
     - 0
     - ingress ready
   * - ``egrN_tdata``
     - out
     - 64
     - ``clk_core``
     - not reset
     - packet word to carrier modem ``N``, holding its last word while
       ``egrN_tvalid`` is low
   * - ``egrN_tvalid``
     - out
     - 1
     - ``clk_core``
     - 0
     - packet word valid
   * - ``egrN_tlast``
     - out
     - 1
     - ``clk_core``
     - 0
     - last word of a packet
   * - ``egrN_tready``
     - in
     - 1
     - ``clk_core``
     -
     - carrier modem ``N`` ready
   * - ``ackN_valid``
     - in
     - 1
     - ``clk_core``
     -
     - ack word valid
   * - ``ackN_data``
     - in
     - 48
     - ``clk_core``
     -
     - acknowledgement or loss report word from decoder ``N``
   * - ``stsN_valid``
     - in
     - 1
     - ``clk_core``
     -
     - status word valid
   * - ``stsN_rate``
     - in
     - 8
     - ``clk_core``
     -
     - rate reported by carrier ``N``
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     -
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     -
     - ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - 0
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - 0
     - ring byte to the next node
   * - ``scan_en``
     - in
     - 1
     - both
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - test mode, bypasses the reset synchronizers, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     -
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - 0
     - scan chain outputs, tied low in the RTL and driven by the chains after
       scan insertion, where each follows the last flop of its chain and has no
       defined value in functional operation

Ingress
=======

A word is accepted on a rising edge of ``clk_core`` with ``igr_tvalid`` and
``igr_tready`` high. The stream has no ``tlast``. Every 30 accepted words form
one block, counted from the end of the last core reset, and a partial block is
lost at a core reset.

``igr_tready`` is high while the core is out of reset, holds a configuration file
from the register ring and is outside the hold-off described in `Resets`_. It
does not fall for lack of buffer space, because a full window drops its oldest
block instead (see `Window, drop and resend`_). ``igr_tready`` therefore falls
only for the resets in `Resets`_, and it can fall inside a block. The block then
continues with the next accepted word.

A block takes its sequence number and buffer slot in the cycle after the edge
that accepts its first payload word. An ack word sampled on that edge does not
apply to the block, and one sampled on the next edge does. Consecutive blocks
take consecutive sequence numbers.

Block format
============

A block is sent as a packet of 32 words of 64 bits. Word 0 is built by the egress
lane as the packet leaves, and words 1 to 31 are read from the buffer.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - word
     - bits
     - content
   * - 0
     - [11:0]
     - sequence number
   * - 0
     - [15:12]
     - attempt, 0 for the first send and one more for each resend
   * - 0
     - [17:16]
     - carrier index on which this packet is sent
   * - 0
     - [63:18]
     - zero
   * - 1 to 30
     - [63:0]
     - payload words in order of acceptance
   * - 31
     - [31:0]
     - CRC-32 of the payload
   * - 31
     - [63:32]
     - zero

The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF, the same as zlib's ``crc32``) over the
240 payload bytes. Each word is taken byte 0 first, where byte 0 is
``tdata[7:0]``. Word 0 is not covered. For example, payload words 1 to 30 holding
the values 1 to 30 give the CRC 0xEC5ABF88.

An aborted packet ends with ``tlast`` on an abort word, whose bits [63:32] are
all ones and bits [31:0] are zero. An aborted packet is at most 32 words long,
and the far end discards it.

Egress
======

Each lane has a queue of 8 entries besides the entry that it is sending, and
sends packets of 32 words on its own interface, with ``egrN_tlast`` high on
word 31. The handshake follows AXI4-Stream. Once ``egrN_tvalid`` is high, it
stays high with ``egrN_tdata`` and ``egrN_tlast`` unchanged until a word is
transferred with ``egrN_tready`` high. A lane sends the blocks queued on it in
queue order, new blocks and resends alike. A resent packet carries the payload
and CRC of the first send, with its own attempt and carrier in word 0.

``egrN_tvalid`` falls between two words of a packet only when the lane's read of
its buffer bank meets an ingress write to that bank, which goes first, or a read
of the same bank by another lane, since a bank serves lanes round robin. The
other lane's read may be one of up to two words that it reads for a stale entry
before it discards the entry. A lane checks for coming ingress writes before it
starts a block only in a cycle that follows an accepted ingress word, so a block
started while ingress pauses can meet a write when ingress resumes. The check
holds back only the first read of a block. A core reset also ends a packet at
once (see `Resets`_). A packet has no other pause.

With its lane idle and ``egrN_tready`` high, word 0 of a new block is taken no
later than the eighth ``clk_core`` edge after the edge that accepts the block's
last payload word. The bound holds while no lane queue is full and at most one
other lane reads the block's bank, and each further lane that reads that bank
meanwhile can add one cycle.

Before a lane starts an entry, it checks that the entry's block is still
outstanding and that the entry's sequence and attempt are those of the block's
latest attempt. An entry that fails the check is stale and is discarded without
sending. Once word 0 of a packet is on ``egrN_tdata``, the packet is sent to its
end even when its block is released by an acknowledgement or given up. It is
aborted, with the abort word in place of its next word that is not yet on
``egrN_tdata``, in two cases only:

* the packet's buffer slot is allocated to a new block, either by a drop at the
  window limit or by ordinary slot reuse after the block was released
* the block's latest attempt advances past the packet's own attempt, which is a
  timeout that resends the block while it is being sent.

A packet whose word 31 is on ``egrN_tdata`` is not aborted. An aborted packet is
not counted in ``SENTN``.

Acks and loss reports
=====================

Each ack channel is valid-only. Every word with ``ackN_valid`` high is taken in
that cycle, except while the core is in reset and during the hold-off, when ack
words are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - [31:0]
     - ``bitmap``
     - bit ``i`` refers to sequence ``base_seq + i``
   * - [43:32]
     - ``base_seq``
     - first sequence of the bitmap
   * - [44]
     - ``status[0]``
     - 0 for an acknowledgement, 1 for a loss report
   * - [47:45]
     - ``status[3:1]``
     - reserved, ignored

With ``status[0]`` = 0, a set bit ``i`` acknowledges sequence ``base_seq + i``.
With ``status[0]`` = 1, a set bit ``i`` reports that the latest attempt of
sequence ``base_seq + i`` was lost. In both kinds a clear bit says nothing. It is
neither a negative acknowledgement nor a report of receipt.

The window holds the outstanding blocks from the window base (the oldest block
not yet released) up to, but not including, the next sequence to be allocated.
The window is empty when the two are equal. A bit is applied only when it refers
to a block in the window. The distance ``d`` of ``base_seq`` from the window base
sequence is taken modulo 4096 and read as a signed 12-bit value, from -2048 to
2047. Bit ``i`` refers to offset ``d + i`` from the window base, and is applied
when ``0 <= d + i < next - base``. Every other bit is ignored. An ack word may
therefore start before the window base and still acknowledge the blocks at and
after it.

An ack word sampled on edge ``E`` is applied to the window as it stands after
edge ``E`` and takes effect on edge ``E + 3``. A block allocated after edge ``E``
is not affected by it.

An applied acknowledgement releases the block. It is counted once in ``ACKED``,
and any queued entry of the block becomes stale.

A loss report sampled on edge ``E`` acts only on a block whose latest attempt
has been sent to its end, with word 31 taken on edge ``E`` or earlier. It raises
the loss level of the carrier that sent that attempt, counts once in
``LOSSES``, and then resends the block or gives it up (see `Window, drop and
resend`_). A loss report for a block whose latest attempt is still queued or
being sent after edge ``E``, including one whose word 31 is still on
``egrN_tdata``, refers to an earlier attempt and is ignored. The
blocks named by one report are resent or given up at one block per cycle, in an
order that is not specified.

Status words and carrier selection
==================================

A status word is taken in every cycle in which ``stsN_valid`` is high, except
while the core is in reset. Status words are also taken during the hold-off.
``stsN_rate`` is the carrier's rate in units of 1/256 word per cycle. After a
core reset each rate is 64 until the carrier's first status word. A rate of 0
marks the carrier unavailable.

The carrier of every block that is queued is picked as follows, per carrier
``c``:

* ``block_time[c] = floor(8192 / rate[c])`` cycles. It can take up to 16 cycles to
  follow a new rate.
* ``backlog[c]`` is a count of cycles. It increases by ``block_time[c]`` when a
  block, new or resent, is queued on ``c``, decreases by 1 in every cycle while it
  is above zero, and saturates at 2^20 - 1.
* ``est[c]`` is ``backlog[c]`` plus the carrier's link delay register
  (``LINK_DELAY0`` to ``LINK_DELAY3``).
* The pick is the carrier with the smallest ``est`` among those with a non-zero
  rate and room in their lane queue, ties going to the lowest index. When every
  rate is 0, carrier 0 is picked while its lane queue has room.

The pick is registered in every cycle. A new block takes the pick registered in
the cycle of its block-complete event (cycle 1 after its last payload word), and
a block that leaves the resend queue takes the pick registered in that cycle.

Each carrier has a loss level from 0 to 15. It rises by 1, saturating, on every
applied loss report or timeout of a block whose latest attempt was sent on that
carrier. While above zero it falls by 1 at every step of one free-running counter
of ``DECAY_INTERVAL`` cycles that the four carriers share. The carrier's retry
limit and timeout follow from it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - loss level
     - retry limit
     - timeout (cycles)
   * - 0 to 3
     - ``min(15, RETRY_BASE)``
     - ``TIMEOUT_BASE``
   * - 4 to 7
     - ``min(15, RETRY_BASE + 1)``
     - ``TIMEOUT_BASE - floor(TIMEOUT_BASE / 4)``
   * - 8 to 15
     - ``min(15, RETRY_BASE + 2)``
     - ``floor(TIMEOUT_BASE / 2)``

Window, drop and resend
=======================

At most ``W`` blocks are outstanding. A block allocated while ``W`` are
outstanding drops the block at the window base, which holds the same buffer slot.
The dropped block is released and counted in ``DROPS``, its queued entries become
stale, and a packet of it that is being sent is aborted. The window base moves
past every released block, in whatever order blocks are released.

A block is resent after an applied loss report or a timeout. The timeout of a
block runs from the cycle in which its latest attempt was put on a lane queue.
The timeout scan visits every outstanding block at least once every ``4 * W``
cycles. A block whose latest attempt is on a lane queue, being sent or sent, and
whose time since queueing exceeds the timeout of the carrier of that attempt, is
timed out. This raises that carrier's loss level and counts once in
``TIMEOUTS``. A block that waits in the resend queue is not timed out. A timeout
therefore takes effect no earlier than ``timeout + 1`` cycles after queueing, and
within ``4 * W`` cycles after that. With ``TIMEOUT_BASE`` = 0, a block is timed
out at the first scan visit after it is queued. With no other block pending and
an idle lane, word 0 of the resend is on the port within 16 cycles after the
timeout takes effect.

A block whose attempt is at least the retry limit of the carrier of its latest
attempt is given up instead of resent. The retry limit used is the one that
follows from the loss level after the triggering loss report or timeout has
raised it. The block is released and counted in ``GIVEUPS``. Any other block
goes to the resend queue with its attempt increased by one, and is counted in
``RESENDS``. A block is therefore sent at most ``1 + retry limit`` times.

The resend queue holds one pending bit per buffer slot, so it cannot overflow. At
most one block leaves it per cycle, and only in a cycle in which a carrier can be
picked and no block-complete event takes the pick. That block is the pending
block nearest the window base, and it goes to the lane of the carrier picked in
that cycle. A block that is released while pending does not leave. A new block
that finds no carrier to pick at its block-complete event also waits in the
resend queue, with attempt 0 and without a count in ``RESENDS``, and leaves in the
same way once a lane has room.

Register ring
=============

The register ring carries frames of 6 bytes. Each byte is transferred in a
``clk_ring`` cycle with ``ring_in_valid`` high, and frames can follow each other
back to back.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - byte
     - bits
     - content
   * - 0
     - [7:6]
     - ``op``: 00 read request, 01 write request, 10 read response, 11 write
       response
   * - 0
     - [5:0]
     - ``hop``, the number of nodes still to pass before the target
   * - 1
     - [7:0]
     - register byte address
   * - 2 to 5
     - [7:0]
     - data[31:0], byte 2 holding data[7:0]

Every byte presented on ``ring_in`` in ``clk_ring`` cycle ``t`` leaves on
``ring_out`` in cycle ``t + 2``, so the delay through the node is fixed.
``ring_out_valid`` is low in all other cycles. Bytes are counted in the cycles
with ``ring_in_valid`` high, so a frame may also arrive with gaps between its
bytes, which leave with the same gaps.

* A request with a non-zero hop is forwarded with its hop decreased by 1.
* A request with hop 0 is executed here. A write updates the register and leaves
  as a write response with the same address and data. A read leaves as a read
  response carrying the register's value in bytes 2 to 5. A response leaves with
  hop 0.
* A response is forwarded unchanged.

Every address that is not in the register map is unmapped, including every
address that is not a multiple of 4. A write to a read-only or unmapped address
changes nothing, and its response is still returned. A read of an unmapped
address returns 0. Register bits that are not listed below read as 0 and ignore
writes.

The register file is held in the ring domain. After every write, the whole file
is transferred to the core. A write takes effect in the core within 32
``clk_ring`` cycles (1.28 us) after the last byte of its frame. A write that
arrives during a transfer is carried by the next one, so the core always ends
with the file as last written. ``igr_tready`` stays high during these transfers.

Register map
============

Access is RW for a register of the ring's file and RO for an identification,
counter or status field. The reset value of an RW field is taken at a ring reset.
The counters are held in the core and read through copies in the ring (see
below).

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 7 12 7 41

   * - address
     - name
     - bits
     - width
     - reset
     - access
     - meaning
   * - 0x00
     - ``ID``
     - [31:16]
     - 16
     - 0x4541
     - RO
     - constant
   * - 0x00
     - ``ID``
     - [15:8]
     - 8
     - 0x01
     - RO
     - constant
   * - 0x00
     - ``ID``
     - [7:0]
     - 8
     - ``W``
     - RO
     - block window (the register reads 0x45410160 at ``W`` = 96, 0x45410170 at
       112 and 0x45410180 at 128)
   * - 0x04
     - ``START_SEQ``
     - [11:0]
     - 12
     - 0
     - RW
     - first sequence after a joint reset
   * - 0x08
     - ``TIMEOUT_BASE``
     - [15:0]
     - 16
     - 3072
     - RW
     - timeout at low loss, in ``clk_core`` cycles
   * - 0x0C
     - ``RETRY_BASE``
     - [3:0]
     - 4
     - 3
     - RW
     - retry limit at low loss
   * - 0x10, 0x14, 0x18, 0x1C
     - ``LINK_DELAY0`` to ``LINK_DELAY3``
     - [15:0]
     - 16
     - 0
     - RW
     - link delay of carrier 0 to 3, in ``clk_core`` cycles
   * - 0x20
     - ``DECAY_INTERVAL``
     - [15:0]
     - 16
     - 4096
     - RW
     - loss level decay interval in ``clk_core`` cycles, 0 for no decay
   * - 0x40
     - ``BLOCKS_IN``
     - [31:0]
     - 32
     - 0
     - RO
     - blocks allocated
   * - 0x44
     - ``RESENDS``
     - [31:0]
     - 32
     - 0
     - RO
     - blocks put on the resend queue after a loss report or timeout
   * - 0x48
     - ``DROPS``
     - [31:0]
     - 32
     - 0
     - RO
     - blocks dropped at the window limit
   * - 0x4C
     - ``GIVEUPS``
     - [31:0]
     - 32
     - 0
     - RO
     - blocks given up at the retry limit
   * - 0x50
     - ``ACKED``
     - [31:0]
     - 32
     - 0
     - RO
     - blocks released by acknowledgement
   * - 0x54
     - ``LOSSES``
     - [31:0]
     - 32
     - 0
     - RO
     - blocks to which a loss report was applied
   * - 0x58
     - ``TIMEOUTS``
     - [31:0]
     - 32
     - 0
     - RO
     - blocks timed out
   * - 0x5C
     - ``STATUS``
     - [11:0]
     - 12
     - 0
     - RO
     - next sequence, as mirrored in the ring
   * - 0x5C
     - ``STATUS``
     - [16]
     - 1
     - 0
     - RO
     - core holds the file
   * - 0x5C
     - ``STATUS``
     - [17]
     - 1
     - 0
     - RO
     - hold-off active
   * - 0x60, 0x64, 0x68, 0x6C
     - ``SENT0`` to ``SENT3``
     - [31:0]
     - 32
     - 0
     - RO
     - packets sent to their end on carrier 0 to 3, aborted packets not counted

``START_SEQ`` is loaded into the next sequence by every transfer that arrives
after the start of a hold-off and before the first block is allocated, so it can
be written during the hold-off. At any other time a write to it is stored and
read back but has no effect on the sequence.

The counters are 32 bits wide, wrap modulo 2^32 and are cleared by a core reset.
They are copied to the ring at least every 64 ``clk_ring`` cycles, so a read
returns a value at most 2.6 us old. The next sequence and the two flags in
``STATUS`` are copied at least every 16 ``clk_ring`` cycles. A ring reset alone
clears the ring's copies, which read 0 until the next copy. After a core reset
alone the copies keep their values from before the reset until the core holds the
file and the copies resume. The counters are copied two at a time in address
order, ``BLOCKS_IN`` and ``RESENDS`` first and ``SENT3`` last, and after a core
reset the copies start again from ``BLOCKS_IN`` and ``RESENDS``. Either clock may
stop for any time while the other runs, except that a core reset alone needs
``clk_ring`` running (see `Resets`_). A write that waits for a stopped
``clk_core`` takes effect within 32 ``clk_ring`` cycles after ``clk_core`` runs
again.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - requests that meet
     - outcome
   * - acknowledgements of one block on several channels in one cycle
     - released once, counted once in ``ACKED``
   * - acknowledgement and loss report of one block in one cycle, on any
       channels
     - the acknowledgement is applied and the loss report ignored, so the block
       is released without a resend and without a count in ``LOSSES``
   * - acknowledgement and the allocation that drops the block
     - released once. The block counts in ``ACKED`` when the ack word is sampled
       at least two edges before the edge that accepts the first payload word of
       the dropping block, and in ``DROPS`` otherwise.
   * - acknowledgement and give-up of one block
     - released once, counted in ``ACKED`` when the acknowledgement takes effect
       in the cycle of the give-up or earlier, and in ``GIVEUPS`` otherwise
   * - acknowledgement and a timeout of one block, or an acknowledgement that
       follows a loss report of the block within a few cycles
     - A timeout or loss report decided after the acknowledgement takes effect is
       ignored. One decided in the same cycle or earlier counts in ``TIMEOUTS``
       or ``LOSSES`` and raises its carrier's loss level. Under the retry limit
       it also counts in ``RESENDS``, and the block is released once, in
       ``ACKED``, with its resend discarded unless word 0 of the resend is
       already on ``egrN_tdata``. At the retry limit the row above applies. The
       decision cycle is not visible at the ports, so each outcome is allowed.
   * - acknowledgement of a block that waits in a lane queue or in the resend
       queue
     - released, and the queued entry is discarded without sending
   * - acknowledgement of a block whose word 0 is on ``egrN_tdata``
     - released, and the packet is sent to its end
   * - loss report of a block whose latest attempt is queued or being sent,
       with word 31 not yet taken on the edge that samples the report
     - ignored
   * - loss report of a block that is not outstanding
     - ignored
   * - one loss report repeated in consecutive cycles or on several channels
     - applied once, and the rest find the block waiting for its resend and are
       ignored
   * - loss report and timeout of one block
     - one of them is applied, in an order that is not specified, and the other
       is ignored. The carrier's loss level rises once and the block counts once
       in ``LOSSES`` or ``TIMEOUTS``.
   * - timeout of a block while its packet is being sent
     - a block that goes to the resend queue has its packet aborted, unless word
       31 is on ``egrN_tdata``. A block that is given up finishes its packet.
   * - allocation that drops a block while its packet is being sent
     - the packet is aborted, unless word 31 is on ``egrN_tdata``
   * - allocation that drops a block with a loss report or timeout on its way
     - released once, counted in ``DROPS``, or in ``GIVEUPS`` when the give-up
       takes effect in the cycle of the allocation or earlier. A loss report or
       timeout applied before the allocation keeps its counts, and a resend of the
       block that has not ended is discarded or aborted.
   * - block-complete event of a new block and a block leaving the resend queue
       in one cycle
     - the new block takes the carrier pick and is queued, and the resend leaves
       in a later cycle
   * - lane read and ingress write on one bank in one cycle
     - the ingress write goes first, and the lane pauses (``egrN_tvalid`` can
       fall inside the packet)
   * - reads of one bank by several lanes in one cycle
     - served round robin, starting after the lane served last, and a waiting
       lane pauses
   * - loss level raise and decay step of one carrier in one cycle
     - the two cancel, except at level 0, where the level rises to 1
   * - ring write while a transfer to the core is in progress
     - the current transfer completes with the file as it was, and a further
       transfer carries the new value
   * - ring read of a counter or ``STATUS`` while the core copies it to the ring
     - the read returns the copy held when its address byte enters the node, and
       the next read returns the new copy. An event in the cycle in which the core
       takes its copy appears in the next copy.
   * - ring write to a counter or ``STATUS``
     - nothing changes, and the write response is returned
   * - reset of one domain during a transfer between the domains
     - see `Resets`_

Resets
======

Both resets are active low, asserted asynchronously, and released through a
two-flop synchronizer in their own domain. A reset may be applied and released
while its clock is stopped, in either mode, and every register that has a reset
then takes its reset value from the reset alone. Under ``test_mode`` = 1 the
synchronizers are bypassed and the reset ports act directly. Each reset must be
held low for at least 160 ns (4 ``clk_ring`` periods) in both modes.

While the core is in reset, ``igr_tready`` and every ``egrN_tvalid`` are low, and
ack and status words are ignored. A packet being sent when the core reset is
asserted ends at once, without ``tlast``. While the ring is in reset,
``ring_out_valid`` is low and ``ring_in`` is ignored, and a frame that is passing
through the node is lost.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - during the reset
     - after the reset
   * - core alone
     - The window, queues, lanes, counters, rates, backlogs and loss levels are
       cleared, so every stored block is lost. A partial ingress block is lost.
       The ring keeps its register file, the mirror of the next sequence and its
       copies of the counters.
     - The core receives the file and holds it within 32 ``clk_ring`` cycles
       after the reset ends, and ``igr_tready`` rises once it holds it. The
       sequence resumes from the mirror plus 16, modulo 4096, so that acks for
       blocks sent before the reset fall outside the new window. There is no
       hold-off, unless the reset begins during one (last row). The mirror
       follows the next sequence only while ``clk_ring`` runs, so a core reset
       alone needs ``clk_ring`` running for the 16 ``clk_ring`` cycles before
       ``rst_core_n`` falls. Otherwise both resets are applied.
   * - ring alone
     - Every ring register returns to its reset value. ``igr_tready`` falls by the
       third ``clk_core`` rising edge after ``rst_ring_n`` falls. The buffer,
       window, acks, lanes and counters in the core carry on, and the core keeps
       the configuration that it holds. A ring reset that begins and ends while
       ``clk_core`` is stopped is not seen by the core, and ``igr_tready`` stays
       high.
     - The core receives the default file and holds it within 32 ``clk_ring``
       cycles after the reset ends, and ``igr_tready`` rises once it holds it.
       After a reset that the core did not see, it takes the default file as
       after a write. The sequence carries on. A ring reset alone during the
       hold-off neither ends nor restarts the hold-off, and the default
       ``START_SEQ`` is loaded.
   * - joint
     - Both domains are cleared as above.
     - The core holds the file within 32 ``clk_ring`` cycles after both resets
       have ended. The sequence starts from ``START_SEQ``. For 4096 ``clk_core``
       cycles (35.0 us) from the cycle in which the core takes the file,
       ``igr_tready`` stays low and acks and loss reports are ignored. This is
       the hold-off, during which ``STATUS[17]`` is set.
   * - core alone during the hold-off
     - As for a core reset alone.
     - As after a joint reset. The sequence starts from ``START_SEQ``, and the
       hold-off starts again, for 4096 ``clk_core`` cycles from the cycle in
       which the core takes the file. A core reset alone that begins within 16
       ``clk_ring`` cycles after the hold-off ends is handled either in this way
       or as in the core-alone row, and either outcome is allowed.

A core reset is joint when ``rst_ring_n`` is low at any time while ``rst_core_n``
is low. When ``rst_core_n`` falls within 16 ``clk_ring`` cycles after
``rst_ring_n`` rises, the core either restarts as after a joint reset or resumes
from the mirror plus 16, and either outcome is allowed. Both outcomes start above
every sequence sent before the ring reset, because ingress is closed while the
ring is in reset. The core restarts as after a joint reset whenever the first
file it receives carries an invalid mirror, which is the case until the ring has
copied the next sequence after its own reset, or carries the hold-off flag. The
flag in the file is the ring's copy of ``STATUS[17]``, which is refreshed with the
mirror at least every 16 ``clk_ring`` cycles. The hold-off is longer than the
round trip that the window covers, so no ack from before the reset can reach a
block allocated after it.

A reset of one domain can fall in any cycle of a transfer between the domains. A
transferred word is held in flops without reset and does not change while the
other side captures it. After a core reset the core takes the file that the ring
is offering, or asks for a new one. After a ring reset the ring sends the default
file once the core has dropped its acknowledge of any earlier transfer. A counter
copy that a reset cuts short carries either nothing or the values from before the
reset. A copy that meets a core reset updates only the ring's copies of the two
counters from which it was taken, with their values from before the reset, so no
counter reads the value of another.

The core leaves reset on the second or third rising edge of ``clk_core`` after
``rst_core_n`` rises. Ack and status words presented before that are ignored, and
from the next cycle on they are taken. ``igr_tready`` is still low in that cycle
and stays low until the core holds the file, so ``igr_tvalid`` may be high from
the first cycle without a word being accepted.

A ring frame whose byte 0 is sampled on one of the first three rising edges of
``clk_ring`` after ``rst_ring_n`` rises is discarded whole and not forwarded. The
release synchronizer can take one edge more, so a frame whose byte 0 is sampled
on the fourth edge may be discarded too. A frame whose byte 0 is sampled later is
handled normally.
