Derivative eunice_arq_w128: first full pass and recorded sign-off run
-----------------------------------------------------------------------

Run R23 is the derivative's first full pass: one uninterrupted
``make LEVEL=eunice_arq_w128 THREADS=8 signoff SIGNOFF_ARGS=--record`` from a
clean clone of commit b9e2987 with an empty build folder (``SIGNOFF_CORES`` 8),
beside run R22 of the default block and, later, a CI rehearsal at 4 threads. Its
flow is trial W16's with W17's clock runs through the corridor and the ECO
stage's buffer split for antenna nets (trial W18). Through ``grt.odb`` its
databases are byte-identical to trial W17's (``place.odb`` to W16's), which was
built at 8 threads from another worktree.

Run R24, ``make LEVEL=eunice_arq_w128 THREADS=8 final`` from a second clean clone
of b9e2987 (96 minutes), gave databases byte-identical to R23's from ``synth.v``
to ``final.odb``, with ``final.def`` and ``final.v``; the GDS differs in its
BGNLIB record and 273 BGNSTR date records alone.

The sign-off command ended **SIGNOFF PASS** (30 groups passed; frozen, rebuilt
and levels not applicable, and record not compared, since ``runs/signoff.csv``
held no row of this level before). The project's own ``check-final`` failed on
the clock trees, so ``make signoff`` ended FAIL, with every other own check and
every bad input passing. The stages took 5,812 s (97 minutes) from synthesis to
the GDS, and ``route`` 2,466 s of it.

.. list-table:: Stage times of run R23 (``build/eunice_arq_w128/runtimes.txt``, 8 threads)
   :header-rows: 1
   :widths: 50 50

   * - stage
     - seconds
   * - synth, scan, floorplan, pdn
     - 39, 2, 1, 3
   * - global_place, stitch, place
     - 260, 3, 64
   * - cts, grt_clock, grt
     - 781, 211, 313
   * - fill, route
     - 7, 2,466
   * - eco_first, eco
     - 833, 711
   * - final, stream
     - 112, 6

Clock tree
~~~~~~~~~~

The tree is the default block's distribution on the larger die. Its levels, from
the ``cts`` log: the ``clk_core`` port buffer and one trunk repeater; the H-tree's
two halves (``clk_core_htree_0`` west, ``clk_core_htree_1`` east); in each half
two level-one branches and below them the level-two drivers; eight taps
(``clk_core_tap_0`` to ``_7``), each splitting into registers and clock gates; then
458 clock gates placed at the centre of their registers with 1,602 copies (100 for
registers in further regions, 701 for groups of eight registers, 801 on their
nearest ``scan_en`` net); and 1,247 local-tree nets with 1,304 buffers. The first
branches of the west half run through the corridor between the columns::

    clock run clk_core_htree_0_0: 1045 um round the macros through (663 830) (968 830) (968 397), 2 repeaters
    clock run clk_core_htree_0_1: 1010 um round the macros through (663 1010) (968 1010) (968 1233), 3 repeaters

Register arrivals of ``clk_core`` at the slow corner (the flow's arrival summary
until ``grt``, then ``check-final`` on the final parasitics):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - point
     - earliest (ns)
     - latest (ns)
     - mean (ns)
   * - tree built, before its balancing (placement estimate)
     - 1.923
     - 2.875
     - 2.332
   * - end of ``cts``, after 40 pad buffers and 41 slew buffers
     - 2.236
     - 2.710
     - 2.480
   * - end of ``grt_clock`` (global-route estimate, 31 slew buffers more)
     - 2.403
     - 2.925
     - 2.711
   * - final, extracted
     - 2.037
     - 2.733
     - 2.421

``check-final`` on the final database::

    FAIL skew clk_core func slow: 0.696 ns at 8886 registers (arrival 2.037 to 2.733, mean 2.421), limit 0.600
    FAIL insertion clk_core func slow: latest arrival 2.733 ns at a register or SRAM clock pin, limit 2.560
    PASS skew clk_core func fast: 0.365 ns at 8886 registers (arrival 0.923 to 1.288, mean 1.093), limit 0.600
    FAIL skew clk_ring func slow: 0.684 ns at 704 registers (arrival 1.861 to 2.545, mean 2.151), limit 0.600
    PASS insertion clk_ring func slow: latest arrival 2.545 ns at a register or SRAM clock pin, limit 2.560
    FAIL sram clock func slow: g_bank\[2\].u_bank.u_sram.u_macro: pin 2.086 ns, 64 read-data registers at 2.380 ns, offset -0.294, limit 0.256
    FAIL sram clock func slow: g_bank\[6\].u_bank.u_sram.u_macro: pin 2.155 ns, 64 read-data registers at 2.424 ns, offset -0.269, limit 0.256
    PASS clock slew func slow: 0 of 16213 clock-tree pins over 0.150 ns, worst 0.143 ns at clock_slew_grt_2_3/A

The same lines fail in ``shift``. The other seven SRAM clocks lie within 0.21 ns
of their read-data registers, and every clock pin is within 0.15 ns at every
corner. Sign-off's own clock group passed: port-register skew 0.321 ns
(``clk_core``, slow, limit 0.5) and clock-pin slew 103 ps at the typical corner.
The insertion delay is 2.733 ns against 2.56 ns, where the review expected
about 2.45 ns on the larger die.

Where the delay goes. A timing probe of the final database (slow parasitics, the
SDC's 5% late derate, so 2.896 ns where ``check-final`` reads the underated
arrival) traced the latest register, ``u_carrier.event_held_reg``:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part of the clock path
     - delay (ns)
     - arrival (ns)
   * - port, port buffer, trunk repeater, trunk slew buffer ``clock_slew_route_1_17``
     - 0.537
     - 0.537
   * - two pad buffers ahead of the east half (``route_pad_0``, ``clock_pad_0``)
     - 0.269
     - 0.806
   * - east half to tap 6, with one pad (``route_pad_2``, 0.179), one slew
       buffer (``clock_slew_route_1_3``, 0.191) and one pad (``clock_pad_8``, 0.120)
     - 1.263
     - 2.069
   * - four slew buffers after the tap (``clock_slew_grt_1_7``,
       ``clock_slew_route_2_14``, ``clock_slew_grt_2_13``, ``clock_slew_grt_1_16``)
     - 0.700
     - 2.768
   * - leaf buffer and wire
     - 0.128
     - 2.896

Of the path's 2.896 ns, 0.568 ns are balancing pads and 1.044 ns slew-repair
buffers (0.153 ns of them on the trunk, which every register shares). The final
database holds 40 slew buffers from the tree stage, 38 from ``grt``, 51 from
``grt_clock`` and 1 from the ECO rounds, 45 pad buffers on ``clk_core`` (69 on
``clk_ring``) and 44 SRAM clock delay buffers. The global route lengthens clock nets that the placement estimate
judged short, so the routing stages repair their slew with buffers in series on
single branches, and the balancing holds the other branches back to them. Trial
W19 (the tree's slew repairs at 0.110 ns) showed that a tighter target at the
tree does not prevent this (27 nets repaired in ``grt_clock`` against 40). A
probe compared the slews at the 12,904 clock-tree input pins of R23's
``grt.odb`` on the global-route estimate with those of ``final.odb`` on the
extracted parasitics (the trees differ by the ECO rounds' one slew buffer): the
estimate reads 0.0018 ns higher on average (median 0.0013 ns, and the extracted
slew is 0.97 of the estimate at the 2,719 pins over 0.08 ns), so the routing
stages' repairs answer slews that the extraction confirms, not a pessimistic
estimate.
No buffer was added or removed for this trace.

Routing
~~~~~~~

``grt`` ended without overflow, with setup -0.132 ns at 7 endpoints and hold at
the fast corner -0.069 ns at 26 in its summary, as trial W17. The detailed router
(2,466 s) went from 45,801 violations in its first iteration to 0 in its sixth,
then repaired 48 antenna nets with diodes and rerouted them::

    router markers: 0
    nets breaking the antenna rules: 2

ECO rounds
~~~~~~~~~~

Both rounds time the extracted routed block, repair it and reroute the changed
nets. The first round's diode repair found 3 antenna violations and cleared them,
so the buffer split was not needed (``nets split for the antenna rules: 0``)::

    eco_first                              before            after
    slow setup WNS / TNS (ns)    -0.335 / -1.727 (25) -0.197 / -0.621 (6)
    slow hold WNS / TNS (ns)     -0.054 / -0.058 (2) 0.041 / 0.000 (0)
    fast hold WNS / TNS (ns)     -0.075 / -0.907 (33) 0.019 / 0.000 (0)
    new or resized cells 120, rerouted nets 301, router markers 0, antenna nets 0

    eco                                    before            after
    slow setup WNS / TNS (ns)    -0.197 / -0.621 (6) 0.045 / 0.000 (0)
    slow hold WNS / TNS (ns)     0.041 / 0.000 (0) 0.047 / 0.000 (0)
    fast hold WNS / TNS (ns)     0.019 / 0.000 (0) 0.027 / 0.000 (0)
    new or resized cells 10, rerouted nets 33, router markers 0, antenna nets 0

The global-route estimate (-0.132 ns) and the first extraction of the routed
block (-0.335 ns) lie 0.20 ns apart at the worst endpoints, within the
specification's 0.25 ns.

Sign-off
~~~~~~~~

The sign-off command's figures (``runs/signoff.csv``, rows ``eunice_arq_w128``):
setup +0.216 ns at the slow corner in ``func``
(``u_ackmerge.event_select[85]_reg`` to ``u_carrier.decide_ok_reg``), hold
+0.045 ns at the fast corner in both modes (``u_desc.ram_wdata[12]_reg`` to the
descriptor macro's ``A_DIN[12]``), +0.086 ns at typical and +0.088 ns at slow;
worst data transition 1.477 ns at ``g_bank[0].u_bank.wbus_data[51]_reg/D``
(limit 1.5); static drop 0.117% on VDD and 0.111% on VSS; power 31.07 mW on the
bench workload (clock network 15.59, sequential 8.94, combinational 4.32, macros
2.21, leakage 0.020 mW) against the 35.9 mW goal; 46,779 cells at synthesis;
bench 1.0 word a cycle, 7 cycles, 154 per thousand, 0 stalls; mutants 26 of 30
and 18 of 20, coverage 100% of 1,090 lines and 438 branches; faults 4 of 4; DRC
(862 rules), LVS, equivalence and gate-level simulation passed. The flow's own
final report reads setup +0.045 ns and hold +0.027 ns at the fast corner, lower
than sign-off as in the default block (run R22, byte-identical to R18: +0.063 ns
setup in the flow's report against sign-off's +0.203 ns); the cause of the gap
was not traced here. The releases' tables give sign-off's figures, and so does
this record.

After the run, the derivative's RTL freeze put its die on a goal,
``die_area_um2`` at most 4,327,535 um2, in ``signoff/eunice_arq_w128.toml``. A
partial sign-off run on R23's database with the configuration of commit 4492b6d
(``--only lock,design,bench,placement,routing,power,goals``, its own ``--out``)
passed all six goals, the die at 4,327,534 um2 (SIGNOFF PARTIAL, as any
``--only`` run).

``--record`` added the derivative's 17 rows to ``runs/signoff.csv`` and left the
default block's rows from run R18 as they were.

The own checks after the sign-off command, each in a make of its own:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - ``check-final``
     - FAIL: outline, frozen outline, utilization 58.0%, every region within 55%
       (east 51.5%), pins, TopMetal2, ``scan_en`` and ``test_mode`` nets
       (0.991 ns and 0.286 ns worst slew, 0.310 of 0.6 pF) passed; the clock lines
       above failed. The release 2.1 arrival lines are skipped for the derivative,
       which has no integrated start.
   * - ``check-scan-shift``
     - PASS: 9,588 scan flops in 8 chains of 1,198 to 1,199, 2,462 shifts (126 s)
   * - ``check-xprop``, ``check-xprop-netlist``
     - PASS on the RTL and on the final netlist (10 control outputs, 1,260 gated
       clocks)
   * - ``check-macros``
     - PASS, withdrawn shapes in 36 files
   * - ``check-final-fails``
     - every bad input rejected; the two release 2.1 arrival cases are skipped at
       this level
   * - ``check-xprop-netlist-fails``, ``check-scan-shift-fails``
     - every bad input rejected
   * - ``check-top-copy``, ``check-top-copy-fails``
     - PASS; the copy with one more line changed rejected
   * - ``power-table``
     - PASS: 226,349 of 227,547 pins take the workload's activity; 29.13 mW in
       the standard cells and 2.20 mW in the macros (sign-off's 31.07 mW is its
       own model of the same workload); 8,737 of 9,590 registers behind a clock
       gate (91.1%: 5,726 behind an RTL gate, 3,011 behind a synthesis gate)

``make signoff`` took 2 hours 32 minutes and ended ``make signoff: FAIL`` (exit 2)
on ``check-final`` alone. Its largest process held 6.5 GB.

Cells by class in the final database, fill and tap cells left out
(``build/eunice_arq_w128/power/cells.rpt``), against release 2.4.1's (run R18,
the same report on R16's database plus the two root inverters):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - class
     - R23 cells, area (um2)
     - R18 cells, area (um2)
     - R23 power (mW)
   * - flops (R23 also has 2 lockup latches, 58 um2)
     - 9,588, 609,401
     - 8,792, 558,652
     - 8.868
   * - logic
     - 32,495, 310,578
     - 27,953, 269,847
     - 1.370
   * - data buffers
     - 11,390, 121,059
     - 10,115, 105,168
     - 2.622
   * - clock buffers
     - 2,046, 56,234
     - 1,692, 46,806
     - 13.239
   * - clock gates
     - 1,260, 38,864
     - 1,160, 35,780
     - 2.639
   * - hold cells
     - 2,063, 33,688
     - 1,364, 22,274
     - 0.263
   * - inverters
     - 4,356, 24,235
     - 3,956, 22,010
     - 0.125
   * - tie cells
     - 1,565, 11,358
     - 1,400, 10,161
     - 0.000
   * - antenna diodes
     - 379, 2,063
     - not listed
     - 0.000
   * - standard cells
     - 65,144, 1,207,538
     - 56,689, 1,072,143
     - 29.129

The derivative has 15% more cells and 12.6% more standard-cell area than the
default block, for 33% more window. Hold cells grew most (51%); where the new
ones stand was not counted.

.. figure:: ../doc/images/w128_layout.png
   :width: 100%

   The derivative after run R23 (``build/eunice_arq_w128/final.odb``, drawn by
   ``flow/picture.py``): eight bank macros in two columns of four rows on the
   southern core edge, the descriptor macro in the north-east corner, clock
   buffers and gates in yellow.
