=========================
Eunice-ARQ rebank note
=========================

The retransmit buffer was first planned on four ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
macros of 32 blocks each. The memory release has since withdrawn every 1024- and
2048-word single-port shape, so the buffer is built from
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros of 16 blocks each. The block window
was set to 96 at the first synthesis, so the buffer has six of them. Windows of
112 and 128 give seven and eight. The first word of a new block leaves at cycle
6, one cycle after the four-bank plan's cycle 5, because the read data now has a
register at each end of the read-data channel. The limit is cycle 8.

Block-to-bank mapping
=====================

A block takes the buffer slot ``s`` given by the slot counter, which advances
modulo ``W`` with the sequence number. With ``NB = W / 16`` banks:

* bank ``b = s mod NB``
* row of word ``k`` (1 to 31) ``= (s div NB) * 32 + k``
* write bus ``= s mod 2``

Because ``s div NB`` is below 16 for every ``W``, the 9-bit macro address is
``{s div NB, k}``, four bits of block and five of word. Word 0, the header, is
built by the egress lane and never stored, so the row with ``k`` = 0 is unused.
Consecutive blocks go to consecutive banks and alternate between the write buses.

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

For example, slot 50 is in bank 2 at rows 257 to 287, and its CRC word is at
row 287. At ``W`` = 128 the eight banks keep the same pattern. At ``W`` = 112 the
seven banks each hold slots of both parities (bank 0 holds slots 0, 7, 14 and so
on), so every bank selects its write bus by the slot being written.

In the four-bank plan, slot ``s`` was in bank ``s mod 4`` at rows
``(s div 4) * 32 + k``, with a 10-bit address.

Latency and timing
==================

The pipeline is given in the Eunice-ARQ specification, section Latency. The
lane's read of word 1 is registered at the macro inputs in cycle 3, the macro is
clocked in cycle 4, and word 1 is captured in the bank's read-data register next
to the macro pins in cycle 5, and reaches the crossbar's lane register in cycle
6. Word 0 needs no read, so the lane puts it out in cycle 6, one cycle ahead of
word 1.

The macro cycle gains time. The kit's slow-corner Liberty gives a read
clock-to-output of 6.31 to 6.73 ns for the 512x64 macro, against 7.16 to 7.58 ns
for the 1024x64 macro, so about 0.85 ns more of the 8.533 ns period is left
between the macro pins and the read-data register.

The crossbar carries the cost. Each lane selects among six read-data registers
instead of four, spread over two macro columns. In the routed run M10, with a
combinational crossbar, the path from a bank's read-data register through the
crossbar to a lane's output register missed setup by 2.3 ns at the slow corner,
most of it wire from the macro channel to the east edge. The crossbar now
registers each lane's word at the east end of the channel, which costs the
cycle above.

Bank load and area
==================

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
The outline in the Eunice-ARQ specification, section Floorplan, is sized with
the six macros.
