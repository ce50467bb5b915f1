Release 2.2 recovery
--------------------

Release 2.2 is a new implementation of release 2.1's RTL at release 2.1's
outline, rows and pins, since the top level has already integrated the
abstract. Placement and the clock tree are new. It recovers area and power, and
both modes' SDCs now limit transitions (1.5 ns on data pins, 0.15 ns on every pin
of the clock network). The starting point is run R6's layout, measured in
`Release 2.2: where the power and area go`_. The targets against R6 are a total
power of at most 35.9 mW (sign-off's ``power_mw``, same workload and corner) and a
standard-cell area of at most 1,013,000 um2, both goals of the sign-off
configuration, with the clock arrival held for the top level (Eunice-ARQ
specification, section Clock arrival held for the top level).

Every trial below ran at 8 threads from the sources named, to global route unless
the table says otherwise. The clock-tree trials C1 to C6 (not the clock probes
of release 1.0 and 2.0 with the same names) reran only the clock-tree stage on the placement of the trial named, at 4 or 6 threads.

.. list-table:: Trials
   :header-rows: 1
   :widths: 7 43 50

   * - trial
     - change
     - result
   * - A0
     - transition limits in both SDCs, tie cells shared by up to eight pins in
       40 um squares
     - 5,400 tie cells became 1,001. Global route: -0.091 ns setup, -0.070 ns
       hold at the fast corner, 55,289 cells, 1,042,130 um2 (R6's global route:
       59,117 cells, 1,064,269 um2). Eight SRAM BIST pins on one tie cell reached
       0.47 ns against the macro's 0.38 ns limit, and a write-data broadcast net
       2.09 ns against 1.5 ns.
   * - A1
     - clock gates from shared load enables in synthesis (``clockgate``, three
       registers or more): 169 gates for 1,374 registers
     - The latest registers were behind two gates in series, an RTL gate and an
       added one, and the mean arrival at the clock-tree stage rose by 0.24 ns.
       Gate copies took ``scan_en`` from their original's net and reached 4.0 ns.
       Global route: -0.203 ns, 55,121 cells, 1,051,779 um2, 122 register clock
       pins over 150 ps.
   * - Q1
     - ``repair_timing -recover_power 100`` on A1's global route
     - 712 cells sized down for 5,675 um2, and the worst hold slack went from
       -0.012 to -2.619 ns. Not kept.
   * - A2
     - an added gate behind an RTL gate moves to the port clock with both enables
       ANDed (96 gates), SRAM pins share a tie cell by three at most, gate copies
       take ``scan_en`` from the nearest net of its tree, H-tree repeaters at
       400 um, every clock pin repaired to 0.12 ns on the estimate
     - The repair inserted 461 buffers, most at clock-gate outputs and along the
       H-tree, and the mean arrival rose 0.58 ns over R6's on the same estimate.
       Global route stopped with EST-0104 (inconsistent parasitics) in an
       electrical repair added inside an incremental route.
   * - C1
     - A2's tree with 300 um repeaters and a 0.13 ns target
     - mean 0.41 ns after the target
   * - C2
     - 600 um repeaters and a driver for each H-tree branch below each node
       buffer
     - mean 0.32 ns after the target: the branch drivers added a stage at each
       level
   * - C3
     - the branch drivers in place of the node buffers, gate drive buffers at
       ``sg13g2_buf_8``
     - mean 0.08 ns after the target; the trunk's second repeater and the
       repeated splitting of long runs by the repair made up most of it
   * - A3
     - C3 with the trunk's repeaters at 750 um and the slew repair judging clock
       wires at Metal4's resistance
     - mean 0.034 ns after the target at the clock-tree stage, with
       ``clk_ring``'s registers 0.65 ns apart. Global route stopped with EST-0104
       in the electrical repair added after the last antenna repair. The first
       start of A3 had stopped at the end of its clock-tree stage because the
       script was edited while it ran.
   * - A4
     - the estimate corrected to the extraction (`Estimate against extraction`_),
       the targets recalibrated on it, ``clk_ring`` padded like ``clk_core``,
       the added electrical repair dropped; run to the final database and
       signed off as a preview
     - mean 0.052 ns after the target. Global route: -0.019 ns setup at one
       endpoint, -0.028 ns hold at the fast corner (8 endpoints), 55,086 cells,
       1,047,313 um2. The routed block started the first ECO round at -0.368 ns
       at 3 endpoints (R6: -1.296 ns at 139) and ended at +0.079 ns on the
       flow's extraction. Sign-off: 35.68 mW, 1,049,035 um2, every group run up
       to bench passing but frozen (open, the tool row). ``check-final``: register
       skew 0.763 ns and insertion delay 2.602 ns at the slow corner (limits 0.60
       and 2.56 ns), two clock pins at up to 0.304 ns, mean arrival +0.048 ns
       (slow) against release 2.1. The global-route stage had repaired 116 clock
       nets after the balancing, and resized balancing delays made their
       branches early.
   * - C5
     - A4's placement, a ``sg13g2_buf_16`` beside a gate with more than eight
       loads
     - the latest registers 0.047 ns earlier, mean 0.039 ns after the target
   * - C6
     - C5 with ``clk_core``'s early branches padded to 0.40 ns of the latest
     - registers at 2.083 to 2.557 ns, mean 0.023 ns after the target (R6's own
       tree on the same estimate: 2.096 to 2.539 ns). Taken into run R7.
   * - C7
     - C6 with the clock-tree stage's slew repair at 0.12 ns, and balancing delays
       buffered rather than resized, then global route
     - 296 buffers at the clock-tree stage, registers at 2.147 to 2.622 ns, mean
       0.081 ns after the target; global route repaired 4 and then 1 clock net
       (A4: 82 and 34). Taken into run R7b.

The clock-tree targets are the figures that run R6's own clock tree reads on the
stage's estimate, 2.181 ns for ``clk_core`` and 2.263 ns for ``clk_ring`` at the
slow corner, which became 2.122 and 2.262 ns on R6's final layout. The stage
delays a tree that comes out early with buffers at its root, and cannot hasten
one that comes out late.

Repeatability
~~~~~~~~~~~~~

Rebuilds of release 2.0's commit at 8 threads (runs R5 and R6, and two others of
the same inputs) were byte-identical through ``place.odb``. ``cts.odb`` differed
in all of them: in three, only in the order of the database's internal ids, and
in one also in 151 cells, 8 instance names and 278 nets. ``grt.odb`` then
differed in the routing guides of 13 to 28 nets, and its setup result ranged from
-0.001 to -0.133 ns. The cause was the flow's own Tcl. ``clock_network`` and
``read_registers`` returned their lists through ``lsort -unique`` on odb handles,
whose text holds a memory address, so ``remove_buffers`` took the clock nets'
repair buffers in a different order in every process. That changed the order in
which later cells and nets reused the freed ids, and once in four builds the pin
order on the nets, which decided where a clock gate's copies went. Both
procedures now keep their lists in the order found. Two runs of the clock-tree
and global-route stages from one ``place.odb`` then gave byte-identical
databases at 4 threads and at 2 threads, and the same database at both counts.

The builds of this job compare the same way. Trials A4 and the record runs R7
and R7b, all at 8 threads and with equal stage inputs through placement, gave
byte-identical ``synth.v``, ``scan.odb``, ``floorplan.odb``, ``pdn.odb``,
``gpl.odb``, ``stitch.odb`` and ``place.odb``. Trial C7 (6 threads, from A4's
``place.odb``) and run R7b (8 threads, its own ``place.odb``, equal to A4's) ran
the clock-tree and global-route stages of commit bbee005, whose clock-tree script
C7 held with one comment less. Their ``cts.odb`` and ``grt.odb`` are
byte-identical (md5 f43cf066... and 8bd97b52...). A second build of commit
bbee005 then ran fill, detailed routing, both ECO rounds and the final stage at
8 threads from C7's ``grt.odb``, and its ``fill.odb``, ``route.odb``,
``eco_first.odb``, ``eco.odb`` and ``final.odb`` are byte-identical to R7b's, so
that commit gives the same database at every stage. Commit d27f98d (run R7) was
built once through the final stage, and A4 shares its stages through
placement only.

Run R7
~~~~~~

Run R7 is one uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8
SIGNOFF_CORES=8`` from a clean clone of commit d27f98d with an empty build
folder (09:21 to 11:00). Its clock-tree stage is trial C6's. The global-route
stage then repaired 210 clock nets (216 buffers) against 0.13 ns, and the first
ECO round started at -0.089 ns at one endpoint and ended at +0.095 ns on the
flow's extraction.

The sign-off command ended SIGNOFF FAIL, with 28 groups passing, frozen open on
its pending row and the two goals failing:

.. code-block:: text

   FAIL  goals        5 of 7 items passed, 0 s
           fail power_mw: 36.14 (at most 35.9)
           fail cell_area_um2: 1.0559e+06 (at most 1.013e+06)
   SIGNOFF FAIL eunice_arq (not signed off): 28 passed; failed: goals; open: frozen

Setup slack was +0.255 ns and hold +0.045 ns, electrical passed every item with
the new limits, and clocks, ir, drc, lvs, equiv, rtl, gatesim, mutants and
coverage passed. ``check-final`` failed on three parts:

.. code-block:: text

   FAIL skew clk_core func slow: 0.768 ns at 8090 registers (arrival 1.781 to 2.548, mean 2.180), limit 0.600
   FAIL arrival clk_core func slow: mean 2.180 ns at 8090 registers, release 2.1 2.122 ns, moved +0.058, limit 0.050
   FAIL clock slew func slow: 2 of 14409 clock-tree pins over 0.150 ns, worst 0.265 ns at clock_slew_grt_2_1/A

The two slow clock pins are the inputs of buffers that the global-route stage's
second clock pass placed, which no later pass checks. The skew was traced by
timing every ``clk_core`` register clock pin of R7 twice at the slow corner (late
arrival, 5% derate): on the clock-tree stage's ``cts.odb`` with its estimate, and
on ``final.odb`` with the final extraction. Grouped by tap and by what the clock
path holds:

.. list-table:: Register clock arrival, clock-tree estimate against the routed block (run R7, slow corner, ns)
   :header-rows: 1
   :widths: 40 10 16 16 18

   * - registers
     - count
     - estimate
     - routed
     - shift
   * - taps 0 and 1, behind buffers of the global-route clock repair
     - 541
     - 2.38
     - 2.64
     - +0.22 to +0.28
   * - tap 2, ungated, behind balancing delays
     - 506
     - 2.066
     - 1.928
     - -0.138
   * - tap 7, behind balancing delays
     - 359
     - 2.25
     - 2.12
     - -0.12 to -0.13
   * - the other 6,691
     -
     - 2.10 to 2.47
     - 2.00 to 2.46
     - -0.10 to +0.04

The global-route stage's clock repair put 0.25 ns on the two western taps, and
the balancing delays, chains of ``sg13g2_buf_2`` placed against the estimate,
came out about 0.13 ns faster on the extraction than estimated. The two ends
account for the 0.77 ns. A repair of the clock network on the extracted routed
block, which the ECO rounds do not make, and balancing delays judged on the
global-route estimate are the next steps. The scan shift, four-state and
withdrawn-shape checks, the frame check and every bad input passed.

Run R7b
~~~~~~~

Run R7b is the same kind of run from a clean clone of commit bbee005 (10:11 to
about 11:10), whose clock-tree stage repairs clock pins to 0.12 ns and buffers
balancing delays rather than resizing them (trial C7). Its global-route stage
repaired 4 and then 1 clock net, and the first ECO round started at -0.314 ns at
2 endpoints and ended at +0.169 ns. It was stopped during the DRC and mutant
checks, once its other figures showed that it did no better than R7:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R7
     - R7b
   * - power (sign-off)
     - 36.14 mW
     - 36.27 mW
   * - standard-cell area (flow)
     - 1,055,912 um2
     - 1,056,257 um2
   * - ``clk_core`` register skew, slow
     - 0.768 ns
     - 0.790 ns
   * - insertion delay, slow
     - 2.548 ns
     - 2.575 ns
   * - ``clk_core`` mean arrival, slow, against release 2.1
     - +0.058 ns
     - +0.059 ns
   * - clock-network pins over 0.15 ns, slow
     - 2, worst 0.265 ns
     - 2, worst 0.293 ns

The registers spread by 0.475 ns on the clock-tree stage's estimate and by
0.790 ns on the routed block, so the skew comes from the estimate's error on the
tree rather than from the repairs after it. Release 2.2 therefore stays on R7's
flow (commit 995c97f takes bbee005 back).

Release 2.2
~~~~~~~~~~~

Release 2.2 is R7's layout. ``make views`` on it wrote every view, and
``check-views`` failed on its clock-path part only:

.. code-block:: text

   FAIL clock paths: clk_core slow: model min 1.710 ns (release 2.1 1.801), model max 2.533 ns (release 2.1 2.374), register mean 2.126 ns (release 2.1 2.068), largest move +0.159, limit 0.050
   FAIL clock paths: clk_core typical: model min 1.123 ns (release 2.1 1.176), model max 1.692 ns (release 2.1 1.579), register mean 1.392 ns (release 2.1 1.347), largest move +0.113, limit 0.050
   FAIL clock paths: clk_core fast: model min 0.783 ns (release 2.1 0.808), model max 1.192 ns (release 2.1 1.108), register mean 0.975 ns (release 2.1 0.932), largest move +0.084, limit 0.050
   FAIL clock paths: clk_ring slow: model min 2.010 ns (release 2.1 2.000), model max 2.446 ns (release 2.1 2.375), register mean 2.224 ns (release 2.1 2.202), largest move +0.071, limit 0.050

``make check-frame`` on R7's final DEF passed (die, core and 608 pins equal to
release 2.1's frame). The release run on R7's database, ``signoff run
signoff/eunice_arq.toml --release`` with the pending rows of commit 995c97f,
allows nothing open and ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL eunice_arq (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults

The misses of R7 stand in ``signoff/pending``, each with its figure. Release 2.2 is not signed off.
