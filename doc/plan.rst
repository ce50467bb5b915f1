==========================
Eunice-ARQ specification
==========================

Eunice-ARQ is the cross-carrier ARQ retransmit scheduler of a four-carrier bonded
backhaul modem. It takes the framer's 64-bit stream at one word per cycle, cuts
it into blocks of 30 payload words, keeps every block in a retransmit buffer until
the far end acknowledges it, and sends it on the carrier that is expected to
deliver it first. Blocks that are reported lost or time out are sent again, on
whichever carrier is then the earliest. The design is hardened as one flat block,
``eunice_arq``, on IHP SG13G2 with a core clock of 8.533 ns.

What is seen at the ports and in the registers, including the block format, the
ack rules, the register map and the behaviour under reset, is given in the
Eunice-ARQ interface.

Data path
=========

Ingress accepts the framer's words, computes the CRC-32 of each block's 30
payload words, and writes the payload words and the CRC word into one of ``W``
buffer slots over one of two write buses. When the block's last payload word has
been accepted, the carrier pick names a lane and the block's slot is pushed on
that lane's queue. The lane builds the header word from its queue entry, then
reads the stored words from the block's bank, one word a cycle, through the
bank-to-lane crossbar, and sends the packet.

Acks from the four decoders are merged into the outstanding-block state, which
releases acknowledged blocks and moves the window base. Loss reports and
timeouts put blocks on the resend queue, from which they go to the lane of the
carrier picked at that time. The configuration lives in a register ring node on
its own clock and is copied to the core by a handshake.

Level and parameter
===================

The design has one level, ``eunice_arq``, which is the top module, the sign-off
name and the build folder. Its 42,409 cells and seven macros (run R1) fit one
OpenROAD run, so no partition is hardened. Flat timing across levels therefore
does not apply. A derivative at the planned window of 128, ``eunice_arq_w128``,
is a second flat block built from the same RTL (`Derivative at the planned
window`_).

The block window ``W`` is the parameter ``BLOCK_WINDOW``, a multiple of 16 from
96 to 128. The buffer has ``NB = W / 16`` banks of 16 blocks each (6, 7 or 8).
Slot indices are 7 bits wide, and every unit works at each of the three values.
The default is 96, chosen at the first synthesis because it comes nearest the
planned 31,000 cells.

.. list-table:: Flow synthesis of one RTL version (run S2, synthesis sweep)
   :header-rows: 1
   :widths: 20 40 40

   * - ``W``
     - cells
     - bank macros
   * - 96
     - 40,805
     - 6
   * - 112
     - 46,317
     - 7
   * - 128
     - 46,276
     - 8

Every figure below that depends on the window is given for ``W`` = 96, except
in the derivative's section. The windows of 112 and 128 remain supported by the
RTL and are exercised by ``make bench-windows`` (see `Verification`_).

Size
----

The requirements estimate the block at 31,000 cells, which the architecture
split into units at ``W`` = 128 with about 6,000 flops. The frozen RTL
synthesizes to 42,409 cells at ``W`` = 96 (run R1), 37% above that estimate at
the smallest window. Nothing was padded or removed to move the count.

.. list-table:: Estimate against synthesis
   :header-rows: 1
   :widths: 30 30 40

   * - quantity
     - estimate
     - synthesized
   * - cells
     - 31,000
     - 42,409 at ``W`` = 96 (run R1), 42,399 without buffers and ties
   * - registers
     - about 6,000
     - 8,789 (run R1)
   * - ack merge
     - 9,000 cells
     - 20,602 cells at ``W`` = 128 (runs S1 and S2)
   * - each egress lane
     - 400 flops
     - 602 flops (run S2)

The count at ``W`` = 96 grew from 40,805 (run S2) to 41,820 at commit dc7e275
and to 42,409 on the frozen RTL, as pipeline stages were added for timing. The
excess sits mainly in the ack merge and in the lanes' state. The ack merge keeps
eleven bits for every slot (busy, lost, pending, waiting and sent flags, a 4-bit
attempt and a 2-bit carrier), each slot behind a separate clock gate. Around that
state it rotates four 32-bit bitmaps into ``W`` slot positions, runs three
``W``-way picks (window base, loss reports and resends), and looks up the owner
of a slot for each of the four lanes and for the event path. Each lane holds 8
queue entries of 23 bits (slot, sequence and attempt, the last two for the owner
check), a skid buffer of five words for the five edges from a read grant to the
output register, and the port register with a spare word. That makes 632 flops
of data per lane before its control.

The specification's cell setting is 62,000 cells, and the sign-off size check
allows up to 93,000, 1.5 times that setting. The setting is a ceiling at twice
the estimate, because synthesis settings alone move the count by half. The count
itself is held down by the block window, and the frozen outline bounds the area.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``arq_ingress``
     - AXI4-Stream slave, 30-word cut, 64-bit parallel CRC-32 (``arq_crc32``) over
       its own copy of each accepted word, two bank write buses, block allocation
       and block-complete event, the mask of banks due for a write
   * - ``arq_bank`` (x ``NB``)
     - single-port arbitration (ingress write first, then lane reads round robin,
       with a combinational grant), two-to-one write bus select, request register
       at the macro inputs, SRAM wrapper, read-data register at the macro pins
   * - ``arq_xbar``
     - and-or selection from the ``NB`` read-data registers to the four lanes,
       64 bits, with one register per lane at the lane end
   * - ``arq_egress`` (x4)
     - lane queue of 8 entries, read engine, owner checks, skid buffer of five
       words, header word built from the queue entry, output stage of the port
       register and one spare word, abort word
   * - ``arq_ackmerge``
     - ack input registers, placement and spread stages, one-cycle recurrence,
       window base and next slot and sequence, per-slot attempt, carrier and
       progress flags, owner sequence derived from the next sequence, loss and
       resend pending masks
   * - ``arq_pick``
     - log-depth circular first-set pick, used by the ack merge
   * - ``arq_desc``
     - 256x32 descriptor table, writes at allocation and at queueing, round-robin
       timeout scan
   * - ``arq_carrier``
     - rate dividers, backlog and arrival estimate, earliest-carrier pick, loss
       levels, retry limits, timeouts, two-stage resend or give-up decision, lane
       queue pushes
   * - ``arq_ring``
     - ring node and register file on ``clk_ring``, ring side of the
       configuration transfer, ring copies of the counters, the sequence
       mirror and the hold-off flag
   * - ``arq_cfg_core``
     - core side of the configuration transfer, configuration in use, joint-reset
       hold-off, sequence load after a reset, counters and their copy to the ring
   * - wrappers
     - ``arq_sync``, ``arq_reset_sync``, ``arq_clock_gate``, ``arq_sram_512x64``,
       ``arq_sram_256x32``

The descriptor table holds two words per slot. Word ``2s`` holds the sequence,
carrier, attempt and queued flag of slot ``s``, and word ``2s + 1`` its send time.
At ``W`` = 96, 192 of its 256 words are used.

Some stages exist for timing alone. The carrier unit registers the state of an
event's block and decides the resend or give-up in the next cycle. The ack merge
keeps decoded copies of the event slot and of the deciding slot a cycle behind
it, so the lookups by those slots are and-or trees and a decision's mark reaches
each entry from registers of that entry (its select bit, its busy bit and one
registered ready term from the carrier unit). Each slot's clock-gate enable is
therefore made from registers alone. The crossbar registers each lane's word at
the lane end of the read-data channel, so the wire from a bank to the lanes has
a cycle of its own. Ingress keeps the next slot's bank, row and bank pair in
registers, because the next slot holds still for 28 cycles before a block's
first or last word uses it, which takes the divide by ``NB`` out of the write
bus and ``write_due`` paths. The counters register their increments once more
before the 32-bit adds, so a count reaches its counter two cycles after its
event. The ports cannot see this lag, because a counter read through the ring
may already be up to 64 ``clk_ring`` cycles old.

Slots, banks and write buses
============================

A slot counter advances modulo ``W`` together with the 12-bit sequence number, so
consecutive blocks take consecutive slots. It starts at 0 after a core reset. The
slot is not derived from the sequence modulo ``W``, because 4096 is not a
multiple of 96 or 112. Slot ``s`` lives in bank ``s mod NB`` at rows
``(s div NB) * 32`` to ``(s div NB) * 32 + 31``, and word ``k`` of the block is
at row ``(s div NB) * 32 + k``. Consecutive blocks therefore go to consecutive
banks. The header is not stored, so row
``(s div NB) * 32`` is not written and the buffer holds words 1 to 31. The
mapping at each window is given in the Eunice-ARQ rebank note.

Ingress drives two 64-bit write buses. The bus is chosen by slot parity
(``slot[0]``), not by bank parity, because at ``NB`` = 7 banks 6 and 0 take
consecutive blocks. Since ``W`` is even, slot parity alternates across the wrap
as well. Each bank selects one of the two buses by the slot being written, and
with ``NB`` even the select folds to a constant. At ``W`` = 96 the even banks
take bus 0 and the odd banks bus 1.

A block is allocated, and a full window drops its base block, in the cycle after
the edge that accepts its first payload word. The lanes see the new owner one
edge later, so a waiting entry of the dropped block is discarded, and a packet of
it in flight ends with the abort word, before any row written by the new block
can reach a lane. The first write reaches the macro two edges after the word is
accepted.

While ingress does not pause, a block holds its bus for 31 consecutive cycles.
Each payload word is on the bus in the cycle after the edge that accepts it, and
the CRC word one cycle after the last payload word. A bank port serves the
ingress write first and lane reads round robin after it.

Ack merge recurrence
====================

An ack word passes three registers before it acts: the ack input register at the
east edge, the placement register and the mask register. The recurrence then
applies it.

The placement stage keeps the bits of the bitmap that fall on outstanding blocks
and computes where they go. It counts from the next sequence rather than from the
window base. With ``behind = next_seq - base_seq`` modulo 4096 and ``count``
blocks outstanding, bit ``i`` is used when ``behind - count <= i < behind``, and
it goes to slot ``(next_slot - behind + i) mod W``. This is the rule of the
Eunice-ARQ interface, with the signed distance ``d = count - behind``, and it
keeps the window base out of the subtraction. An ack that starts before the
window base therefore still acknowledges the blocks at and after it. The spread
stage shifts each channel's field into slot order, folds it modulo ``W`` and ORs
the channels, with separate masks for acknowledgements and loss reports.

The recurrence stage ORs the acknowledgement mask with the give-up clear, clears
those entries of the ``W``-entry outstanding state, sets the entry of a new
allocation, and runs a ``W``-way circular priority pick of the first busy entry
from the window base. The pick gives the new window base, which releases the
acknowledged prefix and qualifies the next masks. An allocation wins over any
clear of its slot, and the pick leaves it out, because it is the newest block
even when it takes the slot of the base that it drops. This loop is closed in one
cycle at 8.533 ns and fans out to all ``W`` entries.

A mask is placed against the window of two cycles before it is applied. A slot
allocated in either of those cycles may hold a new owner, since a full window
gives the new block the slot of the dropped base, so the spread stage removes
both slots from the mask. A give-up is decided against the slot's owner, and its
clear loses to a new allocation of the slot in the same cycle. Allocation keeps
``next - base`` at most ``W`` by dropping the block at the base, so a stuck base
cannot let an ack reach a reused slot.

The pipeline model of the ack merge has one stage between the ack input register
and the recurrence, with the removal of one cycle's allocation. The second stage
and the removal of the second allocation are reasoned, not model-checked.

The loss mask is kept per slot and handed to the carrier unit one slot per cycle.
An acknowledgement in the same mask wins over a loss report. A loss report is
applied only if the slot's latest attempt had been sent to its end by the edge
that sampled the report. The slot's sent flag is set by a done event whose entry
still matches the owner, on the edge after the one that takes word 31, and the
report stands in the loss mask two edges after its sampling edge ``S``. The
report is therefore tested against the flag as it stood after edge ``S + 1``,
one edge before the report reaches the mask, so a report sampled while word 31
is still on the port finds the flag clear. A report that fails the test is
discarded and never held. A pending loss bit is cleared by an ack, a give-up, an
allocation of the slot and a decision on it.

Lanes, lane queues and resend queue
===================================

A lane queue entry carries the block's slot, sequence and attempt. Before the
lane starts an entry, it compares the entry with the slot's owner (busy,
sequence and latest attempt) and discards the entry on any mismatch. The
comparison is registered, so the lane may have requested words 1 and 2 from the
entry's bank by the time it discards a stale entry. While the packet is being
sent, the lane compares the sequence and attempt only. A release by
acknowledgement or give-up clears busy alone, so the packet finishes, while a new
owner of the slot or a later attempt aborts it. The completed send is recorded in
the slot's sent flag only if the entry still matches the owner with busy set, and
not after an abort. The descriptor is written only at allocation and when a block
is queued, so a lane does not write it, and the timeout runs from queueing even
when the packet leaves later. The descriptor port serves, in order of priority,
the allocation write, the two writes of the oldest queueing record (send time
first), and the scan reads. Up to four records wait in registers, and a resend is
pushed only while at most two wait, so no write is dropped and only the scan is
delayed.

The timeout scan reads both descriptor words of a slot whose block is
outstanding and not waiting in the resend queue, in two cycles, and passes any
other slot in one. It waits at a slot that it reads while the port serves a
write or while its event queue of four has no room. With one block outstanding
and no writes, the scan therefore visits that block every ``W + 1`` cycles (97
at ``W`` = 96). An overdue visit puts a timeout event in the queue, which the
carrier unit takes in the next cycle unless it takes a loss event then. The
bench's timeout tests measure the low bits of the timeout against this period.

The owner check compares slot, sequence and attempt only. An entry that waits in
a stalled lane for ``lcm(4096, W)`` blocks (12,288 blocks or 3.1 ms at ``W`` =
96) can match a new block with the same three values, and that block is then
sent once more with a correct header and data. The models exclude this case by
bounding the round trip.

The lane builds word 0 from its queue entry (sequence, attempt and the lane's
carrier index) and does not read it from the buffer. Word 0 leaves one cycle
ahead of word 1. The stored words follow through a skid buffer of five words,
which keeps one read a cycle going across the five edges from a read grant to
the output register.

The lane's output stage holds the port register (``egrN_tdata``,
``egrN_tvalid``, ``egrN_tlast``) and one spare word. The lane loads the stage
whenever the spare word is empty, and a word that meets ``egrN_tready`` low goes
to the spare word. ``egrN_tready`` therefore reaches only the enables of these two
registers, ``egrN_tvalid`` and the lane's event registers, and no lane logic. For
the same reason a finished packet frees the read engine on the registered done
event, one cycle after its last word left. An abort word takes the place of the
packet's next word that is not yet on the port, which may be the word in the
spare register, and a packet is past aborting only once word 31 is on the port.

The read engine holds the entry that the lane is sending apart from its queue.
Because a carrier whose lane queue is full is not picked, a stalled carrier stops
taking blocks once it holds 9, one in the engine and 8 in the queue, and its
blocks time out and go to another carrier. A push goes to the registered pick
only if that lane's queue is not full in the push cycle, so a lane queue takes at
most one push a cycle and never overflows. A resend otherwise stays staged, and a
new block sets its pending bit and leaves like a resend. A new block goes ahead
of a staged resend in the same cycle.

The resend queue is a ``W``-bit pending mask, one bit per slot, so it has no depth
to overflow. The attempt to send is the slot's latest attempt in the owner table.
A ``W``-way circular priority pick from the window base slot offers the oldest
pending slot. The pick sees a take only in the following cycle, which offers
nothing then unless an older slot has become pending, so a run of resends leaves
about every second cycle. A resend leaves in a cycle in which a carrier can be
picked and no block-complete event takes the pick, since a new block goes first.
A pending bit whose block is released is cleared without a push. A new block that
finds no carrier at its block-complete event sets its pending bit with attempt 0,
and leaves the mask like a resend.

Latency
=======

Cycle ``n`` is the ``n``-th clock edge after the edge that accepts a block's last
payload word (cycle 0). The carrier is picked in every cycle, so a pick is ready
at cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - 0
     - last payload word accepted and put on its write bus
   * - 1
     - block-complete event and CRC word registered, and the slot pushed on the
       picked lane's queue (the push is combinational from the event and the
       registered pick)
   * - 2
     - entry in the lane, which requests word 1 from the bank, and CRC word at
       the bank's macro inputs
   * - 3
     - read of word 1 registered at the bank's macro inputs
   * - 4
     - macro clocked for the read
   * - 5
     - word 1 in the bank's read-data register
   * - 6
     - word 1 in the crossbar's lane register, and word 0 in the lane's output
       register with ``egrN_tvalid`` high
   * - 7
     - word 0 taken by the carrier, and word 1 in the output register
   * - 8
     - spare, used when another lane's read of the same bank is served ahead of
       word 1

Word 0 is launched at cycle 6 and taken by the carrier at cycle 7, which is the
figure that the testbench reports. The specification's limit is cycle 8. Word 0
follows the grant of word 1, so each lane that the bank serves ahead of word 1
delays it by a cycle, and with two other lanes on the bank word 0 is taken at
cycle 9. A lane queue that fills in the push cycle sends the block through the
resend queue first. The bound in the Eunice-ARQ interface, section Egress, is
therefore stated for at most one other lane on the bank and no full lane queue.

Two registers lie between the macro and the lane. The read-data register sits
next to the macro pins because the 512x64 macro's clock-to-output at the slow
corner is 6.31 to 6.73 ns (read from the kit's Liberty), which leaves about
1.5 ns of the 8.533 ns period after the 256 ps uncertainty. The crossbar's lane
register sits at the east end of the read-data channel, so the cycle after the
read-data register carries the channel wire and the bank select, and the cycle
after that the lane's skid buffer, spare word and output register.

Throughput
==========

Ingress takes one word a cycle and writes 31 words for every 30 it accepts, which
one write bus cannot carry. With two buses and consecutive blocks on alternate
buses, the CRC word of one block and the first payload word of the next are
written in the same cycle on different buses. Each bank is written for 31 cycles
in every ``30 * NB`` cycles (180 at ``NB`` = 6) and is free for reads otherwise.

With resends of one block in eight, egress carries ``32/30 * 9/8 = 1.2`` words a
cycle over four lanes, of which ``31/30 * 9/8 = 1.16`` are read from the buffer.
Spread over six banks this is at most 0.19 read words per bank and cycle,
against at least 0.83 free.

A lane reads the stored words of its block in 31 consecutive cycles, so it starts
a block only when its bank is not due for an ingress write in that time. Ingress
visits the banks in order, so the banks due are that of the block being received
and the next one. The rule applies only in a cycle that follows an accepted word,
and it holds back only the first read of a block. Once that read is requested,
the block's remaining reads go ahead whichever banks fall due.
While ingress pauses, even inside a block, a lane may start at once, because
otherwise a block in the next bank to be written, or in the bank being written,
would wait for as long as the pause lasts. When ingress resumes, or when
``egrN_tready`` stretches a read past the time allowed for, the read can still
meet the write and pause.

Round-trip coverage
===================

A slot is reused ``W`` blocks after it was allocated, which at 30 cycles or
256 ns per block is 24.6 us at ``W`` = 96 (28.7 us at 112 and 32.8 us at 128). A block that is still outstanding then is dropped, so
ingress does not stall. A lost block is therefore resent once for any round trip
under 24.6 us, and a second resend needs two round trips within that time.

Taking slots from a free mask in any order would cover more under loss, but each
ack bit would then need a sequence match at every entry, about 46,000 cells for
four channels, which does not fit the block.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - clock or mode
     - definition
   * - ``clk_core``
     - 8.533 ns (117.19 MHz), the framer's word rate
   * - ``clk_ring``
     - 40 ns (25 MHz), asynchronous to ``clk_core`` in ``func``
   * - ``func``
     - functional mode, ``scan_en`` = 0 and ``test_mode`` = 0
   * - ``shift``
     - scan shift, ``scan_en`` = 1 and ``test_mode`` = 1, both clocks at 40 ns and
       timed together

Every flop is on one of the two clocks. ``clk_core`` reaches nearly all flops
and the seven macros, and ``clk_ring`` stays in the west region. Both clock ports
are on the west edge, and each drives a ``sg13g2_buf_16`` placed at the port, so
that the port's driver sees one input rather than the wire to the tree's root.

Clock distribution
------------------

The RTL instantiates 199 clock gates (``sg13g2_slgcp_1``) for its gated register
groups. Synthesis adds a gate for every other load enable that three or more
registers on a clock port share (``clockgate``), 191 gates for 2,646 registers
in release 2.4 (169 for 1,374 in release 2.2), since those registers otherwise
took their clock every cycle and their enable multiplexers took more area than
the gate. Release 2.4's load enables (`Changes after RTL freeze`_) reach the
clock gate the same way. Each added gate takes ``scan_en`` on
its test enable, as the RTL's gates do. A register behind one of the RTL's gates
whose enable the synthesis would gate again instead gets a gate on the port clock
with the AND of both enables. The two latches open in the same phase and both
take ``scan_en``, so the gated clock is the same, and the register keeps one gate
in its clock path.

Before the tree is built, each gate is placed at the centre of the registers it
clocks. The bank registers that drive a macro's inputs and those that its outputs
feed are fixed at the macro's pin edge through global placement, each over its
own pin, so a bank's write-data and read-data gates end up at that edge as well.

``clk_core`` is distributed by the flow's own script (``flow/clock_tree.tcl``),
which finds every object by query on the placed database:

#. A ``sg13g2_buf_16`` at the port drives a trunk to the centre of the core, with
   a repeater wherever the run would exceed 750 um.
#. From the centre an H-tree of three levels halves the core along its longer
   side at each level and ends in eight taps, one at the centre of each region of
   about 590 um by 735 um. Each half of a level has its own ``sg13g2_buf_16`` at
   the centre, and repeaters stand at most 600 um apart, so that no net carries
   both branches' wire. A node that would fall on a macro or its halo moves to
   the nearest free point.
#. Every run takes the shortest rectilinear path round the macros with their
   halos, and round the channels under 40 um between them, which hold no rows.
   The SRAMs block the vertical layers, so a straight branch across the bank
   stack was routed the long way round, 1,200 um for 470 um, and read 0.265 ns
   of slew (run R7). A run that goes round a macro has a repeater at each corner
   of its path, since the corners lie in the rows beside the macros, and further
   ones evenly between them. The branch to the south-west quadrant runs 1,384 um
   west of the bank columns with two repeaters.
#. Each register clock pin and clock gate joins the region of its nearest tap. A
   gate whose registers lie in several regions gets a copy in each further region.
   A gate with more than eight loads then gets a copy for each further compact
   group of eight, placed at the group's centre (513 copies on run R7's
   placement). Every copy shares its gate's enable and takes ``scan_en`` from the
   nearest net of its tree. A gated register is thus two cells below its gate's
   clock pin, the gate and at most one buffer. With one gate for all its
   registers, the gate's output took a buffer for its slew, a ``sg13g2_buf_16``
   and a leaf buffer, and 5,000 gated registers came 0.25 ns behind the ungated
   ones.
#. At each tap one ``sg13g2_buf_16`` drives the region's registers, and the gates
   hang in compact groups of up to eight, each group on a ``sg13g2_buf_8`` at the
   group's centre. Beyond seven groups the group buffers hang on further
   ``sg13g2_buf_16`` cells, one for every eight, level by level. Eight
   ``sg13g2_buf_16`` inputs (128 fF) took such a buffer over the slew limit.
#. Each local net gets a tree of clusters: the loads are split in two across the
   longer side of their box, the first part taking a multiple of eight, until
   each part holds at most eight. Each part gets a buffer at its centre
   (``sg13g2_buf_8`` at the leaves, ``sg13g2_buf_16`` above), and the step
   repeats until the net drives at most eight. A gate with more than two loads,
   or with loads spread over more than 30 um, first gets a ``sg13g2_buf_8``
   beside it, since the gate comes in one size only and a ``sg13g2_buf_16``'s
   input alone (16 fF) takes its output edge over 0.13 ns at the slow corner.
#. Every pin of the clock network over 0.13 ns at the slow corner is then
   repaired. A buffer driver takes the next size up to ``sg13g2_buf_16``. A
   ``sg13g2_buf_16`` or a gate still over gives the far half of its loads to a
   copy of itself beside it, fed from the same net, so that no level is added
   below it, unless that net already drives eight loads. Loads that lie
   together far from their driver get a buffer halfway along the wire. The repair judges clock wires at Metal4's resistance, because
   the estimate's clock wire resistance stands for the vias of short leaf nets
   and overstates long runs.
#. The early branches are then delayed. Ahead of the highest driver whose
   registers all arrive early, ``sg13g2_buf_2`` cells are put in series, at most
   four in one pass, until every register arrives within 0.55 ns of the latest at
   the slow corner on placement parasitics (0.28 ns for ``clk_ring``). Only the
   grossly early branches of ``clk_core`` are delayed here, since this estimate
   misjudged the branches by up to 0.14 ns.
#. The SRAM clock pins are hung on the tree as described below, the clock
   network is repaired again, and ``clk_ring`` is brought to its reference
   arrival with buffers in series at its root.
#. The tree of ``clk_core`` is finished on a global route (``grt_clock`` stage,
   ``flow/clock_route.tcl``), whose estimate follows the extraction of the routed
   block within about 0.05 ns in arrival and 0.01 ns in clock slew (runs R7 and
   T1), where the placement estimate was off by 0 to 0.14 ns from branch to
   branch. The slew repair runs twice more at 0.13 ns. The clock-tree stage's
   delays then come out, one buffer at a time, wherever the latest register
   below one stays 0.1 ns over the floor of the spread, since that stage put
   some above whole taps whose gated registers this estimate finds late. The
   early branches are delayed to within 0.45 ns of the latest, further down
   where a delay came out, and buffers at the root bring the mean register
   arrival to 2.168 ns, release 2.1's 2.122 ns plus
   the 0.046 ns by which the global route read later than the extraction in run
   R7 (see `Clock arrival held for the top level`_). One root buffer moves the
   mean by about 0.09 ns, so the result can lie half of that from the target.
   An SRAM clock that the balancing left more than 0.15 ns early against its
   read registers then gets ``sg13g2_buf_2`` cells in series ahead of its
   buffer. The data repairs start from a route of their own, since
   ``repair_design`` stopped with EST-0104 (inconsistent parasitics) after these
   edits in one session.

``clk_ring`` reaches only the ring node in the west region, 704 registers behind
seven gates, and the tree builder serves it with clusters of at most 8 sinks
within 60 um (the Liberty fanout limit of 8 binds clock nets too), gate clusters
of at most 8 within 100 um and ``sg13g2_buf_2`` to ``sg13g2_buf_8``.

The SRAM clock pins are taken off ``clk_core`` before the tree is built. Each is
then driven by its own buffer from the ungated tree net whose arrival comes
nearest the mean arrival at that SRAM's read-data registers. A macro clock that
arrives late eats into the read path, whose clock-to-output already takes most of
the cycle, and into the hold margin at the macro's inputs. Left to the tree
builder, the SRAMs sat on the clock-gate tree behind delay buffers. In a clock
tree trial on the placed database of run P2, the descriptor macro's clock then
came 0.68 ns after its address register's and broke the macro's hold time of
0.75 ns by 1.14 ns at the slow corner. A tree net alone matches only to the step
between tree levels, so a late pick costs four times an early one, and a clock
that is still more than 0.15 ns early gets ``sg13g2_buf_2`` cells in series ahead
of its own buffer.

Repair buffers that placement leaves on clock nets are removed before the tree
is built, so that every register and gate is a load of its clock's root net. The
global-route stage measures the clock network again against 0.13 ns after its
data repairs. In run R7, whose tree was balanced on the placement estimate alone,
that repair took 210 clock nets after the balancing and put up to 0.28 ns on two
taps, and the routed block's registers came out 0.77 ns apart at the slow corner
(Eunice-ARQ runs, run R7). Each ECO round then repairs the clock network's pins
on the extracted wires to 0.145 ns before its data repairs, since one pin that
the global route's estimate left under 0.13 ns read 0.154 ns on the routed block
of run R10.

Release 2.4.1's layout (commit 8fdc109) ends with one more stage on the routed
block (``clock_shift``, ``flow/clock_shift.tcl``, now ``make clock-shift``), which
moves both trees as a whole at their root, because release 2.4's clock gates and
their copies left ``clk_core`` early and ``clk_ring`` late against release 2.1
(`Clock arrival held for the top level`_). Two ``sg13g2_inv_8`` go between the
``clk_core`` port and its first root buffer. On ``clk_ring`` the root delay buffer
next to the port comes out and the second buffer after the port goes down to
``sg13g2_buf_4``. Every register, gate and SRAM clock of a tree moves by the same
delay, so register-to-register timing inside a clock does not change and the
port budgets move with the mean arrival that they count from. The current RTL's
tree meets release 2.1's arrival without these edits (run R31: ``clk_core``
+0.022 ns at the slow corner), and on it they put the mean 0.094 ns late (run
R29), so the final database of both levels follows the last ECO round.

In ``shift`` both clocks come from one tester edge, so the root of ``clk_ring``
is delayed to its own reference arrival, which lies 0.14 ns after
``clk_core``'s. Without that delay the crossing paths missed hold in ``shift`` by
up to 2.5 ns (run M10). In ``func`` the delay changes nothing that is timed,
since the ring ports count from the ring's own mean arrival and the crossings
are bounded by ``set_max_delay -ignore_clock_latency``.

Clock arrival held for the top level
------------------------------------

The top level balances its registers to the block's mean register arrival, and
every port budget counts from it. A tree that arrived earlier or later than
release 2.1's would move every boundary path at the top, while sign-off
re-centres on the new tree and still passes. Each clock's mean register arrival
therefore stays within 0.05 ns of release 2.1's at the slow, typical and fast
corners, and so do the views' minimum and maximum clock paths. The reference
figures are those of run R6, kept in ``flow/clock_reference.tcl``:

.. list-table:: Release 2.1's clock arrival in ns (run R6)
   :header-rows: 1
   :widths: 16 14 18 18 18 16

   * - clock
     - corner
     - mean register arrival (``check-final``)
     - model minimum (views)
     - model maximum (views)
     - mean (views)
   * - ``clk_core``
     - slow
     - 2.122
     - 1.801
     - 2.374
     - 2.068
   * - ``clk_core``
     - typical
     - 1.379
     - 1.176
     - 1.579
     - 1.347
   * - ``clk_core``
     - fast
     - 0.952
     - 0.808
     - 1.108
     - 0.932
   * - ``clk_ring``
     - slow
     - 2.262
     - 2.000
     - 2.375
     - 2.202
   * - ``clk_ring``
     - typical
     - 1.444
     - 1.274
     - 1.542
     - 1.409
   * - ``clk_ring``
     - fast
     - 0.998
     - 0.889
     - 1.054
     - 0.977

The check-final mean is about 0.054 ns above the views' mean because the
functional SDC drives the clock ports through ``sg13g2_buf_4`` and the views'
constraints leave the driving cell out. The global-route stage brings the mean of
``clk_core`` to 2.168 ns on its own estimate, and the clock-tree stage brings
``clk_ring`` to 2.240 ns on the placement estimate, both with buffers at the
root. Buffers can delay a tree but not hasten it, so a
tree that comes out later than the reference stays later. The tree is therefore
built short enough to need root delay: in trial T9 on run R7's placement,
``clk_core`` read 1.936 to 2.459 ns of late arrival on the global route before
one ``sg13g2_buf_16`` at its root brought the mean to 0.030 ns over 2.168 ns.

In release 2.4 (run R16) the tree of ``clk_core`` still came out early on the
routed block: its views' longest path was 0.108 ns and its shortest 0.064 ns
before release 2.1's, while ``clk_ring``'s were 0.064 ns and 0.053 ns after.
Release 2.4.1's ``clock_shift`` stage (`Clock distribution`_) therefore moves
both trees on the routed block, where the arrival is known. Its edits were chosen by timing trial
root edits on run R16's routed block (``scripts/clock_shift_trial.tcl``), once
with the functional constraints as ``check-final`` counts the mean and once
without the driving cells as the views are written. The two differ at the root:
a small cell at the port gains from the port's lighter load under the functional
constraints and not in the views. One ``sg13g2_buf_16`` at the root of
``clk_core`` moves the views' mean by 0.092 ns at the slow corner, past the
0.089 ns that the mean allows, so an inverter pair is used instead.

Insertion delay that the die allows
-----------------------------------

The clock ports sit on the west edge at mid height, and the farthest registers
lie about 2.3 mm east and 0.6 mm north or south of them. The H-tree gives every
tap the same wire length from the port: 1,209 um to the centre of the core and
1,257 um from there to a tap (593, 368 and 296 um at the three levels). A run of
``sg13g2_buf_16`` with its wire takes about 0.047 ns per 100 um at the slow
corner, whatever the spacing between 400 and 750 um (trial T3 on placement
parasitics: 0.150 ns after the port buffer, 0.689 ns at the centre, 1.35 to
1.38 ns at the taps), so no tap can come earlier than about 1.3 ns. Below a tap,
an ungated register needs the tap's buffer and one or two cluster levels, about
0.45 ns. A gated register needs a group buffer, the gate (0.22 to 0.26 ns) and
at most one buffer beside it, about 0.6 ns, since each gate has a copy for every
eight of its registers. The latest register
therefore arrives at about 2.2 to 2.5 ns at the slow corner, within the budget of
2.56 ns below, and delaying the early branches brings every other register within
0.35 ns of it.

.. list-table:: Clock tree budget, measured by ``make check-final`` on the final layout
   :header-rows: 1
   :widths: 34 14 52

   * - quantity, per clock, mode and corner
     - limit
     - derivation
   * - register skew, latest minus earliest register clock arrival
     - 0.600 ns
     - sign-off holds every port register within 300 ps of the mean arrival in a
       block without macros (500 ps with them), and the tighter window for every
       register gives twice 300 ps
   * - SRAM clock pin minus the mean arrival at its read-data registers
     - 0.256 ns either way
     - one setup uncertainty, 3% of the period
   * - insertion delay, latest arrival at a register or SRAM clock pin
     - 2.56 ns
     - the 5% early and late derates spread an unshared clock path by 10%, and
       that spread is held to one setup uncertainty

The domains exchange three things: the configuration file from the ring to the
core (four-phase request and acknowledge, data word in flops without reset), and
the counters and the next-sequence mirror from the core to the ring. The file
word carries the register file, the mirror with its valid bit and the ring's copy
of the hold-off flag. The request and acknowledge bits of each transfer, and the
single bits ``ring_running`` and ``file_want``, pass through ``arq_sync`` (two
flops). The data words are held stable in flops without reset while the other
side captures them. The counter copy word holds one pair of counters
(``stat_pair``), the pair's own index (``stat_pair_index``), the next sequence
and the two ``STATUS`` flags, all loaded on the gated clock ``stat_clk`` at the
start of each copy. The ring places the pair by ``stat_pair_index`` and not by
the core's copy index ``stat_index``, which a core reset clears. Every crossing
path is bounded by the specification's longest ``set_max_delay`` of 8.533 ns.

The core holds the ring's file once it has captured it while the ring runs. After
a ring reset the ring raises ``ring_running`` and the file request on the same
edge, but from two flops by two routes, so the core's synchronizer can pass them
in either order. Route skew within the 8.533 ns bound and one cycle of
metastability part them by up to two ``clk_core`` cycles, so a request seen up to
two ``clk_core`` cycles before ``ring_running`` counts as captured while the ring
runs. Without this allowance the core would acknowledge a file that it does not
hold, the ring would end the transfer, and ingress would stay closed until the
next write or reset.

One four-phase cycle of the file transfer takes about 10 ``clk_ring`` cycles,
because the acknowledge passes a two-flop synchronizer of up to 3 ``clk_ring``
cycles on each of its edges, and the core side adds less than one ``clk_ring``
cycle per edge. A write that arrives just after a transfer has started waits for
that cycle and is captured about 2 ``clk_ring`` cycles into the next. With the
register update after the frame's last byte, this is about 14 ``clk_ring``
cycles, against the bound of 32 ``clk_ring`` cycles in the Eunice-ARQ interface,
section Register ring.

Resets
======

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released through
``arq_reset_sync`` (two flops) in their own domain. A reset of one domain alone,
the joint reset and the hold-off after it are specified in the Eunice-ARQ
interface, section Resets. The rules rest on three mechanisms:

* When either reset ends, the ring node sends the whole register file again, and
  ``igr_tready`` stays low until the core holds it, which it does once it has
  captured the file while the ring runs (`Clocking`_). The core therefore takes
  up the ring's file after every reset before it accepts a word. Until then,
  after a ring reset alone, it keeps the configuration that it held.
* The ring mirrors the core's next sequence. A core reset alone resumes from the
  mirror plus 16, which covers the mirror's update interval of 16 ``clk_ring``
  cycles (at most three blocks at 256 ns per block) with margin, so acks for
  blocks sent before the reset fall outside the new window. The mirror is
  updated only on ``clk_ring``, so the margin covers only a core reset that
  follows 16 cycles of running ``clk_ring``.
* After a joint reset the mirror is invalid, so the sequence starts from
  ``START_SEQ``, and ingress and acks are held off for 4096 ``clk_core`` cycles
  (35.0 us) from the core's capture of the file. This is longer than the covered
  round trip at every window (at most 32.8 us, at ``W`` = 128), so no ack from
  before the reset is still in flight when the first new block is sent. The file
  also carries the ring's copy of the hold-off flag (``STATUS[17]``), so a core
  reset alone during the hold-off starts it again from the core's capture of the
  file and restarts the sequence at ``START_SEQ``, as a joint reset does. The
  ring refreshes that copy with the mirror at least every 16 ``clk_ring``
  cycles, so a core reset alone that begins within 16 ``clk_ring`` cycles after
  the hold-off ends can start it again too.

A ring reset clears the mirror, its valid bit and the copy of the hold-off flag.
A core reset whose first file carries an invalid mirror or the hold-off flag is
handled as a joint reset, with or without an overlapping ring reset. A ring reset
alone leaves the core's hold-off counter running, and its default file loads the
default ``START_SEQ`` while no block has been allocated. The copy words in both
directions are held in flops without reset and are loaded only while their
request is low, so a reset of either side never changes a word that the other
side may capture. This includes the index of the counter pair, so a copy that
meets a core reset still lands in the ring's copies of its own pair.

The minimum length of each reset is set by the slowest observer. A reset must be
seen by the other domain's two-flop synchronizer, which takes up to 3
``clk_ring`` periods (120 ns). One period of margin gives 4 ``clk_ring``
periods, 160 ns, for both resets. In ``shift`` both clocks run at 40 ns, so the
same length holds.

Scan and test
=============

Scan is inserted in two steps. After synthesis, and before the outline is sized,
every flop is replaced by its scan equivalent and every scan enable is tied to
``scan_en``. The stage stops if a flop is left without a scan equivalent. The
starting utilization is therefore taken on the scan-replaced netlist.

The eight chains are stitched after global placement, on the placed database.
Each scan flop belongs to the clock port found behind its clock pin through
clock gates, buffers and inverters. Within a domain the flops are ordered by
location, in columns 100 um wide, up one column and down the next. The smaller
domain (``clk_ring``) comes first in the order, which is then cut into eight
chains whose lengths differ by at most one flop, so at most one chain crosses
between the domains. The scan ports are timed against ``clk_core``, so a chain
that holds ``clk_ring`` flops is rearranged to start and end on ``clk_core``
flops, with half of its ``clk_core`` flops ahead of the others. Where a chain
changes domain, a lockup latch (``sg13g2_dllrq_1``, enabled by the clock of the
flop before it) holds the last bit of the earlier domain. A chain does not end on
the first stage of a synchronizer, which is swapped with an earlier flop of its
domain. Each ``scan_out`` is driven by a buffer from the last flop of its chain.
Hold of a scan hop in ``shift`` is repaired with delay cells at the hop's
scan-data pin, so that a functional path sharing the flop output does not carry
them.

.. list-table:: Scan in run R1
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - target
     - run R1
   * - chains
     - 8
     - 8
   * - chain length
     - within 5% of each other
     - 1,098 or 1,099 flops (spread 0.1%)
   * - shift simulation through every chain on the final netlist
     - passes
     - passes (2,262 shifts, ``make check-scan-shift``)

In ``shift`` the clock gates (``arq_clock_gate`` on ``sg13g2_slgcp_1``, test
enable tied to ``scan_en``) pass the clock, and under ``test_mode`` the reset
synchronizers are bypassed so that the reset ports act directly. ``scan_out`` is
tied low in the RTL and driven by the chains after stitching. The macros are not
on the chains, and their BIST pins are tied off.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 38 14 28

   * - instance
     - macro
     - count
     - use
   * - bank 0 to ``NB - 1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 6 at ``W`` = 96 (7 at 112, 8 at 128)
     - 16 blocks of 32 rows each
   * - descriptor table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - two words per slot

The 512x64 macro measures 784.48 x 191.34 um and the 256x32 macro
416.64 x 118.78 um, each with every signal pin on Metal2 along one long edge. The
wrappers tie ``A_DLY`` high, the byte mask to all ones and the BIST pins off.
The read-data output allows 0.064 pF, so it drives only the read-data register
next to the pins.

Every 1024- and 2048-word single-port shape has been withdrawn from the memory
release (``RM_IHPSG13_1P_1024x8``, ``1024x16``, ``1024x32``, ``1024x64`` and
``2048x64``). The flow's setup script builds the run-time macro list from the
kit without them, synthesis reads only that list, and the build fails if one of
them appears in a netlist or database. The mapping of blocks onto the 512x64
banks that replace the four 1024x64 banks of the first plan, and the check, are
given in the Eunice-ARQ rebank note.

Floorplan
=========

The outline is a rectangle whose width is 1.6 times its height, sized for 52%
starting utilization. Starting utilization is the area of the scan-inserted
netlist that enters floorplanning, standard cells and macros together, over the
core area. The outline is fixed at RTL freeze and never grows.

RTL freeze is declared on the RTL of commit 4bce66d, and the outline is frozen at
a die of 2,391.36 x 1,493.10 um with a core of 2,371.20 x 1,470.42 um. These
figures are written in the flow's settings, and the floorplan stage stops if a
netlist would need a larger core at 52%. A later RTL change needs a reason from
a report, a review or a failing test. The changes made since are listed in
`Changes after RTL freeze`_. The sizes below are those of the frozen RTL.

The floorplan is drawn for ``W`` = 96 (``NB`` = 6), and for 128 in the
derivative (`Derivative at the planned window`_). The floorplan script stops
when it finds another number of bank macros than its level's settings give, so
a window of 112 has no floorplan.

Macro array
-----------

The six bank macros form two columns of three rows on the southern core edge,
150.2 um from the west core edge. Bank ``b`` stands in column ``b mod 2`` and
row ``b div 2``, so the even banks, which take write bus 0, fill the left column
and the odd banks the right one. Each write bus therefore runs up one column.

Row 0 is mirrored about the X axis (MX) and row 1 is unrotated (R0), so their
pin edges face one shared pin channel of 209.3 um. The channel holds the
arbitration, request registers and read-data registers of banks 0 to 3, and it
is open at both ends. Row 2 is MX and faces the northern band, which holds the
logic of banks 4 and 5. Rows 1 and 2 stand back to back, 20.3 um apart under a
hard placement blockage. The 59.8 um gap between the columns has no rows and is
kept as a vertical routing corridor. The descriptor macro is R0 at the northern
core edge in the east region, 40.2 um east of the right column, with its pins
facing south. Over the northern band it would narrow the only cut between that
band and the east region, which carries most of the traffic into the east
region.

The array sits on the southern edge so that no logic lies below a macro row.
An earlier arrangement for eight banks put the macro rows in the middle of the
core with bands of logic above and below them. Nets between the bands then had
to cross macro rows, where Metal1 to Metal4 are blocked and Metal5 runs
horizontally, so they had no vertical layer there. Here, a net between the
channel and the northern band takes the column gap, the west region or the east
region.

Regions
-------

The west region holds ingress, the ring node and the synchronizers, next to their
pins. The rest of the logic (ack merge, carrier pick, descriptor logic, crossbar
and egress lanes) is placed in the east region and the northern band, with the
egress and ack registers along the east edge. No region is fenced, so the placer
may move logic across the boundaries. The density of each region is measured
after placement and held to 55% by the floorplan check.

Read data of banks 0 to 3 runs east along the channel, and that of banks 4 and 5
through the northern band. The channel width was set by the global route at the
channel's east mouth, where the read data, the lane requests and the grants of
four banks leave it.

.. list-table:: Full global route against the pin channel width
   :header-rows: 1
   :widths: 30 22 48

   * - run
     - pin channel
     - overflow
   * - run P1, global route
     - 118.6 um
     - 59 (Metal3 15, Metal4 2, Metal5 42), in the channel only, at the
       corridor's mouth and at the east mouth
   * - run P2, global route
     - 148.9 um
     - 11 (Metal3 2, Metal4 1, Metal5 8), in one gcell column at the east mouth
   * - run P3, global route
     - 179.1 um
     - 0
   * - run M2, global route after the clock tree
     - 179.1 um
     - 116, of which 92 at the channel's east end under the TopMetal1 straps
       and 24 in one strap column of the northern band
   * - run M3, global route after the clock tree
     - 209.3 um
     - 0

Pins and layers
---------------

Ingress, ring, scan, clock and reset pins are on the west edge (106 pins).
Egress, ack and status pins are on the east edge (268, 196 and 36, 500 in all),
grouped by carrier. No pin is on the north or south edge. The pins are on
Metal3, 1.0 x 0.2 um, evenly spaced over the core height less 5 um at each end,
in the order given in the Eunice-ARQ integration notes.

Signals are routed on Metal1 to Metal5. The macros block Metal1 to Metal4, and
Metal5 is free over them, but the global router gives Metal5 over a macro no
capacity, so signal routes pass between the macros (run R18's routed block holds
one Metal5 segment over a macro). Nothing is drawn on TopMetal2, which belongs to
the top level.

Power grid
----------

The grid has one voltage domain with the nets ``VDD`` and ``VSS``. The SRAM supply
pins ``VDD!`` and ``VDDARRAY!`` are connected to ``VDD``, and ``VSS!`` to ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 10 40

   * - straps
     - layer
     - direction
     - width
     - pitch and offset from the core origin
   * - rails on every row
     - Metal1
     - horizontal
     - 0.44 um
     - the row height, 3.78 um
   * - core straps
     - Metal5
     - horizontal
     - 2.0 um
     - 75.6 um, offset 39.69 um
   * - core straps and block supply pins
     - TopMetal1
     - vertical
     - 2.2 um
     - 75.6 um, offset 13.6 um, extended to the die edge
   * - SRAM straps, over each macro and its halo
     - Metal5
     - horizontal
     - 1.0 um
     - 20 um, offset 5 um

Vias join the Metal1 rails and the core Metal5 straps to TopMetal1. The core
Metal5 straps run parallel to the rails, so they sit midway between two rails to
leave room for the rail vias. Each SRAM has a separate grid, whose Metal5 straps
cross the macro's vertical Metal4 supply pins and join them to TopMetal1. Its
pitch keeps at least one strap of each net over the short ``VDD!`` pins at the
pin edge. The power grid stage stops if any supply pin is left off its net, and
checks both nets for connectivity.

The static drop is at most 30 mV (2.5% of 1.2 V) per rail at the typical corner.
Run R1 gave 0.168% (2.01 mV) on ``VDD`` at 45.38 mW, with the activity of the
workload run.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - derivation
   * - macro area
     - 6 x 150,102 + 49,488 = 950,103 um2
   * - standard cells
     - 864,563 um2 after scan replacement (42,409 cells, of which 8,789 scan
       flops)
   * - core area
     - (864,563 + 950,103) / 0.52 = 3,489,743 um2
   * - core
     - 2,371.20 x 1,470.42 um on the site and row grid, 52.05% starting
       utilization
   * - die
     - core plus 10.08 um on the east and west and 11.34 um (three rows) on the
       north and south gives 2,391.36 x 1,493.10 um, a ratio of 1.602
   * - macro array
     - 2 x 784.48 + 59.84 = 1,628.8 um wide, 3 x 191.34 + 209.34 + 20.34 =
       803.7 um high
   * - west region
     - 150.2 um
   * - east region
     - 2,371.20 - 150.24 - 1,628.80 = 592.2 um
   * - northern band
     - 1,470.42 - 803.70 = 666.7 um
   * - pin channel
     - 389 nets with a pin in the channel cross its east mouth (run P2, global
       route). About 2.3 tracks per um of channel height are left on Metal3 and
       Metal5 together after the router's layer adjustments, so the nets and
       the local wiring need about 175 um. A channel of 179.1 um routed without
       overflow on the placed design (run P3) and overflowed at its east end
       once the clock tree and hold buffers were added (run M2). 209.3 um on the
       row grid routed without overflow (run M3).
   * - column gap
     - 59.8 um gives about 124 vertical tracks on each of Metal2 and Metal4
   * - east edge pins
     - 500 pins on 1,460.4 um, one pin per 2.92 um, one in seven Metal3 tracks

.. list-table:: Region densities of the frozen RTL, limit 55%
   :header-rows: 1
   :widths: 28 24 24 24

   * - region
     - cells after placement (run M11)
     - density after placement (run M11)
     - density after all repairs, fill left out (run R1, ``make check-final``)
   * - west
     - 2,521
     - 23.0%
     - 27.3%
   * - east
     - 19,463
     - 45.0%
     - 51.5%
   * - pin channel
     - 6,404
     - 38.7%
     - 50.8%
   * - northern band
     - 28,241
     - 42.6%
     - 49.3%

Port budgets
------------

Each external budget is the specification's, stated as a share of the period. The
share left inside the block, after the 256 ps setup uncertainty, sets what may
stand between a pin and its register. Every port is registered next to its edge.

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 38

   * - interface
     - external
     - share
     - inside the block
   * - ingress in, ``igr_tready`` out
     - 3.4 ns
     - 40%
     - 4.877 ns, pin to register and register to pin
   * - egress out, ``egrN_tready`` in
     - 3.8 ns
     - 45%
     - 4.477 ns
   * - acks and status in
     - 4.3 ns
     - 50%
     - 3.977 ns
   * - ring in and out
     - 16 ns of 40 ns
     - 40%
     - 23.744 ns
   * - scan and test in ``shift``
     - 16 ns of 40 ns
     - 40%
     - 23.744 ns

The input and output delays count from the register that the SDC's
``at_mean_arrival`` takes as the mean clock arrival, and which register that is
depends on how the timer session was set up. Sign-off times each corner in a
session of its own and reads the extracted parasitics ahead of the SDC, so it
takes the register nearest that corner's mean on the extracted wires, with the
platform's standard-cell library. The flow times in the same order and with the
same library at both levels (``flow/reference.tcl``), whatever library a level's
other stages time with. The final stage reports each
corner from such a session. Each ECO round repairs with the slow and fast corners
loaded together, where one reference pin serves both, so it reads the
constraints as a session of the slow corner alone resolves them. Setup at the
ports then counts from sign-off's register. Hold at the fast corner counts from
that register's fast arrival, which can lie a few tens of picoseconds from the
fast corner's own choice (0.046 ns earlier on the derivative's layout of run R30,
which adds hold margin), and each round's summary gives both figures.

Transition limits
-----------------

Both modes' constraints limit the transition at every data pin to 1.5 ns and at
every pin of the clock network (buffers, gates and register and macro clock
pins) to 0.15 ns. Liberty's own limit of 2.507 ns left data transitions of up to
2.36 ns in release 2.1, where a slow edge on a long net spends most of a cycle's
margin and couples into its neighbours. The clock figure is the one the clock
tree was already built to at register clock pins at the slow corner. It keeps
the clock-pin slew at the typical corner well inside sign-off's 150 ps, so that
insertion delay and skew do not depend on edge rates. An SDC limit holds at every
corner, so the slow corner binds. The flow repairs to the same limits, with a
margin on its estimates, and ``make check-final`` reads the clock network's
slew at every pin at the three corners in both modes.

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so their
nets are timed in neither. ``scan_en`` reaches every scan flop and clock gate.
Its tree is built with the port free and is held to 1.5 ns and Liberty's
capacitance limit at the slow corner, with the case analysis lifted, by
``make check-final``.

Verification
============

The reference model and this specification come before the RTL. The testbench
must be written from the Eunice-ARQ interface by an author other than the RTL's.
The sustained workload run (``+test=workload``) prints ``FIGURE words_per_cycle``,
``FIGURE stall_cycles`` and ``FIGURE resend_permille``, and the uncontended
latency run alone prints ``FIGURE latency_cycles``. The specification's limits
hold these to at least 1.0, at most 0, at least 125 and at most 8.

The default block's sign-off testbench runs at its window of 96 only, because
it cannot override parameters. The derivative's configuration runs the same
bench on its own top at 128. At 96 the window does not divide the sequence space,
so ``+test=wrap`` there covers the placement of acks across the wrap.
``make bench-windows`` covers the windows of 112 and 128 outside sign-off.
Verilator's ``-G`` reaches only the testbench's top module, so the target builds
the testbench at each window with a copy of ``eunice_arq`` whose default is
changed, and runs every bench run at each. 112 is the window with an odd number
of banks.

The twelve bench runs pass under the sign-off command's bench check at
``W`` = 96 (run R1, and with the tests added below, run R13). The latency run gives 7 cycles, counted to the edge at which
the carrier takes word 0. ``make bench-windows`` passes all twelve runs at 112
and 128 (Eunice-ARQ runs, section Mutants and coverage).

Each bench run is a list of tests, each from its own joint reset and under its
own watchdog of 1 ms. The tests after the first in each list were added for the
gaps that mutant draws at four seeds showed, ahead of the clock gating of the
counters, the ack merge vectors, the carrier's rates and timeouts, the egress
engines and the descriptor events. Four more tests hold rules that the RTL of release 2.4.1
broke at the ports or in the configuration crossing. The testbench is locked, so
they are kept in ``tb/bench_tests.patch``, which ``make bench-windows`` and
``make bench-faults`` apply to copies of the testbench and the reference model
and run as runs of their own. Sign-off's bench runs the locked testbench without
them. They are listed below beside the run that they follow. No test joins the
workload run, whose activity gives the power figure.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - tests added and what they hold
   * - ``latency``
     - ``new_before_resend``: a new block and a resend ready for the only
       available carrier in one cycle, swept until they meet; the new block is
       queued first; ``file_hold_skew``: after ring resets alone and joint
       resets, with ``ring_running`` or the file request a cycle late into the
       core's synchronizer, the core holds the file within 32 ``clk_ring``
       cycles and ingress opens
   * - ``wrap``
     - ``bank_round_robin``: lanes due on one bank are served round robin from
       the lane after the one served last, on every bank and from every pointer
       position, after idle cycles of the bank
   * - ``giveup``, ``send_time``
     - ``deep_retry``: a decision while every other slot holds attempts up to 15
       sends attempt 1
   * - ``stall``, ``queue_edge``
     - ``rate_bits``: each carrier alone at each single-bit rate takes the block,
       and single-bit rates against 255 follow the pick rule
   * - ``loss``
     - ``loss_before_last``: a loss report sampled on each edge from three
       before the edge that takes word 31 to one after it is ignored before
       that edge and applied from it on, with ``LOSSES`` and ``RESENDS``
   * - ``roundtrip``, ``overwrite``
     - ``abort_spare_word``: with word k on the port at a slot reuse, a drop or
       a timeout, word k is followed by the abort word, and with word 31 the
       packet ends whole; ``SENTN`` counts only whole packets
   * - ``collide``, ``loss_reuse``
     - ``abort_lanes``: timeouts and drops end a packet with the abort word on
       every lane, with the spare word full and empty; ``base_wrap_4``
   * - ``core_reset``, ``reset_order``
     - ``holdoff_core_reset``: a core reset alone inside the hold-off starts it
       again and restarts the sequence at ``START_SEQ``, acks from before the
       joint reset release no new block, and a ring reset alone neither ends
       nor restarts the hold-off
   * - ``ring``
     - ``report_meets_timeout``: a loss report swept across its block's own
       timeout, so that one slot is decided twice in consecutive cycles, counts
       once in ``RESENDS``, once in ``LOSSES`` or ``TIMEOUTS`` and raises the loss
       level once; ``link_bits``: each ``LINK_DELAYn`` bit moves the pick;
       ``base_wrap_1``
   * - ``ring_reset``
     - ``timeout_bits``: ``TIMEOUT_BASE`` walked one bit at a time at each step of
       the loss-level table, the bits under the timeout window measured against
       the scan period; ``base_wrap_2``
   * - ``joint_reset``
     - ``config_transfer``: a ``TIMEOUT_BASE`` write whose transfer a ring reset
       cuts is never used by the core; ``held_clock_lanes``: every lane's read
       engine through a test-mode reset with both clocks stopped;
       ``base_wrap_3``, ``base_wrap_5``

The five ``base_wrap`` tests move the window base across the slot wrap to every
slot but the last, and a loss report for that slot must give its resend. Every
run's drain also fails a lane that still holds a packet open.

The reference model records the first cycle in which each word is on
``egrN_tdata``. Once a packet's slot is reallocated, or a later attempt of its
block has started on another lane, every word shown more than 12 cycles later
must be the abort word. A loss report counts for an attempt only when it is
sampled on the edge that takes word 31 of that attempt or later.

In a zero-delay simulation ``ring_running`` and the file request always reach
``u_cfg.u_sync`` on the same ``clk_core`` edge. ``file_hold_skew`` therefore
forces that synchronizer's input so that the rise of one bit arrives a cycle
late and its fall at once. The sign-off command's bench may not reach inside
the design, so the force is compiled only with ``SYNCHRONIZER_SKEW``, which the
builds of ``make bench-windows`` and ``make bench-faults`` define. Sign-off's
bench runs the same resets without the skew, and only the make targets can show
a fault of the crossing.

Two four-state simulations in Icarus start from an unknown state, hold both
resets low together for their minimum length and fail if a control output is
unknown after it: ``make check-xprop`` on the RTL, and
``make check-xprop-netlist`` on the netlist of the final database with the
PDK's standard-cell and SRAM models. The netlist run also fails if the gated
clock of any clock gate is unknown while the clocks run with ``scan_en`` and
``test_mode`` low, because such a gate leaves every flop behind it unknown.
The netlist run checks ten control outputs, without ``scan_out``. After scan
insertion each ``scan_out`` follows the last flop of its chain, and on seven of
the eight chains that flop holds data without a reset (run R13's database), so
the port has no defined value in functional operation.

The ARQ message rules and the ack merge pipeline are model-checked in Murphi
(``make model``). In the last run of that target both models pass, each fault
variant fails with its expected error, and each full model takes about 2.5
minutes with four threads. The pipeline model was cut down once, after a first
version ran past ten minutes. Channel 1 then carries a single bit, and give-ups
reach only the first two blocks of the window.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - model
     - size
     - left out
   * - ack merge pipeline
     - 16 sequences, ``W`` = 6, two ack channels (2-bit and 1-bit bitmaps), one
       stage between the ack input register and the recurrence
     - attempts, loss reports, the buffer, stale give-up requests, acks older
       than half the sequence space, a second reset within one round trip
   * - ARQ messages
     - ``W`` = 2, 8 sequences, two carriers, retry limit 1, lane queues of one
       entry
     - cycle timing and the ack merge pipeline, collisions within one cycle,
       carrier estimates and adaptive limits, the joint reset, messages older
       than half the sequence space

Changes after RTL freeze
========================

Release 2.0 (commit 0fada57, with the routed database of run R5) is built from
the frozen RTL. Its testbench held two checks that failed on that RTL and ran
only under ``+known_misses``, which no sign-off run sets. Release 2.1 corrects
both defects.

.. list-table:: Changes in release 2.1
   :header-rows: 1
   :widths: 14 30 28 28

   * - unit
     - failing check in release 2.0
     - cause
     - fix
   * - ``arq_egress``
     - ``+test=joint_reset`` at its default seed, cycle 30134 (257888.9 ns).
       ``egr3_tvalid`` fell for one cycle after word 1 of sequence 16 (bank 4),
       with no write to that bank and the other lanes idle.
     - The lane applied the start rule again in the cycle after it loaded the
       entry, because ``reads_started`` is set a cycle after the first read
       request. The bank fell due for an ingress write in that cycle, so the
       second read waited.
     - The next read request also takes account of the read requested in the
       current cycle (``reads_started | read_valid``), so once the first read
       is requested the start rule no longer holds back the next word.
   * - ``arq_cfg_core`` and ``eunice_arq``
     - ``+test=core_reset +seed=6``, cycle 11961 (102074.1 ns). ``BLOCKS_IN``
       read 20 after a core reset, neither its 54 from before the reset nor 0.
     - A counter copy requested just before the core reset was taken by the
       ring after the reset had cleared ``stat_index`` to 0, so the pair of
       ``SENT3`` landed in ``BLOCKS_IN`` and ``RESENDS``.
     - The core keeps the pair's own index in ``stat_pair_index`` (3 flops
       without reset on ``stat_clk``, loaded with ``stat_pair`` at the start of
       each copy), and the ring places the pair by that index instead of
       ``stat_index``.

The checks that failed in ``test=joint_reset`` and ``test=core_reset`` run in
every bench run of release 2.1, and the behaviours of release 2.0 are kept in the
bench as planted faults that these checks must reject. Neither change alters the
figures of `Latency`_ and `Throughput`_, because the egress change only removes a
wait and the counter copy lies outside the data path.

Release 2.1 was made as a functional ECO on the routed database of release 2.0,
with the corrected RTL and the testbench changes kept as patches that make
applied to a copy of the sources, so that make still rebuilt release 2.0 at that
commit (53d12d7). The three ``stat_pair_index`` registers are scan flops in chain
1, which holds 1,102 flops in release 2.1 against 1,098 or 1,099 in the others
(run R6), and they are clocked by the local tree of the counter copy's clock gate.
The patches are now folded into ``rtl/`` and ``tb/``, and the testbench is the
locked one.

Release 2.2 changes no RTL. It is a new implementation of release 2.1's RTL at
release 2.1's outline, rows and pins, with transition limits in both modes'
SDCs (`Transition limits`_). Synthesis adds clock gates for shared load enables
(`Clock distribution`_), which the equivalence check proves as enables, tie cells
are shared, and the clock tree is built to the new clock limit and to release
2.1's mean arrival (`Clock arrival held for the top level`_). The scan chains
hold 1,099 flops each in release 2.2 (run R7).

Release 2.3 changes no RTL. Its testbench grew (`Verification`_).

Release 2.4 adds load enables to register groups that took the clock in every
cycle. The reason is power. On release 2.3's layout (run R13) the registers
behind no clock gate took 9.80 mW at their clock pins, and the clock buffers that
served them alone another 6.96 mW, while most of these registers kept their value
in over 90% of the workload's cycles. The groups were ranked by that power times
the share of cycles in which none of their flops changes, and every group from
the top down to the smallest of the first gating trial's groups got an enable.
Each enable is written in the RTL as ``if (enable) q <= d``, and synthesis maps
it to the library's clock gate with ``scan_en`` on its test enable
(`Clock distribution`_). An enable that compares the new value with the held one
is used where the RTL holds no condition for the update.

.. list-table:: Load enables in release 2.4 (flops at W = 96)
   :header-rows: 1
   :widths: 16 30 44 10

   * - unit
     - registers
     - enable
     - flops
   * - ``arq_cfg_core``
     - the eleven event counters
     - a nonzero step
     - 352
   * - ``arq_carrier``
     - ``timeout_cycles``
     - the value from the loss levels and the base differs from the held one
     - 64
   * - ``arq_carrier``
     - ``block_time_less``
     - ``block_time`` less one differs from the held value
     - 56
   * - ``arq_carrier``
     - ``sts_rate_q``
     - a status rate differs from the held one
     - 32
   * - ``arq_ackmerge``
     - ``ack_mask``, ``loss_mask``
     - an ack is placed, or the mask holds a bit to clear
     - 192
   * - ``arq_ackmerge``
     - ``busy``
     - an allocation, a give-up or an acknowledged bit
     - 96
   * - ``arq_ackmerge``
     - ``lost``, ``acked``
     - the loss or ack mask holds a bit, or the vector does
     - 192
   * - ``arq_ackmerge``
     - ``pending``
     - a mark, a spill or a pending bit
     - 96
   * - ``arq_ackmerge``
     - ``event_select``, ``decide_select``
     - the decoded slot differs from the held copy
     - 192

Each changed module is proved sequentially equivalent with release 2.3's module
by ``make equiv-gating``, so no port sees a change. Every gated flop stays on
its scan chain, and each new gate takes ``scan_en`` on its test enable, so shift
clocks every flop.

The current RTL mends four rules of the Eunice-ARQ interface that release
2.4.1's RTL broke, in ``arq_ackmerge`` (a loss report is judged on the sent flag
as it stood after its sampling edge), ``arq_egress`` (the abort word takes the
place of the spare word, and only word 31 on the port blocks an abort),
``arq_ring`` and ``arq_cfg_core`` (the file carries the hold-off flag, and a
capture up to two cycles before ``ring_running`` holds the file). Each has a test
in ``tb/bench_tests.patch`` (`Verification`_). The mends change both blocks'
netlists. At W = 128 they add 2,551 um2 of standard cells after scan and
remove one register.

For the derivative (`Derivative at the planned window`_), ``arq_xbar`` builds
each lane's read-data tree as two halves when it has eight banks, one over the
even banks and one over the odd banks, and joins them at the lane register. The
even banks face pin channel A and the odd banks pin channel B, and with a single
tree the global placer drew the and-or gates into one channel, so that 256 bank
read-data nets crossed the macro rows (floorplan trial W1). The halves carry
``keep`` attributes, so that synthesis does not merge them into one tree again.
With six banks the module elaborates as before, and the default block's
synthesized netlist is byte-identical to run R18's. ``make equiv-gating`` proves
``arq_xbar`` equivalent with release 2.3's module at windows 96, 112 and 128, and
the locked testbench passes at 96 and 128 (run D2).

Derivative at the planned window
================================

The derivative ``eunice_arq_w128`` is the same RTL at ``BLOCK_WINDOW`` = 128, for
a modem whose round trip needs the 32.8 us that this window covers (24.6 us at
96). It holds eight bank macros and the descriptor macro and is hardened as a
flat block of its own. A chip carries either the derivative or the default
block. Both are built from one RTL, and the mends of the current RTL
(`Changes after RTL freeze`_) are laid out at both windows.

.. list-table::
   :header-rows: 1
   :widths: 24 32 44

   * - item
     - default block
     - derivative
   * - level and sign-off name
     - ``eunice_arq``
     - ``eunice_arq_w128``
   * - build folder
     - ``build/eunice_arq``
     - ``build/eunice_arq_w128``
   * - sign-off configuration
     - ``signoff/eunice_arq.toml``
     - ``signoff/eunice_arq_w128.toml``, with locked limits of the same name
   * - design file
     - ``design.json``
     - ``designs/eunice_arq_w128.json``
   * - top module and its source
     - ``eunice_arq``, ``rtl/eunice_arq.sv``
     - ``eunice_arq``, ``designs/eunice_arq_w128/eunice_arq.sv``
   * - flow settings
     - ``flow/config.tcl``
     - ``flow/config.tcl``, then ``flow/eunice_arq_w128.tcl`` for the settings
       that differ
   * - ``W`` and bank macros
     - 96, six
     - 128, eight

The make targets build the derivative with ``LEVEL=eunice_arq_w128`` and the
default block without ``LEVEL``.

Top copy
--------

The derivative's top is a committed copy of ``rtl/eunice_arq.sv`` that differs
from it only in the ``BLOCK_WINDOW`` default, 128, whose line names the target
that writes it. ``make top-copy`` writes the copy. ``make check-top-copy`` fails
when the copy differs from its source in any other line, and
``make check-top-copy-fails`` shows it failing on a copy with one more changed
line. Both run in ``make ci``. The copy lies outside ``rtl/``, because the
default block's synthesis reads every file there and would find two modules
``eunice_arq``. ``rtl/``, ``design.json`` and the bench's make file stay as they
are.

The copy keeps the module name ``eunice_arq``. The locked testbench instantiates
``eunice_arq`` without a parameter and reads the window from the ``ID`` register,
so the same bench runs on the derivative under its own configuration. A chip's
design file instantiates the derivative in the same way, and its views carry the
same name (Eunice-ARQ integration notes, section Derivative at the planned
window).

Macros and slots
----------------

Eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks hold the buffer, and the
``RM_IHPSG13_1P_256x32_c2_bm_bist`` descriptor table uses all 256 of its words.
Slot ``s`` lives in bank ``s mod 8`` (`Slots, banks and write buses`_). With
eight banks the bus select folds to a constant as it does at 96, so the even
banks take write bus 0 and the odd banks write bus 1.

Outline
-------

The outline is derived as the default block's is (`Sizes and margins`_), from
52% starting utilization of the scan-replaced netlist with a die 1.6 times as
wide as it is high. The core lies 10.08 um inside the die on the east and west
and 11.34 um on the north and south, on the site and row grid. The figures
below come from release 2.4.1's RTL at ``W`` = 128 through the flow of commit
ebe135b.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - derivation
   * - synthesis
     - 46,410 cells, of which 9,588 flops (41,012 and 8,792 at ``W`` = 96 in run
       R18)
   * - macro area
     - 8 x 150,102.4 + 49,488.5 = 1,250,307.7 um2
   * - standard cells
     - 952,910.2 um2 after scan replacement
   * - core area
     - (952,910.2 + 1,250,307.7) / 0.52 = 4,236,957.5 um2
   * - core
     - 2,611.68 x 1,621.62 um on the site and row grid, 52.02% starting
       utilization
   * - die
     - 2,631.84 x 1,644.30 um, a ratio of 1.6006
   * - macro array
     - 2 x 784.48 + 59.84 = 1,628.8 um wide, 4 x 191.34 + 2 x 209.34 + 20.34 =
       1,204.4 um high
   * - west region
     - 150.2 um
   * - east region
     - 2,611.68 - 150.24 - 1,628.80 = 832.6 um
   * - northern band
     - 1,621.62 - 1,204.38 = 417.2 um
   * - pins
     - 106 on the west edge and 500 on the east edge over 1,611.6 um, one every
       15.20 um and every 3.22 um

The core and die are frozen in the derivative's flow settings. The floorplan
stage stops if a netlist would need a larger core at 52%, and
``make check-floorplan`` fails when the placed die differs from the frozen one
or the starting utilization lies outside 51.5% to 52.5%.

RTL freeze of the derivative is declared on the RTL of commit b9e2987 (``rtl/``
and its top copy ``designs/eunice_arq_w128/eunice_arq.sv``), which its first full
pass built and signed off (run R23, SIGNOFF PASS). The pass called for no RTL
change; the last one, the crossbar per channel at eight banks, is listed under
`Changes after RTL freeze`_. From the freeze on, the die of 2,631.84 x 1,644.30 um
and the core of 2,611.68 x 1,621.62 um are fixed: besides the flow settings they
stand as a goal on ``die_area_um2`` (at most 4,327,535 um2) in the derivative's
sign-off configuration, since its locked limits carry none. A later RTL change
needs a reason from a report, a review or a failing test, and must leave the
default block's netlist byte-identical.

Macro array and regions
-----------------------

The eight banks form two columns of four rows on the southern core edge, 150.2 um
from the west core edge. The 59.8 um gap between the columns holds no rows and is
kept as a vertical routing corridor. From the south the rows are MX, R0, MX and
R0. Rows 0 and 1 face pin channel A, rows 2 and 3 face pin channel B, and rows 1
and 2 stand back to back, 20.3 um apart under a hard placement blockage. Both
channels are 209.3 um, the default block's channel on the row grid, because each
carries the read data, requests and grants of four banks as that channel does
(`Regions`_). The floorplan is judged on the global route after the clock tree
and hold repair, which must show no overflow. Trial W16 (commit fcb8d0b) meets
this in the flow's own ``grt_clock`` and ``grt`` stages.

Bank ``b`` faces channel A when it is even and channel B when it is odd, so each
write bus runs along one channel. Within its channel ``c`` (0 for A, 1 for B) the
bank takes place ``p = b div 2``, in column ``p mod 2`` and row
``2c + p div 2``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - bank
     - channel
     - row
     - column
     - orientation
   * - 0
     - A
     - 0
     - 0
     - MX
   * - 1
     - B
     - 2
     - 0
     - MX
   * - 2
     - A
     - 0
     - 1
     - MX
   * - 3
     - B
     - 2
     - 1
     - MX
   * - 4
     - A
     - 1
     - 0
     - R0
   * - 5
     - B
     - 3
     - 0
     - R0
   * - 6
     - A
     - 1
     - 1
     - R0
   * - 7
     - B
     - 3
     - 1
     - R0

Every bank faces a channel, so the two channels hold the arbitration, request
registers and read-data registers of all eight banks, and the read data runs east
along them. The descriptor macro is R0 on the northern core edge over the east
region, 40.2 um east of the right column with its pins facing south and its
lower left corner at (1829.28, 1512.00) um on the die.

The west region holds ingress, the ring node and the synchronizers. The east
region holds the ack merge, the carrier pick, the descriptor logic, the crossbar
and the egress lanes, with the egress and ack registers along the east edge. The
northern band takes the logic that the east region cannot hold. No region is
fenced, and the floorplan check holds each region and each channel to 55% after
placement.

The derivative places at a target density of 0.60 (0.50 in the default block).
At 0.50 the east region held about half of its logic, and the ack merge and the
egress lanes stood on both sides of a macro row, in a channel and in the northern
band, so that their own nets had to cross the rows. At 0.60 the east region holds
48% and no region passes 40% elsewhere. The macro rows leave vertical routes only
the west region and the corridor, and the global router gives Metal5 over a
macro no capacity (`Pins and layers`_), so the derivative's global routes keep
less of each layer back for the detailed router: adjustments of 0.30 on Metal2
and Metal3 and 0.05 on Metal4 and Metal5, against 0.65, 0.5 and 0.15 in the
default block. With the default block's adjustments the global route after the
clock tree overflowed (Eunice-ARQ runs, section Derivative eunice_arq_w128:
trial netlist, outline and floorplan).

Pins, power grid and constraints
--------------------------------

The pins have the default block's names, sides, layer, size and order
(`Pins and layers`_), spread evenly over the derivative's core height less 5 um
at each end. The power grid has the default block's straps, widths, pitches and
offsets (`Power grid`_). Both modes read the default block's constraints
unchanged, with the same clocks, port budgets, drivers, loads and transition
limits.

Targets
-------

The default block's targets hold for the derivative: the clock periods and
uncertainties, the port budgets (`Port budgets`_), the transition limits
(`Transition limits`_), the clock tree budget (`Insertion delay that the die
allows`_), latency within 8 cycles, one word a cycle with resends of one block in
eight and no stall, a static drop of 2.5% per rail, signals up to Metal5 and
supplies up to TopMetal1, eight scan chains within 5% of each other, 55% in each
region and the planned 62,000 cells. The derivative's configuration runs the
locked bench, coverage, mutants and planted faults on its own top at 128
(Eunice-ARQ runs, section Derivative eunice_arq_w128: function groups at
W = 128).

.. list-table:: What differs from the default block
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - default block
     - derivative
   * - power goal
     - at most 35.9 mW, typical corner, workload run
     - the same goal in the derivative's own configuration, since the block's
       share of the modem's power does not grow with the reach
   * - standard-cell area
     - goal of at most 1,013,000 um2
     - no goal, reported against the default block's
   * - clock arrival
     - within 0.05 ns of release 2.1's (`Clock arrival held for the top
       level`_)
     - no window against an earlier release, since no top level has integrated
       the block
   * - outline and pins
     - release 2.1's frame (``make check-frame``)
     - the derivative's own frozen outline, with no frame of an earlier release
