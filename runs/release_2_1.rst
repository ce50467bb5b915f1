Release 2.1 ECO
---------------

Release 2.1 corrects the two RTL defects that the release 2.0 bench showed only
under ``+known_misses`` (Eunice-ARQ specification, section Changes after RTL
freeze). It is made as a functional ECO on release 2.0's routed database, with
the placement, clock tree, pins and outline kept. The RTL and bench changes are
``eco/rtl.patch`` and ``eco/bench.patch``, which ``make eco-source`` applies to a
copy in ``build/eco``. ``rtl/``, ``tb/`` and every stage up to
``build/eunice_arq/final.odb`` are as released, so ``make`` still builds
release 2.0 first, and that database is the start of the ECO.

The patch stages
~~~~~~~~~~~~~~~~

``make fix`` runs these stages after release 2.0's final stage:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - what it does
   * - ``fix_synth``
     - synthesizes the fixed RTL with the release's script and settings
       (``build/eunice_arq/fix/synth.v``, the sign-off's ``files.synth``)
   * - ``fix_generic_old``, ``fix_generic_new``, ``fix_cones``
     - find the changed registers on both RTLs synthesized without ABC, where a
       change stays local, then take the fan-in cones of the changed endpoints
       from the mapped new netlist down to nets that the mapped old netlist also
       has, matched by simulation of 8,192 patterns (``flow/eco_cones.py``)
   * - ``fix_patch``
     - copies the cones into the routed database, finding every object by
       query, sweeps the gates that fed only the old cones, adds the new
       registers as scan flops on the local clock tree of their clock gate and
       in a scan chain, places the new cells near their loads with every start
       cell locked, buffers long wires, and routes only the touched nets
       (incremental global route, detailed route, antenna repair, fill)
   * - ``fix_judge``
     - extracts the patched layout and times it at both corners
   * - ``fix_sizing``, ``fix_judge_sized``
     - only when the judged layout misses timing or an electrical limit:
       setup repair by sizing, where a start cell takes a larger size only if
       the larger cell fits between its neighbours, then the same judgement
   * - ``fix_final``, ``fix_slack``, ``fix_stream``
     - the flow's own final stage, slack at the touched endpoints before and
       after, and the GDS

The cones
~~~~~~~~~

ABC restructures the whole netlist after any change of the RTL. Hashed by
structure from registers and ports, 3,954 endpoints of the mapped new netlist
had no match in the old one, and the cone of each lane's ``read_valid`` register
held about 500 unmatched gates. Before ABC, the same comparison finds the 13
cells that the two fixes change, and simulation of the mapped netlists confirms
10 endpoints that changed their function::

   changed before ABC: 13 cells, 0 output ports
   changed endpoints after simulation of 8192 patterns: 10
     g_lane[0].u_egress.read_valid_reg D   (and lanes 1 to 3)
     u_ring.g_pair[0].u_gate.u_gate GATE   (and pairs 1 to 5)
   added registers: 3
   gates to add: 52
   cone inputs matched to old nets: 70

The matches by simulation are not proofs. The sign-off command's equiv check
proves the patched layout against ``fix/synth.v`` register by register.

Trials F1 to F3
~~~~~~~~~~~~~~~

Each trial patched a release 2.0 database and judged it on its own extraction
(slow corner at 12% more capacitance, fast at 12% less, as the flow's final
stage does). F1 used run R5's database. F2 and F3 used a rebuild of release 2.0
from an empty build folder at 8 threads, whose stages are those of the record
run below.

.. list-table::
   :header-rows: 1
   :widths: 8 40 18 14 20

   * - trial
     - patch
     - setup, slow (ns)
     - hold, fast (ns)
     - electrical
   * - F1
     - cones placed at the centre of their pins, no buffers
     - -2.303 (2 endpoints)
     - +0.031
     - 11 pins
   * - F2
     - buffer at a start driver whose new load lies over 150 um away, and after
       a new cell with a load over 150 um away (27 buffers), new loads moved
       to buffered copies of their nets within a fanout of 8
     - -0.267 (4)
     - +0.031
     - none
   * - F3
     - as F2, and a buffer from 50 um on for drive-1 start drivers (45 buffers)
     - -0.142 (1)
     - +0.031
     - none
   * - F3, flow round
     - the flow's ECO round (``flow/eco.tcl``) on F3
     - +0.056
     - +0.031
     - none
   * - F3, sized
     - sizing in place on F3
     - +0.075
     - +0.031
     - none

In F1 a new ``sg13g2_nand4_1`` was placed between its inputs, 620 um from the
``sg13g2_nand3_1`` that drives it::

   1    0.260    3.501    2.683   10.963 v _59900_/Y (sg13g2_nand3_1)
   1    0.016    0.692    0.909   11.872 ^ patch_59651/Y (sg13g2_nand4_1)
                                  -2.303   slack (VIOLATED)

A start cell keeps its size in the patch, so F2 put a buffer at such a driver.
F2's four misses were the lanes' ``read_valid`` paths from ``check_slot[7]_reg``,
where drive-1 start cells fed new loads over 45 fF (``_53531_``, a
``sg13g2_nor3_1``, took 0.785 ns), which F3's 50 um rule buffers. F3's one miss
was lane 0, whose path passes two slow start cells ahead of the new cone
(``_38997_`` and ``_59522_`` took 1.25 and 2.06 ns).

The flow's ECO round repaired F3 by sizing three start cells, and its
legalization moved each of them::

   moved _32376_ sg13g2_inv_1 -> sg13g2_inv_2 1632000 317520 -> 1631520 317520
   moved _32623_ sg13g2_nor2_1 -> sg13g2_nor2_2 1476480 264600 -> 1476480 268380
   moved _38997_ sg13g2_a21oi_1 -> sg13g2_a21oi_2 1775520 997920 -> 1775520 1001700

The frozen placement forbids that, so the round was not kept. The patch's own
sizing step takes back every size that does not fit in place and holds that
cell, and repeats the repair::

   patch sizing pass 1: 0 cells resized in place, 3 sizes that did not fit taken back
   patch sizing pass 2: 2 cells resized in place, 0 sizes that did not fit taken back
     staged_slot\[5\]_reg sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
     place21388 sg13g2_buf_4 -> sg13g2_buf_8

Its first attempt placed fillers over the two larger cells (``DPL-0005 Overlap
check failed``), because the legalizer's grid did not hold the new sizes. The
step now runs the legalizer with every cell locked before the fill.

On F3, sized, the sign-off command's frozen, equiv, slack, clocks, electrical,
crossings, structure, placement, antenna and size checks passed
(``--only``, setup +0.250 ns, hold +0.022 ns in ``shift`` at the fast corner, no
start cell moved), as did ``make check-final`` and ``make check-scan-shift``
(chains of 1,098 to 1,102 flops).

Run R6, the record run of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R6 was one uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8
SIGNOFF_CORES=8`` in a clean clone of commit 53d12d7 with an empty build folder.
It built release 2.0 from its committed stages, patched it and signed off
release 2.1. A first start at commit a523b5a stopped at ``fix_synth`` because
the copied RTL files had no make rule (fixed in 53d12d7), and its release 2.0
stages served as a preview of the patch.

The stages of release 2.0 are not repeatable to the bit between runs at the
same thread count. Each rebuild met timing after its two ECO rounds, but its
first round read a different start (R6: -1.296 ns at 139 endpoints, R6's first
start: -1.396 ns at 103, the rebuild of trials F2 and F3: -1.313 ns at 108). The
patch found the same cones and removed the same 47 cells on every rebuild, and
its sizing step needed two to six passes.

R6's patch and sizing::

   gates added                                52
   registers added                             3
   tie cells added                             3
   buffers added                              45
   new loads moved to buffered copies         17
   cells removed                              47
   nets rerouted                             205
   router markers                              0
   nets breaking the antenna rules             0
   scan: the added registers follow stat_pair\[9\]_reg in the chain of scan_out[1]

   judged:  slow setup -0.247 ns (3 endpoints), fast hold +0.031 ns, no electrical miss
   patch sizing pass 6: 6 cells resized in place, 0 sizes that did not fit taken back
   sized:   slow setup +0.060 ns, slow hold +0.143 ns, fast hold +0.031 ns

Slack at the touched endpoints, from the flow's own extraction of release 2.0's
final database and of release 2.1's (``fix_slack``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - endpoint
     - setup before (ns)
     - setup after (ns)
     - hold before (ns)
     - hold after (ns)
   * - ``g_lane[0].u_egress.read_valid_reg/D``
     - 0.211
     - 0.239
     - 0.368
     - 0.367
   * - ``g_lane[1].u_egress.read_valid_reg/D``
     - 0.088
     - 0.316
     - 0.290
     - 0.373
   * - ``g_lane[2].u_egress.read_valid_reg/D``
     - 0.283
     - 0.066
     - 0.292
     - 0.403
   * - ``g_lane[3].u_egress.read_valid_reg/D``
     - 0.082
     - 0.146
     - 0.324
     - 0.394
   * - ``u_ring.g_pair[0..5].u_gate.u_gate/GATE``
     - 5.066 to 6.428
     - 7.000 to 7.123
     - 0.704 to 0.726
     - 0.712 to 0.720
   * - ``stat_pair_index[0..2]_reg/D`` (added)
     - none
     - 6.862 to 7.412
     - none
     - 0.115 to 0.270

R6 took 128 minutes (real time, 8 threads) and ended::

   PASS  frozen       7 of 7 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  slack        42 of 42 items passed, 145 s
   PASS  drc          3 of 3 items passed, 2167 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eunice_arq: 30 passed; not applicable: rebuilt, levels, faults, record
   check-final: PASS
   SCAN SHIFT PASS: 8 chains, 2268 shifts
   XPROP PASS: no control output unknown from the reset to 4800 clk_core cycles after it
   make signoff: every part ran, see the verdict above

The frozen check read 0 changes to ports, clock tree, placement, pins, pin order
and outline, and no ``except`` name that matches no change. Its figures were
103 cells added, 47 removed, 6 resized, 0 moved and 382 nets rerouted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (R5)
     - release 2.1 (R6)
   * - setup, slow corner (sign-off)
     - +0.219 ns
     - +0.222 ns
   * - hold, worst (sign-off)
     - +0.004 ns (``shift``, fast)
     - +0.016 ns (``shift``, fast)
   * - port registers against the mean arrival
     - 0.283 ns
     - 0.281 ns
   * - clock-pin slew, typical corner
     - 117 ps
     - 116 ps
   * - ``clk_core`` register skew, slow corner (``check-final``)
     - 0.507 ns
     - 0.515 ns
   * - synthesized cells, registers
     - 42,409, 8,789
     - 42,228, 8,792
   * - placed cells, cell area
     - 59,185, 1,065,193 um2
     - 59,282, 1,066,381 um2
   * - power (workload, typical corner)
     - 39.91 mW
     - 39.88 mW
   * - IR drop, VDD and VSS
     - 0.061% and 0.071%
     - 0.071% and 0.073%
   * - mutants, all and control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The bench made both former ``+known_misses`` checks in all twelve runs, and
the planted faults ``+test=joint_reset +inject=pause`` and ``+test=core_reset
+inject=copy_pair`` were rejected (``make bench-faults``, 22 lines, in ``.ci/run`` on a clean clone
of commit a523b5a, which passed with 4 passed and 0 failed in 13 minutes at 4
threads).

``make views`` on R6's checkout built the views of release 2.1 from its final
database in 3 minutes at 4 threads, and ``check-views`` passed. The smallest model
margin is 0.145 ns (``ring_in_valid`` hold, fast corner).

Release 2.1
~~~~~~~~~~~

Release 2.1 is commit 53d12d7, tagged ``v2.1``, with run R6's database and views.
On R6's checkout, with the ``runs/signoff.csv`` that R6 had just written, the
release run was ``signoff run signoff/eunice_arq_eco.toml --release -j 8 --out
build/signoff/release``. It took 12 minutes and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 219 s
           note: clock_tree: frozen.except allows 3 changes
           note: placement: frozen.except allows 47 changes
   PASS  drc          3 of 3 items passed, 668 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS eunice_arq: 31 passed; not applicable: rebuilt, levels, faults

``signoff lock`` in the project's folder printed ``LOCK PASS`` (0 of 1 locked
files missing or changed).

Not done in this ECO: the patch stage repeats the route, antenna and fill steps
of ``flow/eco.tcl`` in two places rather than sharing them, because release
2.0's scripts stay as released. Its cone matching is by simulation, and the
proof rests on the sign-off equiv check.
