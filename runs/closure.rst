Closure by class
----------------

Run R1 left five classes open: the clock distribution, setup at the slow corner,
hold in ``shift`` at ``scan_in[0]``, slew and capacitance at bank 5, and the
mutant bar. Each class was traced to its cause on R1's databases before the
flow was changed, and each change was judged at the clock tree or at global
route before a full run.

Clock probes C6, on run R1's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R1's latest register clock arrived at 5.59 ns at the slow corner and the
earliest at 3.05 ns. The clock path of a median register showed where the time
went::

   0.23  clk_core (in)                        port driver into the wire to the root
   0.46  wire28836/X (sg13g2_buf_16)
   1.39  delaybuf_111 .. delaybuf_119         nine delay buffers at the root
   1.48  clkbuf_regs_0_clk_core/X
   3.00  clkbuf_1_1_0 .. clkbuf_7_79_0         14 levels of buffers 150 um apart

The tree builder had put the 196 clock gates on a tree of their own, clustered
four at a time over up to 1.6 mm (CTS-0029), and delayed the ungated registers'
tree by nine buffers to meet it. Bank 5's write-data registers, spread far from
their macro, sat 2.5 ns later still, behind their gate and a long gated tree.

Each probe ran the tree builder alone on R1's placed database at 4 threads and
timed the result with placement parasitics at the slow corner, before SRAM
clocks, slew repair and timing repair:

.. list-table:: Probes C6a to C6h, register clock arrival at the slow corner (ns)
   :header-rows: 1

   * - probe
     - clock gates
     - buffer distance
     - other settings
     - ``clk_core`` earliest
     - ``clk_core`` latest
   * - a
     - as placed
     - 150 um
     - R1's
     - 3.105
     - 3.884
   * - b
     - at their registers' centre
     - 150 um
     -
     - 3.093
     - 3.856
   * - c
     - at their registers' centre
     - 300 um
     -
     - 2.556
     - 3.758
   * - d
     - at their registers' centre
     - 300 um
     - gate clusters of 8 within 100 um
     - 2.521
     - 3.229
   * - e
     - at their registers' centre
     - 400 um
     - gate clusters of 8 within 100 um
     - 2.341
     - 3.111
   * - f
     - at their registers' centre
     - 300 um
     - ``-no_insertion_delay``
     - 1.966
     - 3.552
   * - g
     - at their registers' centre
     - 400 um
     - gate clusters, ``sg13g2_buf_16`` at each clock port
     - 2.268
     - 3.038
   * - h
     - at their registers' centre
     - 600 um
     - gate clusters, port buffers
     - 2.272
     - 2.929

Probe f, without the builder's balancing, spread ``clk_core`` over 1.6 ns and
was not taken further. Probe h's settings went into the flow. Every probe left
21 to 29 clock pins over 150 ps at the slow corner.

Trial T1, to global route
~~~~~~~~~~~~~~~~~~~~~~~~~

Trial T1 ran the flow from synthesis to global route at 8 threads with three
changes:

* the registers that drive each bank macro's inputs (write data, address,
  enable) fixed in the first row outside its halo and those that its outputs feed
  (read data) in the second, each over its own pin, through global placement
  (834 registers)
* probe h's clock settings
* chain 0 stitched to start and end on ``clk_core`` flops, with its ``clk_ring``
  flops between two lockup latches

.. list-table:: Trial T1 against run R1, slow corner, ``func``
   :header-rows: 1

   * - stage
     - figure
     - R1
     - T1
   * - placement, ideal clocks
     - setup WNS (ns)
     - +0.013
     - +0.183
   * - clock tree
     - setup / hold WNS (ns)
     - +0.048 / +0.031
     - +0.073 / +0.086
   * - global route, before repair
     - setup WNS / TNS (ns)
     - -5.030 / -336.2
     - -2.213 / -57.5
   * - global route, after repair
     - setup WNS, hold WNS slow / fast (ns)
     - -0.817, -0.438 / -0.453
     - +0.050, -0.052 / -0.234

The placement check (``make check-floorplan``), the early sign-off run and the
scan shift simulation of all eight chains passed on T1's placed database. T1 was
stopped during detailed routing, once the next change was ready.

On T1's tree, 21 register clock pins stayed over 150 ps at the slow corner, up to
392 ps. Each sat 460 to 870 um from its leaf buffer, on the gated trees of the
two write buses and of lane 3's read data, whose 64 registers spread along the
macro rows. The tree builder's leaf clusters there took five registers each,
however far apart. The flow now moves every register clock pin more than 150 um
from its driver, with up to 7 neighbours within 60 um, to a ``sg13g2_buf_8`` at
their centre. On T1's placement (trial T1b, clock tree only), that took 89
buffers, and the largest clock-pin slew fell from 265 to 70 ps at the slow corner,
with none over 150 ps, at no cost in setup or hold (+0.073 / +0.090 ns).
Register clock arrival was then 2.286 to 3.134 ns for ``clk_core`` and 2.466 to
2.761 ns for ``clk_ring`` at the slow corner on placement parasitics, against the
budget of 2.56 ns and 0.60 ns of skew. The latest registers are the write-bus
registers behind their gates.

Trial T1, ECO rounds on its routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T1's detailed route, finished before it was stopped, had 0 router markers and 5
nets breaking the antenna rules, which the eco stage repairs. Its two ECO rounds
were run by hand on that database at 4 threads, with the flow's eco stage as
committed:

.. list-table:: Trial T1, each round's own extraction, slow and fast corners, ``func``
   :header-rows: 1

   * - figure
     - T1 routed
     - after round 1
     - after round 2
   * - setup WNS / TNS, slow (ns, endpoints)
     - -0.837 / -21.5 (81)
     - -0.119 / -0.71 (11)
     - -0.136 / -0.74 (10)
   * - hold, slow / fast (ns)
     - -0.105 / -0.193
     - +0.064 / +0.001
     - +0.064 / +0.031
   * - slew / capacitance / fanout violations
     - 19 / 6 / 4
     - 2 / 5 / 1
     - 2 / 5 / 0

The ten misses left run from ``staged_slot[3]`` in the carrier pick to
``u_carrier.backlog``, through 7.6 ns of logic with weak cells, and their capture
clock arrives 0.58 ns before the launch clock, an ungated register against a
gated one. Each round's repair read +0.054 and +0.057 ns on its own view, with
the resized cells on the old wires, and the extracted result after rerouting came
out 0.17 to 0.19 ns worse on the same paths. The one fanout violation is a net
that repair gave seven antenna diodes, which the sign-off command leaves out of
fanout.

Trial T1c, a wider setup margin in the ECO, crashed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To cover the 0.17 to 0.19 ns that rerouting took back, trial T1c raised the ECO's
setup margin from 0.05 to 0.25 ns and ran the two rounds again on T1's routed
database at 4 threads. Round 1 resized 75 cells (41 before) and left -0.127 ns at
2 endpoints (TNS -0.157 ns, against -0.708 ns at 11 with the old margin). Round 2
stopped with a segmentation fault inside the timing repair's buffer removal::

   3# rsz::Resizer::stitchTrees(...)
   4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   6# rsz::UnbufferMove::doMove(sta::Path const*, float)

A third round at the wider margin on T1's twice-repaired database stopped as
well, on ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'place21873/X'``. The margin stays at 0.05 ns.

Run R2, make signoff from a clean checkout of commit 4b2ff95
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R2 was ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=6`` on a
fresh clone of commit 4b2ff95 with an empty build folder. It took 100 minutes:
the flow 56 (detailed route 17, the two ECO rounds 23), the sign-off command 37
(the DRC decks 37 of them, in parallel with the rest) and the project's own
checks 7. The bench and mutant checks ran on that commit's testbench, before the
bench changes of commits 109e0a8 and 6de0923. The verdict was SIGNOFF OPEN with
24 groups passing (DRC with 0 markers over 862 rules, LVS, gate-level simulation,
equivalence, crossings, IR drop 0.129% on VDD, power 42.44 mW) and four open::

   fail setup/func/slow_1p08V_125C: -0.05907 ns (at least 0), check_slot[7]_reg/Q to
        g_lane[3].u_egress.read_valid_reg/D; 1 of 18280 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.97515 ns (at most 0.5),
        g_bank[0].u_bank.wbus_data[35]_reg/CLK at 3.404, mean 2.429; 12 of 819 port registers over
   fail slew/func/slow_1p08V_125C: 4 pins over; worst g_lane[3].u_egress.rdata[9]_reg/D 2.882 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst g_bank[0].u_bank.wbus_data[87]_reg/Q 315.7 fF (at most 300)
   fail all: 76.667 % (at least 85), 23 of 30 caught

Hold is met at every corner in both modes, the ``shift`` miss at ``scan_in[0]``
included (+0.016 ns at the fast corner), and clock-pin slew at the typical corner
passes (53 ps at most). The project's clock tree check failed on register skew
(1.588 ns at the slow corner), insertion delay (3.403 ns ``clk_core``, 2.609 ns
``clk_ring``) and bank 4's SRAM clock (0.259 ns early, limit 0.256). Its layout
part had also ended on a Tcl error after its last check (a ``return`` outside a
procedure), which had failed ``check-final`` in R1 as well; commit ee164be
corrects it. The scan shift simulation, the four-state reset simulation, the
withdrawn-shape check and every bad input passed.

.. list-table:: Run R2 against run R1, sign-off figures at the slow corner unless noted
   :header-rows: 1

   * - figure
     - R1
     - R2
   * - setup WNS (endpoints)
     - -0.883 ns (31)
     - -0.059 ns (1)
   * - hold, ``shift``
     - -0.201 ns
     - +0.016 ns (fast corner)
   * - clock-pin slew at typical
     - 300 ps at 10 pins
     - 53 ps
   * - port-register skew, ``clk_core``
     - 0.559 ns
     - 0.975 ns
   * - slew / capacitance violations
     - 8 / 14 pins
     - 4 / 3 pins
   * - ``clk_core`` register arrival
     - 3.049 to 5.592 ns
     - 1.815 to 3.403 ns
   * - ``clk_ring`` latest arrival
     - 4.635 ns
     - 2.609 ns
   * - power (workload, typical)
     - 45.38 mW
     - 42.44 mW

The port-register skew grew because the write-bus registers, which take
``igr_tdata`` directly, sit under gated trees of 64 registers spread along the
macro rows, and the far-load buffers of commit 4b2ff95 add one level to their far
half. The remaining setup miss is the lane owner check; the slew miss is one
crossbar net of about 500 um from a ``sg13g2_nand3_1`` in the pin channel to lane
3's read-data register, and the capacitance misses are write-bus register outputs
that drive three banks. The ECO's ``repair_design`` had left both, since it times
the wires it would change on estimates; commit ee164be upsizes such drivers on
the extracted wires. On T1's database one round of it took the capacitance
violations from 5 to 1 (a macro output, which it cannot resize) and left the slew
violations at 2, before the second and third passes were added.

Run R3, the record run of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R3 continued run R2's checkout: the clean clone of commit 4b2ff95, whose
empty build folder R2 had built to GDS, was copied and brought to commit ee164be,
and ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=6`` was run
there. Between the two commits only the eco stage's script changed among the
flow's inputs (the driver upsizing), so make redid the two ECO rounds, the final
stage and the GDS, and reused every earlier stage by its content hashes. It took
77 minutes. The bench and mutant checks ran on the testbench of commit ee164be.
``make views`` ran on the same build folder afterwards and passed its check.

The sign-off verdict was SIGNOFF OPEN with 25 groups passing; mutants now pass
(27 of 30 over all modules, 17 of 20 in control logic). Open::

   fail setup/func/slow_1p08V_125C: -0.060404 ns (at least 0), check_slot[7]_reg/Q to
        g_lane[3].u_egress.read_valid_reg/D; 1 of 18280 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.96499 ns (at most 0.5),
        g_bank[0].u_bank.wbus_data[35]_reg/CLK at 3.392, mean 2.427; 12 of 819 port registers over
   fail slew/func/slow_1p08V_125C: 4 pins over; worst g_lane[3].u_egress.rdata[9]_reg/D 2.883 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_desc.u_ram.u_macro/A_DOUT[9] 67.55 fF (at most 64)

The upsizing took the write-bus register outputs under their capacitance limit
(3 pins in R2, none in R3). It could do nothing for the slew of the lane 3
crossbar net, whose driver is a ``sg13g2_nand3_1``, the only size of that cell in
the kit, nor for the descriptor macro's output. The project's own checks passed
but for the clock tree budget (``check-final``: register skew 1.578 ns, insertion
delay 3.391 ns for ``clk_core`` and 2.609 ns for ``clk_ring``, bank 4's SRAM clock
0.259 ns early), so ``make signoff`` ended with status 2. The layout part of
``check-final`` now ends cleanly. ``runs/signoff.csv`` is R3's record.

Worst path of R3 at the slow corner (sign-off slack check, the lane owner
check)::

   Startpoint: check_slot[7]_reg (clk_core)
   Endpoint:   g_lane[3].u_egress.read_valid_reg (clk_core)
   slack -0.060 ns, the one failing endpoint of 18,280

What limits each open class, after the attempts recorded here and in Timing
pass and first full sign-off:

.. list-table::
   :header-rows: 1

   * - class
     - attempts
     - best figure
     - what limits it
   * - setup
     - ECO rounds in R1 (one), E2 and R2 (two each); register anchoring and the
       new tree in T1; a wider ECO margin in T1c
     - -0.060 ns at one endpoint (R3)
     - the lane owner check across the macro array, and an ECO whose repair
       reads 0.17 to 0.19 ns better than the rerouted result; the wider margin
       crashed the resizer
   * - port-register skew
     - the tree of R1; clock gates at their registers' centre with the new tree
       settings (T1, R2); far-load buffers (R2, R3); late gates tapped earlier in
       the ECO (T2, below)
     - 0.965 ns (R3)
     - the write-bus registers, which are port registers, sit under deep gated
       trees spread along the macro rows, and the far-load buffers add a level
       to their far half
   * - electrical
     - bank registers at the pin edge (T1, R2); driver upsizing in the ECO (R3)
     - 4 slew pins on one net, 1 capacitance pin at a macro output (R3)
     - a ``sg13g2_nand3_1`` crossbar gate in the pin channel driving lane 3's
       register 500 um north, with no larger size; the descriptor macro's 64 fF
       output limit
   * - clock tree budget
     - the tree of R1; probes C6; T1 and R2's distribution
     - skew 1.578 ns, insertion 3.391 ns (R3)
     - the tree builder's balancing delay buffers at the root and the depth of the
       write-bus gated trees; a tree built by the project's own script from
       placed trunk buffers was not written

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 382bed1, tagged ``v1.0``. Its database is run R3's, from
the checkout that R2 built from an empty build folder. On that checkout, brought
to commit 382bed1 (records, README, pending rows and figures only, no flow
input changed), ``make views`` had built the hand-off views from R3's final
database and passed ``check-views``, and the release run was
``signoff run signoff/eunice_arq.toml --release -j 6 --out build/signoff/release``.
It took 15 minutes and ended::

   SIGNOFF FAIL eunice_arq (not signed off): 26 passed; failed: slack, clocks, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

The release bars turn every open item into a failure, and slack, clocks and
electrical still hold the items that ``signoff/pending`` lists: setup -0.060 ns
at one endpoint, ``clk_core`` port-register skew 0.965 ns at the slow corner (0.790
typical, 0.646 fast), slew 2.883 ns at 4 pins of one crossbar net and 67.55 fF at
one descriptor macro output. The record check passed (19 of 19 figures within 2%
of R3's ``runs/signoff.csv``), and so did mutants, DRC, LVS, gate-level
simulation and every other group. ``lock`` read N/A because the checkout lies
outside the project's usual folder, where the locked limits are compared;
``signoff lock`` in the project's folder at commit 1e9a17a printed ``LOCK PASS``
(0 of 1 locked files missing or changed). The project's own checks on R3's database are those of run R3:
all pass except the clock tree budget. Release 1.0 is therefore not signed off.

Trial T2, late clock gates tapped earlier in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port-register skew of R2 and R3 comes from the write-bus registers, which
take ``igr_tdata`` directly and sit under the gated trees of the two bus gates. As
a third attempt at that class, trial T2 gave the ECO a step ahead of its repair:
on the extracted arrivals at the slow corner, a clock gate whose latest register
arrives more than 0.45 ns after the mean takes its clock from an earlier net of
the ungated tree within 400 um, chosen by that net's arrival plus the gate's old
branch delay. It ran on R3's routed database at 4 threads::

   round 1: late clock gate: u_ingress.g_bus[0].u_bus_gate.u_gate, registers +0.091 to +0.960 ns
            from the mean, tapped 0.541 ns earlier
            late clock gate: u_xbar.g_lane[3].u_data_gate.u_gate, registers -0.019 to +0.623 ns
            from the mean, tapped 0.273 ns earlier
   round 2: late clock gate: u_ingress.g_bus[0].u_bus_gate.u_gate, registers +0.078 to +0.946 ns
            from the mean, tapped 0.528 ns earlier

The rerouted and extracted result of round 1 had moved the bus gate's registers
by 0.013 ns only, and setup fell to -0.328 ns at 3 endpoints (R3's round 1:
-0.276 at 1). The gate had been moved to ``clknet_leaf_49_clk_core``, another leaf
net 166 um away: within 400 um of a gate the ungated tree offers only leaf nets,
all at about the same depth, and the earlier levels run 600 um apart. An earlier
tap needs a buffered branch from the upper tree, which is the trunk that a tree
of the project's own would place. T2 was stopped in round 2 and the step was not
kept.

Clock probes C7, the project's own distribution on R3's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R3's latest register clocks were the gated ones, 1.6 ns after the earliest: the
tree builder had put delay buffers on the upper tree (seven on the path to the
latest write-bus register, 0.7 ns), the gated trees of the write buses spanned
three macro rows, and the far-load buffers added a level under them. The
distribution of ``clk_core`` was therefore written as the flow's own script
(``flow/clock_tree.tcl``, described in the specification, section Clock
distribution), and each version was judged on R3's placed database at 4 threads,
with placement parasitics at the slow corner, before timing repair:

.. list-table:: Probes C7, ``clk_core`` register clock arrival at the slow corner (ns)
   :header-rows: 1

   * - probe
     - distribution
     - before delaying early branches
     - after
   * - a
     - H-tree of four levels to 16 taps, repeaters 500 um apart; each tap's gates
       on one net, local trees by the tree builder
     - 1.954 to 3.404
     - not judged: the padding overshot and the latest grew to 3.99
   * - b
     - three levels to 8 taps, repeaters 750 um apart; gates with more than 8
       registers at the tap, local trees by the tree builder
     - 1.844 to 3.134
     - not run
   * - c
     - as b, with a copy of each gate for every further region of its registers,
       and no tree under small compact gated nets
     - 1.879 to 2.681
     - 2.275 to 2.795
   * - d
     - as c, every gate at its tap in groups of eight
     - 1.721 to 2.621
     - 2.111 to 2.610
   * - e
     - as d, with the tree builder's buffers 150 or 300 um apart
     - 1.770 to 2.766 (150 um)
     - 2.329 to 2.754
   * - f
     - as d, local trees by the script's own clustering, no far-load buffers
     - 1.750 to 2.573
     - 2.131 to 2.556
   * - g
     - as f, with the far-load buffers
     - 1.750 to 2.724
     - 2.280 to 2.704

Two behaviours of the tree builder decided the last steps. Given a list of nets,
it moved the drivers of those nets and the clock gates under them to the centre
of their sinks (a tap buffer 390 um, a divider gate from x = 1,006 to 240 um) and
cloned a gate on its own, and it put two buffer levels under every listed net,
even one of two sinks. A small gate whose registers were spread, such as an ack
merge slot gate, took 0.78 ns to drive four registers 300 um either side. The
script's own clustering avoids both. Probe f's settings went into the flow
(commit e8d0646); its SRAM clocks came within -0.092 to +0.038 ns of their
read-data registers.

Trial T3, the new distribution routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial T3 copied R3's checkout with its build folder, took commit e8d0646's clock
scripts and ran ``make final THREADS=8``, which redid the tree and every later
stage. The tree stage ended at +0.077 ns of setup and met hold at both corners,
with 58,578 cells against R3's 59,783, since fewer hold buffers were needed.
Global route gave -0.015 ns at one endpoint after its repair (R3: -0.067 ns at
2) and met hold at the slow corner (fast: -0.002 ns at one endpoint, R3:
-0.207 ns at 7). Detailed route had 0 markers. On the routed block, extracted at
the slow corner, the register clock arrival was:

.. list-table:: Trial T3 against run R3, routed and extracted, slow corner
   :header-rows: 1

   * - figure
     - R3
     - T3
   * - ``clk_core`` register arrival (ns)
     - 1.813 to 3.391
     - 1.958 to 2.443
   * - ``clk_ring`` register arrival (ns)
     - 2.367 to 2.609
     - 2.199 to 2.480
   * - largest clock-pin slew (ps)
     - 70 (tree stage estimate)
     - 198 (lane 3 read-data registers)

T3's first ECO round with the committed ECO of that time left -0.134 ns at 13
endpoints. T3 was stopped in its second round once the ECO of trial T4 (below)
was ready, and both rounds were run again with it at 4 threads. Round 1 left
-0.033 ns at 2 endpoints on the flow's own extraction, with no slew or
capacitance miss. Round 2 fell to -1.217 ns at 112 endpoints::

   0.965    4.937 ^ fanout30961/X (sg13g2_buf_2)
   0.975    5.913 ^ fanout31003/X (sg13g2_buf_2)
   0.915    6.828 ^ fanout31002/X (sg13g2_buf_2)

``repair_design`` had found two fanout violations and buffered them. The net of
``fanout30961`` had 16 loads, 12 of them antenna diodes (``sg13g2_antennanp``)
from the routing stage, which the sign-off command leaves out of fanout. The two
new ``sg13g2_buf_2`` landed on long wires, and sizing could not recover them.
Commit abdf380 lifts the fanout limit for the ECO's ``repair_design``; the ECO's
reports and the sign-off command still check fanout.

Trial T4, setup repair by sizing only in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R3's second ECO round read -0.276 ns before and +0.053 ns after its repair, and
the extracted result of the rerouted block was -0.267 ns. The repair had made one
resize and three pin swaps. Replayed by hand, a ``sg13g2_nand4`` on the failing
path went from 0.887 to 0.546 ns after its pin swap with the same load and input
slew: the swapped pin is no longer on the extracted wires, so the resizer times
it with no wire. A resized cell keeps its pins on their extracted wires, so
trial T4 limited the ECO's setup repair to sizing (``-sequence sizeup``) and ran
both rounds again on R3's routed database at 4 threads, with two further
changes:

* a driver still over a slew or capacitance limit that cannot be made larger (a
  macro output, a clock gate or a cell's largest size) gets a ``sg13g2_buf_8`` at
  its pin, which takes over the net;
* the violators of a macro's bus pin, such as ``A_DOUT[9]``, are found again; the
  old parsing escaped the pin's own brackets and skipped them.

The second ``repair_design`` after setup repair was dropped, since sizing never
splits loads; in a first attempt it stopped round 2 with RSZ-0074. Results, each
round's own extraction and then the sign-off command (``--only slack,electrical``):

.. list-table:: Trial T4 against run R3, on R3's routed database
   :header-rows: 1

   * - figure
     - R3
     - T4
   * - round 1, setup after (slow, ns)
     - -0.276
     - +0.044
   * - round 2, setup before and after (slow, ns)
     - -0.276, -0.267
     - +0.044, +0.056
   * - round 2, slew / capacitance / fanout violations after
     - 4 / 1 / 1
     - 0 / 0 / 0
   * - sign-off setup, ``func`` slow (ns)
     - -0.060
     - +0.203
   * - sign-off worst hold (ns)
     - +0.015 (``shift``, fast)
     - +0.012 (``shift``, fast)
   * - sign-off slew and capacitance
     - 4 pins, 1 pin over
     - none over (worst 2.28 of 2.507 ns, 295.1 of 300 fF)

The repair's own reading and the extracted result now agree within 3 ps in round
1 and exactly in round 2. Seven buffers went in, all in round 1: after the two
``sg13g2_nand3_1`` crossbar gates (loads 499 and 514 um away), after the
descriptor macro's ``A_DOUT[9]`` (legalised 39.9 um from the pin) and after four
more lane 3 crossbar gates, which ``repair_design`` had split in the same round;
those four read their slew on the old wires and were probably not needed. Sizing
alone cannot mend a path that needs a buffer, and ``repair_design`` ahead of it can
still meet RSZ-0074, as an earlier trial did. DRC, LVS, antennas, clocks and the
project's own checks were not run on T4's layout.

Run R4, make signoff from a clean checkout of commit 8a782eb
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R4 was ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=6`` on a
fresh clone of commit 8a782eb (the new clock distribution, trial T4's ECO and
the pending list without the slack, clocks and electrical rows) with an empty
build folder. It was stopped twice in the ECO stage, and each time the fix was
committed, pulled into the same checkout and the target started again, so that
make redid the ECO and everything after it:

* commit abdf380, after trial T3's second round had shown the fanout buffers
  (the first attempt was stopped in its first round);
* commit 95598c5, after the first round had stopped with one antenna net left
  (``g_bank[4].u_bank.u_sram.wdata[0]_reg/D``, a write-bus net of about 600 um at
  a Metal2 ratio of 346 against 200) after three rounds of one diode each; the
  ECO's antenna repair now aims 20% under the ratio, with up to three passes a
  round and five rounds, which cleared 12 nets in four rounds.

With commit 95598c5 the first ECO round ended at +0.082 ns on the flow's own
extraction with no slew, capacitance or antenna miss, and the second at -0.262
ns at one endpoint. ``repair_design`` had buffered the fanout of a net with
antenna diodes once more: raising the SDC's fanout limit for it (commit abdf380)
did not help, since Liberty's limit of 8 binds the repair too. The new
``sg13g2_buf_2`` (``fanout31002``) took 0.93 ns on its wire. The sign-off command
on that layout passed every group it had finished when run R5 was started,
clocks and electrical among them, and failed slack at one endpoint::

   fail setup/func/slow_1p08V_125C: -0.06077 ns (at least 0), next_seq[1]_reg/Q to
        u_carrier.decide_ok_reg/D; 1 of 18400 endpoints miss

Commit 5fa2bc9 holds every net with an antenna diode (137 nets) while the ECO's
``repair_design`` runs.

Run R5, the record run
~~~~~~~~~~~~~~~~~~~~~~

Run R5 continued run R4's checkout: it was copied with its build folder, brought
to commit 5fa2bc9 (the ECO holding diode nets) and ``make final THREADS=8`` was
run, which redid the two ECO rounds, the final stage and the GDS. Then ``make
signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=8`` reused every stage and
ran the sign-off command and the project's own checks, and ``make views``
built and checked the hand-off views. Every stage before the ECO is the one that
R4 built from an empty build folder at commit 8a782eb; no input of those stages
changed between the two commits. The two ECO rounds took 26 minutes, the sign-off command 37 (its DRC decks 36)
and the project's own checks 5.

The first ECO round ended at +0.081 ns on the flow's own extraction with one
capacitance pin at its limit (0.30 pF, a write-data register at bank 5's
macro), which the second round cleared; the second round ended at +0.082 ns
with no slew, capacitance or antenna miss and 0 router markers. The five
remaining fanout violations in the flow's report are nets with antenna diodes.

The verdict was SIGNOFF PASS::

   SIGNOFF PASS eunice_arq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   pass setup/func/slow_1p08V_125C: 0.21923 ns (at least 0), u_ackmerge.event_select[66]_reg/Q to
        u_carrier.decide_ok_reg/D
   pass hold/shift/fast_1p32V_m40C: 0.00353 ns (at least 0), stat_req_reg/Q to u_ring.u_stat_req_sync.meta_reg/D
   pass port_skew/func/slow_1p08V_125C/clk_core: 0.28281 ns (at most 0.5), u_ingress.fold_data[6]_reg/CLK
        at 2.403, mean 2.12; 0 of 819 port registers over
   pass slew/func/typ_1p20V_25C: 116.55 ps (at most 150), g_lane[3].u_egress.rdata[13]_reg/CLK
   pass slew/func/slow_1p08V_125C: 0 pins over; worst g_lane[3].u_egress.rdata[63]_reg/D 2.36 ns (at most 2.507)
   pass capacitance/func/slow_1p08V_125C: 0 pins over; worst _64939_/Y 296.8 fF (at most 300)

.. list-table:: Run R5 against run R3, sign-off figures at the slow corner unless noted
   :header-rows: 1

   * - figure
     - R3
     - R5
   * - setup WNS (endpoints)
     - -0.060 ns (1)
     - +0.219 ns (0)
   * - hold, worst (``shift``, fast corner)
     - +0.015 ns
     - +0.004 ns
   * - hold, ``func``, fast corner
     - +0.041 ns
     - +0.047 ns
   * - clock-pin slew at typical
     - 53 ps
     - 117 ps
   * - port-register skew, ``clk_core``
     - 0.965 ns
     - 0.283 ns
   * - ``clk_core`` register arrival (``check-final``)
     - 1.813 to 3.391 ns
     - 1.896 to 2.403 ns
   * - ``clk_ring`` latest arrival
     - 2.609 ns
     - 2.330 ns
   * - slew / capacitance violations
     - 4 / 1 pins
     - 0 / 0
   * - placed cells, cell area
     - 60,646, 1,121,031 um2
     - 59,185, 1,065,193 um2
   * - power (workload, typical), of which clock
     - 42.43 mW, 17.60 mW
     - 39.91 mW, 15.20 mW
   * - IR drop, VDD
     - 0.129%
     - 0.061%

The project's own checks all passed, ``check-final`` with its clock tree budget
among them (register skew 0.507 ns at the slow corner and 0.275 ns at the fast
one, insertion delay 2.403 ns for ``clk_core`` and 2.330 ns for ``clk_ring``, SRAM
clocks -0.143 to +0.028 ns from their read-data registers), as did the scan
shift simulation of all eight chains, the four-state reset simulation, the
withdrawn-shape check and every bad input. ``make views`` then built the views
and ``check-views`` passed. ``runs/signoff.csv`` is R5's record, and
``signoff/pending`` is empty.

The smallest margins are the ``shift`` hold from ``stat_req`` into the ring's
synchronizer at the fast corner (+0.004 ns) and the register skew against the
specification's budget (0.507 against 0.60 ns). The clock-pin slew rose from 53
to 117 ps at the typical corner, with the lane 3 read-data registers worst,
within the limit of 150 ps.

.. list-table:: What closed each class of run R1
   :header-rows: 1

   * - class
     - fix that closed it
     - R5 figure
   * - clock distribution
     - the project's own H-tree, gate copies at the taps, clustered local trees
       and delayed early branches (commit e8d0646)
     - skew 0.507 ns, insertion 2.403 ns, port registers 0.283 ns
   * - setup
     - ECO setup repair by sizing only (trial T4) and no fanout buffering of
       diode nets in the ECO (commit 5fa2bc9)
     - +0.219 ns
   * - hold in ``shift``
     - chains that start and end on ``clk_core`` flops with lockup latches, and
       the shorter tree (R2 onwards)
     - +0.004 ns
   * - electrical
     - bank registers at the pin edge (T1 onwards) and a buffer after drivers
       that cannot grow (trial T4)
     - no pin over
   * - mutants
     - new port checks in the bench (R3 onwards)
     - 27 of 30, 17 of 20 in control logic

Release 2.0
~~~~~~~~~~~

Release 2.0 is commit 0fada57, tagged ``v2.0``, with run R5's database and views.
On R5's checkout brought to that commit (records, README, pending list and
figures only, no flow input changed), the release run was ``signoff run
signoff/eunice_arq.toml --release -j 8 --out build/signoff/release``. It took 11
minutes and ended::

   SIGNOFF PASS eunice_arq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed (19 of 19 figures within 2% of R5's ``runs/signoff.csv``).
``lock`` read N/A because the checkout lies outside the project's usual folder;
``signoff lock`` in the project's folder at commit 0fada57 printed ``LOCK PASS``
(0 of 1 locked files missing or changed). CI (``.ci/run`` on a clean clone with an
empty home folder, 4 threads) passed at commit 0fada57 with 4 passed and 0
failed.
