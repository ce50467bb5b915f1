=======================
Eunice-ARQ rebank note
=======================

The retransmit buffer is built from ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros of
16 blocks each, one macro for every 16 slots of the block window ``W``. The
default window of 96 gives six banks, and windows of 112 and 128 give seven and
eight. The architecture had placed the buffer on four
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros of 32 blocks each. The memory release
has since withdrawn every 1024- and 2048-word single-port shape, and the build
refuses them (see `Withdrawn shapes`_).

Block-to-bank mapping
=====================

The ack merge keeps a slot counter beside the next sequence number. The counter
is 0 after a core reset and advances by one, modulo ``W``, with every allocated
block, so the ``n``-th block after a core reset takes slot ``s = n mod W``. The
slot is not derived from the sequence, because 4096 is not a multiple of 96 or
112 and a core reset alone resumes the sequence from its mirror in the ring.

With ``NB = W / 16`` banks, word ``k`` of the block in slot ``s`` is stored at

* bank ``b = s mod NB``
* row ``(s div NB) * 32 + k``, for ``k`` from 1 to 31

and the block is written over write bus ``s mod 2``. The RTL computes the bank as
``slot % BANK_COUNT`` and the block row as ``slot / BANK_COUNT`` on the 7-bit
slot, keeps three and four bits of the results, and forms the 9-bit macro address
as the concatenation ``{s div NB, k}``. Because ``s div NB`` is at most 15 at
every window, the concatenation equals the row above. Payload word ``j`` (0 to
29) of a block is written at ``k = j + 1`` and the CRC word at ``k = 31``. Word 0
is built by the egress lane and not stored, so row ``(s div NB) * 32`` of every
block is unused and 496 of the 512 rows of each macro hold data.

The division is done in two places. Ingress takes it from the next slot into
registers a cycle after the slot moves, since the next slot then holds for 28
cycles before the block's first word uses it. Each egress lane takes it from the
slot of its queue entry when the read engine loads the entry.

Consecutive blocks go to consecutive banks and alternate between the write buses,
across the wrap as well, because ``W`` is even. With ``NB`` even, the slots of
bank ``b`` all have the parity of ``b``, so each bank takes one bus. At ``NB`` = 7
(``W`` = 112) every bank holds slots of both parities (bank 0 holds slots 0, 7,
14 and so on), and each bank selects the bus by the bank number that the bus
carries.

.. list-table:: Slots of each bank at ``W`` = 96
   :header-rows: 1
   :widths: 12 58 30

   * - bank
     - slots
     - write bus
   * - 0
     - 0, 6, 12, ..., 90
     - 0
   * - 1
     - 1, 7, 13, ..., 91
     - 1
   * - 2
     - 2, 8, 14, ..., 92
     - 0
   * - 3
     - 3, 9, 15, ..., 93
     - 1
   * - 4
     - 4, 10, 16, ..., 94
     - 0
   * - 5
     - 5, 11, 17, ..., 95
     - 1

For example, slot 50 at ``W`` = 96 is in bank 2 at rows 257 to 287, and its CRC
word is at row 287.

.. list-table:: Mapping at each block window
   :header-rows: 1
   :widths: 34 22 22 22

   * - quantity
     - ``W`` = 96
     - ``W`` = 112
     - ``W`` = 128
   * - banks ``NB``
     - 6
     - 7
     - 8
   * - bank of slot ``s``
     - ``s mod 6``
     - ``s mod 7``
     - ``s mod 8``
   * - block row ``s div NB``
     - 0 to 15
     - 0 to 15
     - 0 to 15
   * - rows written per macro
     - 496 of 512
     - 496 of 512
     - 496 of 512
   * - write bus of bank ``b``
     - ``b mod 2``
     - either, by the slot written
     - ``b mod 2``
   * - banks due for ingress writes during a block
     - ``b`` and ``(b + 1) mod 6``
     - ``b`` and ``(b + 1) mod 7``
     - ``b`` and ``(b + 1) mod 8``
   * - ingress writes per bank
     - 31 cycles in 180
     - 31 cycles in 210
     - 31 cycles in 240
   * - slot reused after
     - 2,880 cycles (24.6 us)
     - 3,360 cycles (28.7 us)
     - 3,840 cycles (32.8 us)
   * - descriptor words used
     - 192 of 256
     - 224 of 256
     - 256 of 256
   * - synthesized cells (run S2)
     - 40,805
     - 46,317
     - 46,276
   * - floorplan
     - drawn
     - not drawn
     - not drawn

The floorplan script stops when it finds a number of bank macros other than six.
The sign-off testbench runs at ``W`` = 96, and ``make bench-windows`` builds and
runs it at 112 and 128, where it passes all twelve runs (Eunice-ARQ runs,
section Mutants and coverage).

In the four-bank plan, slot ``s`` was in bank ``s mod 4`` at rows
``(s div 4) * 32 + k``, with a 10-bit address.

Latency against the four-bank plan
==================================

Cycle ``n`` is the ``n``-th ``clk_core`` edge after the edge that accepts a
block's last payload word. The four-bank plan is that of the Eunice-ARQ
architecture plan, section Latency of a new block. The design as built is given
in the Eunice-ARQ specification, section Latency.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - four-bank plan
     - as built
   * - 1
     - block-complete event registered, last payload word written
     - block-complete event and CRC word registered, slot pushed on the picked
       lane's queue
   * - 2
     - CRC word written, slot pushed on the picked lane's queue
     - entry in the lane, which requests word 1, CRC word at the macro inputs
   * - 3
     - read of word 0 registered at the bank's macro inputs
     - read of word 1 registered at the macro inputs
   * - 4
     - word 0 in the bank's read-data register
     - macro clocked for the read
   * - 5
     - word 0 in the lane's output register, ``egrN_tvalid`` high
     - word 1 in the bank's read-data register
   * - 6
     - spare, for a wire stage across the macro strips
     - word 1 in the crossbar's lane register, word 0 in the lane's output
       register with ``egrN_tvalid`` high
   * - 7
     - spare
     - word 0 taken, word 1 in the output register
   * - 8
     - spare, limit
     - spare, limit

Word 0 reaches the port one cycle later than in the four-bank plan, which
captured word 0 in the read-data register one edge after the request was
registered. As built, the request register at the macro inputs is followed by an
edge that clocks the macro, which adds a cycle. The crossbar registers each lane's
word at the lane end of the read-data channel, which adds another and takes the
wire stage that the plan left spare. Word 0 is built by the lane, so it needs no
read and leaves one cycle ahead of word 1, which takes one of the two back. The
testbench measures 7 cycles to the edge that takes word 0 (run R1,
``+test=latency``), against the specification's limit of 8.

Timing and bank load
====================

The smaller macro gains time in the read cycle. The kit's slow-corner Liberty
gives a read clock-to-output of 6.31 to 6.73 ns for the 512x64 macro, against
7.16 to 7.58 ns for the 1024x64 macro, so about 0.85 ns more of the 8.533 ns
period is left between the macro pins and the read-data register.

The crossbar carries the cost. Each lane selects among ``NB`` read-data registers
instead of four, spread over two macro columns. In run M10, with a combinational
crossbar, the worst setup path of the sign-off timing ran from bank 5's read-data
register through the crossbar to a lane's output register (-3.14 ns at the slow
corner), most of it wire from the macro channel to the east edge. The crossbar
now registers each lane's word at the east end of the channel, which costs the
cycle above.

With six banks, each bank is written for 31 cycles in every 180 and is free for
reads 83% of the time, against 74% with four banks, so lanes meet ingress writes
less often.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - quantity
     - four 1024x64 (``W`` = 128)
     - six 512x64 (``W`` = 96)
     - eight 512x64 (``W`` = 128)
   * - macro size
     - 784.48 x 336.46 um
     - 784.48 x 191.34 um
     - 784.48 x 191.34 um
   * - total macro area
     - 1,055,785 um2
     - 900,614 um2
     - 1,200,819 um2
   * - blocks per macro
     - 32
     - 16
     - 16
   * - address width
     - 10 bits
     - 9 bits
     - 9 bits
   * - clock-to-output, slow corner
     - 7.16 to 7.58 ns
     - 6.31 to 6.73 ns
     - 6.31 to 6.73 ns

At ``W`` = 96 the buffer is 155,000 um2 (15%) smaller than the four-bank plan,
which covered 128 blocks. At ``W`` = 128 it would be 145,000 um2 (14%) larger.
The outline in the Eunice-ARQ specification, section Floorplan, is sized with the
six macros.

Withdrawn shapes
================

The withdrawn shapes are ``RM_IHPSG13_1P_1024x8``, ``1024x16``, ``1024x32``,
``1024x64`` and ``2048x64`` (each ``_c2_bm_bist``). The flow's settings hold them
as one pattern, ``RM_IHPSG13_1P_`` followed by 1024 or 2048, ``x`` and a word
width. The setup stage writes the run-time macro list from the kit's SRAM LEF
files and leaves out every shape that matches the pattern, and every shape that
lacks one of the three Liberty corners. Synthesis and all later stages read their
macros from that list alone.

The check behind ``make check-macros`` reads a set of files and fails on any
finding. In a text file a finding is a line that names a withdrawn shape. In a
database it is a master of that name in any library, or an instance of one. A
file that is missing also counts as a finding.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - when
     - files read
   * - after the setup stage
     - the macro list and the RTL
   * - after synthesis
     - the synthesized netlist
   * - after the floorplan stage
     - the floorplan database
   * - ``make check-macros``
     - the macro list, the RTL, and every netlist (``.v``) and database
       (``.odb``) at the top of the build folder
   * - ``make check-macros-fails``
     - a macro list and an RTL file from the test cases that name
       ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, each of which must be rejected for
       that shape

The first three stop the build at their stage. ``make ci-flow`` runs both targets
on every landing, and ``make signoff-own`` runs ``make check-macros`` after sign-off.
The check does not read the GDS, the parasitics or the hand-off views.

Run R1 ran ``make check-macros`` within ``make signoff-own``, after
``make signoff`` had rebuilt the frozen RTL from synthesis to GDS on a clean
checkout of commit a1b80e4. It read the macro list, the RTL and the netlists and
databases of that rebuild, and passed. The layout of R1 holds the six bank macros
and the descriptor macro. No CI result of these targets is recorded in the runs.
