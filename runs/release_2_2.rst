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

Clock tree on the global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R7's registers spread 0.768 ns at the slow corner. Every register's clock
path was traced on R7's global route and on its extraction (``clk_core``, 8,090
registers), and two causes came out. The H-tree branch to the south-west
quadrant ran straight across bank macros 4 and 2, which block the vertical
layers, so the router took it 1,200 um round the east end of the bank column.
The slew repair then split its two loads into one buffer each, placed at the
loads, twice. The two buffers in series put 0.25 ns on 541 registers and left
0.265 ns of slew. The other cause was the repair of 184 gate outputs at global
route, after the balancing, each with a ``sg13g2_buf_8`` that added 0.13 ns to
about 5,000 gated registers.

The clock-tree trials T1 to T11 below (not the trials T1 to T4 of releases 1.0
and 2.0) changed the tree step by step. Each ran the clock-tree and global-route
stages on R7's ``place.odb`` at 8 threads, except T11, which reran the two
global-route stages on T9's clock tree at 4 threads. Arrivals are those of
``check-final`` (midway between early and late) unless the table says late.

.. list-table:: Clock-tree trials of release 2.2 (``clk_core``, slow corner)
   :header-rows: 1
   :widths: 7 45 48

   * - trial
     - change
     - result
   * - T1
     - runs round the macros, a single load's repair buffer halfway along its
       wire, the clock-tree stage's repair at 0.13 ns
     - global route repaired 11 clock nets rather than 210. Global route: 1.956
       to 2.585 ns, mean 2.293 ns (R7: 1.834 to 2.621 ns, mean 2.226 ns). The
       gates' buffers now came ahead of the balancing, and a gated register sat
       four cells below its gate.
   * - T2
     - leaf buffers one size down
     - the latest register came 0.05 ns later. Stopped at the clock-tree stage.
   * - T3
     - a copy of each gate for every group of eight registers
     - 628 copies. The slew repair split the middle buffers above the gate
       groups, a level more on whole taps, and the mean rose 0.19 ns (late).
   * - T4
     - groups filled to eight, middle buffers level by level
     - global route stopped with EST-0104 after the balancing edits.
   * - T5, T6
     - gate groups on ``sg13g2_buf_8``, a gate's own buffer from three loads
     - the repair added 38 buffers rather than 147. The repeater on the run down
       the channel between the bank columns found no row and was legalised
       220 um away, which left 0.68 ns of slew on the global route.
   * - T7
     - repeaters at the path's corners, repairs by copies of the driver, the
       ``grt_clock`` stage
     - the channel run still read over 0.13 ns, and the clock-tree stage's root
       buffers overshot by 0.166 ns.
   * - T8
     - ``clk_core`` balanced at its root on the global route only
     - ``insert_buffer`` at the root stopped the next repair with EST-0104.
   * - T9
     - runs round the channels under 40 um as well (1,384 um west of the bank
       columns for the south-west branch), root buffers made in the database;
       run on to the final database
     - global route: 1.918 to 2.426 ns, mean 2.225 ns. Routed (``check-final``):
       skew 0.531 ns, insertion 2.372 ns, no clock pin over 0.15 ns (worst
       0.145 ns), mean +0.051 ns at the slow corner and +0.031 / +0.029 ns at
       the typical and fast ones. Views: ``clk_core`` slow minimum 1.772 ns,
       maximum 2.358 ns, mean 2.119 ns (+0.051 ns); ``clk_ring`` slow maximum
       2.470 ns (+0.095 ns). Bank 3's SRAM clock came 0.351 ns ahead of its
       read registers, one ``clk_ring`` net drove 9 loads, and sign-off read
       36.54 mW, setup +0.372 ns and hold +0.033 ns.
   * - T10
     - ``clk_ring`` balanced to 0.28 ns and 2.200 ns, ``clk_core`` balanced at
       the clock-tree stage only where 0.55 ns early
     - the global-route stage padded two whole halves, and its first root buffer
       overshot by 0.089 ns from 0.001 ns under the target. ``clk_ring``'s mean
       came 0.059 ns early on the estimate of the routed block.
   * - T11
     - the clock-tree stage's delays taken out where the latest register below
       stays 0.1 ns over the floor, and the early part delayed further down
     - 4 delays out and 13 in lower down, one root buffer 0.009 ns under the
       target. Global route: 1.932 to 2.434 ns, mean 2.199 ns, which T9's
       offsets to its extraction put at 1.855 to 2.380 ns, mean 2.147 ns.

The estimate of the global-route stage reads each register 0.027 ns later on
average than the ``grt_clock`` stage's (-0.066 to +0.082 ns), since the data
repairs start from a route of their own, and the extraction of the routed block
reads 0.052 ns earlier again (-0.217 to +0.043 ns, trial T9).

The views' minimum, maximum and mean must all lie within 0.05 ns of release
2.1's, and the tree's shape decides whether one shift at the root can meet all
three. In T9 the mean stood 0.347 ns above the minimum (release 2.1: 0.267 ns)
and 0.239 ns below the maximum (0.306 ns), since the clock-tree stage's delays
above whole taps held the gated registers late, so only a shift of -0.021 to
-0.001 ns would have met all three, and one root buffer moves the tree by
0.09 ns. T11 took those delays out.

RTL clock gating
~~~~~~~~~~~~~~~~

The power goal rests on gating the RTL's register groups that take the clock
every cycle (`Release 2.2: where the power and area go`_). Two variants were
written and checked against the locked bench, on release 2.1's RTL and without
a layout:

.. list-table::
   :header-rows: 1
   :widths: 7 45 48

   * - trial
     - change
     - result
   * - G1
     - load enables on the counters (on a nonzero step), on ``timeout_cycles``,
       ``block_time_less`` and ``sts_rate_q`` (when the new value differs from
       the held one) and on six ack merge vectors, 1,080 flops and 20 gates;
       about 4.9 mW by the recovery table
     - equivalence with release 2.1's modules proved with eqy (and a wrong
       enable seen failing in each module), bench and coverage pass, 40,713
       cells (R7's synthesis 40,100). Mutants 26 of 30 and 16 of 20: a stuck bit
       of the new ``timeout_cycles`` compare survives, since the bench never
       changes one bit of it alone
   * - G2
     - G1 without the three change-detect enables: counters and the six ack
       merge vectors, 928 flops; about 4.2 mW
     - equivalence proved, bench and coverage pass, 40,399 cells. Mutants 27 of
       30 and 16 of 20: the control draw now holds ``mark_prev`` stuck at 0 in
       the unchanged carrier (survivor 102), which release 2.1's draw did not
       hold

Neither variant keeps the mutant score of release 2.1 (27 of 30 and 17 of 20),
and the bench is locked, so neither RTL change went into release 2.2.

Runs R8 to R12
~~~~~~~~~~~~~~

Each of these runs is ``make signoff SIGNOFF_ARGS=--record THREADS=8
SIGNOFF_CORES=8`` from a clean clone with an empty build folder. R8 (commit
fb051e1) was stopped in its clock-tree stage, once trial T11 had shown the
better way to take the clock-tree stage's delays out. R9 (commit 8b0dcd4) stopped
in its global-route stage: the stage's last clock slew repair placed a far load's
buffer with a procedure that the stage no longer sourced (``invalid command name
"macro_keepouts"``). Its ``grt_clock`` stage had brought ``clk_ring`` only to
10 root buffers, 0.042 ns short of its target, where an eleventh would have
overshot, which led to the finer root steps of commit 13daf16. R10 is commit
3a5f3c8. R11, a trial of the global-route stage's last clock repair at 0.14 ns
and ``clk_ring`` at 2.225 ns, was stopped in detailed routing to give its cores to
R12.

R10 passed every group of the sign-off command but the goals (power 36.38 mW,
standard-cell area 1,053,985 um2) and frozen (its ``tool:`` row). Its
``check-final`` passed every part but one clock-network pin, at 0.154 ns at the
slow corner (``clock_local_6_1_0/A``, limit 0.15 ns), and its views passed
``check-views``:

.. code-block:: text

   PASS skew clk_core func slow: 0.561 ns at 8090 registers (arrival 1.835 to 2.396, mean 2.116), limit 0.600
   PASS arrival clk_core func slow: mean 2.116 ns at 8090 registers, release 2.1 2.122 ns, moved -0.006, limit 0.050
   PASS arrival clk_ring func slow: mean 2.246 ns at 704 registers, release 2.1 2.262 ns, moved -0.016, limit 0.050
   FAIL clock slew func slow: 1 of 14221 clock-tree pins over 0.150 ns, worst 0.154 ns at clock_local_6_1_0/A
   PASS clock paths: clk_core slow: model min 1.763 ns (release 2.1 1.801), model max 2.367 ns (release 2.1 2.374), register mean 2.062 ns (release 2.1 2.068), largest move -0.038, limit 0.050
   PASS clock paths: clk_ring slow: model min 1.968 ns (release 2.1 2.000), model max 2.366 ns (release 2.1 2.375), register mean 2.189 ns (release 2.1 2.202), largest move -0.032, limit 0.050

That pin's net, driven by ``clock_local_6_2_0``, had read under 0.13 ns on the
global route. The ECO rounds therefore repair the clock network's pins on the
extracted wires to 0.145 ns ahead of their data repairs (commit 6750885). On
R10's routed database that round repaired 2 clock nets (one driver resized, one
copy), rerouted 112 nets and left no router marker or antenna net. R12 is
commit 6750885.

Run R12 and release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

Run R12 (commit 6750885, from 17:07) built databases byte-identical to R10's at
every stage from ``synth.v`` to ``route.odb``: the clock-tree and both
global-route stages, which the repeatability cause of run R7 had made differ,
included. Its first ECO round repaired the two clock nets over 0.145 ns on the
extracted wires, as the test on R10's routed database had, and started its data
repair from -0.208 ns at one endpoint (global route: +0.037 ns). Its figures
are in the README's table. ``make views`` and ``check-views`` passed:

.. code-block:: text

   PASS clock paths: clk_core slow: model min 1.763 ns (release 2.1 1.801), model max 2.367 ns (release 2.1 2.374), register mean 2.061 ns (release 2.1 2.068), largest move -0.038, limit 0.050
   PASS clock paths: clk_core typical: model min 1.149 ns (release 2.1 1.176), model max 1.550 ns (release 2.1 1.579), register mean 1.342 ns (release 2.1 1.347), largest move -0.029, limit 0.050
   PASS clock paths: clk_core fast: model min 0.807 ns (release 2.1 0.808), model max 1.075 ns (release 2.1 1.108), register mean 0.937 ns (release 2.1 0.932), largest move -0.033, limit 0.050
   PASS clock paths: clk_ring slow: model min 1.968 ns (release 2.1 2.000), model max 2.366 ns (release 2.1 2.375), register mean 2.189 ns (release 2.1 2.202), largest move -0.032, limit 0.050
   PASS clock paths: clk_ring typical: model min 1.251 ns (release 2.1 1.274), model max 1.529 ns (release 2.1 1.542), register mean 1.393 ns (release 2.1 1.409), largest move -0.023, limit 0.050
   PASS clock paths: clk_ring fast: model min 0.868 ns (release 2.1 0.889), model max 1.044 ns (release 2.1 1.054), register mean 0.963 ns (release 2.1 0.977), largest move -0.021, limit 0.050
   check-views: PASS

The sign-off run ended SIGNOFF OPEN with 28 groups passing and frozen and the
goals on their rows (power 36.40 mW, clock network 15.10 mW; standard-cell area
1,054,070 um2; setup +0.299 ns, hold +0.048 ns in ``shift`` at the fast corner;
mutants 27 of 30 and 17 of 20; IR 0.117% and 0.076%). Every own check passed,
``check-final`` among them:

.. code-block:: text

   PASS skew clk_core func slow: 0.561 ns at 8090 registers (arrival 1.836 to 2.397, mean 2.115), limit 0.600
   PASS arrival clk_core func slow: mean 2.115 ns at 8090 registers, release 2.1 2.122 ns, moved -0.007, limit 0.050
   PASS arrival clk_ring func slow: mean 2.246 ns at 704 registers, release 2.1 2.262 ns, moved -0.016, limit 0.050
   PASS clock slew func slow: 0 of 14225 clock-tree pins over 0.150 ns, worst 0.137 ns at clock_local_5_0_5/A

Release 2.2 is commit 6750885 with R12's database, tagged v2.2. The release run
on it (``signoff run signoff/eunice_arq.toml --release`` with R12's
``runs/signoff.csv``) ended:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 121 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL eunice_arq (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults

Release 2.2 is not signed off: its power and area goals stay open, and frozen
stands on its ``tool:`` row with ``make check-frame`` (passed) in its place.

Views and release run of R7
~~~~~~~~~~~~~~~~~~~~~~~~~~~

R7's layout was the first candidate for release 2.2. ``make views`` on it wrote every view, and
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
