Derivative eunice_arq_w128: closure of the clock trees, the SRAM clocks and the flow's timing
---------------------------------------------------------------------------------------------

Run R23 (commit b9e2987) signed off in the sign-off command and failed
``check-final`` on three counts: ``clk_core`` insertion 2.733 ns against 2.56 ns,
register skew 0.696 ns (``clk_core``) and 0.684 ns (``clk_ring``) against 0.60 ns,
and the clocks of banks 2 and 6, 0.294 and 0.269 ns before their read-data
registers against 0.256 ns. The flow's own final report also read setup 0.17 ns
below sign-off's. This record traces each class on R23's databases, gives the fix
and the trials, and ends with the record run.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

On R23's final database the flow's final report read a worst setup slack of
+0.045 ns at the slow corner in ``func``, and the sign-off command +0.216 ns. The
ECO rounds choose their repairs on the flow's figure. Timing sessions on R23's
``final.odb`` with R23's SPEF files switched one setting at a time to sign-off's:

.. list-table:: Settings of the flow's timing against sign-off's (R23, slow corner, ``func``)
   :header-rows: 1
   :widths: 26 30 30 14

   * - setting
     - flow
     - sign-off
     - effect
   * - standard-cell Liberty
     - the kit's library, revision 0.1.4, with a capacitance range on 412 input pins
     - the platform's library, revision 0.1.3, one capacitance per pin
     - the whole gap
   * - SRAM Liberty
     - the kit's files
     - the same content
     - none
   * - extraction
     - OpenRCX with the platform's rules, 1.12 and 0.88 capacitance at slow and fast
     - the same rules and factors (``*C_UNIT`` 1.12 and 0.88)
     - none; the SPEF files agree element for element
   * - corners in a session
     - slow and fast together
     - one per session
     - none
   * - derates, uncertainty, case analysis
     - ``func.sdc`` and ``electrical.sdc`` (5% early and late, 0.256 and 0.05 ns)
     - the same files
     - none
   * - common path pessimism removal, propagated clocks, on-chip variation
     - on
     - on
     - none

.. list-table:: Worst slack of R23's final database after each switch (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - session
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - the flow as ``final.tcl`` times it
     - +0.0451
     - +0.0472
     - +2.7086
     - +0.0267
   * - sign-off's SPEF files
     - +0.0451
     - +0.0472
     - +2.7086
     - +0.0267
   * - SPEF read ahead of the SDC
     - +0.0451
     - +0.0472
     - +2.7256
     - +0.0178
   * - sign-off's analysis settings
     - +0.0451
     - +0.0472
     - +2.7086
     - +0.0267
   * - the platform's Liberty
     - +0.2165
     - +0.0877
     - +2.7703
     - +0.0450
   * - sign-off's own report of R23
     - +0.2165
     - +0.0877
     - +2.7853
     - +0.0450

The delay tables of the two revisions agree within 0.7%. Revision 0.1.4 gives 412
input pins a ``rise_capacitance_range`` and ``fall_capacitance_range`` where 0.1.3
gives one value (``sg13g2_buf_16`` pin A: 0.01495 to 0.01728 pF against
0.01624 pF), and OpenSTA loads late paths at the top of the range (median 9%,
up to 65% more) and early paths at the bottom. Two mixed libraries confirm that
the capacitances alone carry the gap: the 0.1.4 tables with 0.1.3's capacitances
read +0.2170 ns, and the 0.1.3 tables with 0.1.4's capacitances +0.0451 ns.

One path both ways. The flow's worst path, ``giveup_slot[6]_reg`` to
``u_ackmerge.base_slot[0]_reg``, reads +0.045 ns in the flow and +0.278 ns with
the platform's library, 0.232 ns apart: its 27 data cells are 0.7 to 8% slower in
the flow (0.205 ns in all), the launch clock 0.024 ns later, the capture clock
0.022 ns earlier, common path pessimism gives 0.023 ns back, and the setup time
differs by 0.0015 ns. Sign-off's own worst endpoint loses less, so the two worst
figures lie 0.171 ns apart. ``scripts/timing_libraries.tcl`` repeats the switch on
a final database::

    kit library: slow setup worst 0.045 ns, 0 failing
    platform library: slow setup worst 0.216 ns, 0 failing

The default block has the same cause: on release 2.4.1's final database (run R18)
the same script reads +0.063 ns with the kit's library and +0.203 ns with the
platform's, sign-off's figure.

Fix. The derivative's level settings name the platform's library for timing
(``timing_lib``, read by ``read_views`` in the clock-tree, global-route, ECO and
final stages, the final checks and the views), and its repairs keep a setup margin
of 0.10 ns (``setup_margin``, 0.05 ns at the default block), since with the flow
reading as sign-off does, the margin of the repairs is what holds sign-off's
+0.10 ns target. Synthesis, scan and placement keep the kit's library, so the
derivative's netlist stays R23's. The default block's commands are unchanged. Its
next step is the same pair of settings, which would change its layout and so
needs a new place and route of its own.

Note that the kit's newer library reads the same layout 0.17 ns lower. Sign-off
times with the platform's revision, and the project's margins are judged by
sign-off, so the derivative is closed against that revision.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``check-final`` on R23's final parasitics::

    FAIL skew clk_core func slow: 0.696 ns at 8886 registers (arrival 2.037 to 2.733, mean 2.421), limit 0.600
    FAIL insertion clk_core func slow: latest arrival 2.733 ns at a register or SRAM clock pin, limit 2.560
    FAIL skew clk_ring func slow: 0.684 ns at 704 registers (arrival 1.861 to 2.545, mean 2.151), limit 0.600

Trace. R23's tree is the default block's distribution on the larger die: an H-tree
of three levels over the whole core, whose eight taps stand at the centres of
653 x 810 um boxes wherever the macros leave room, and whose sinks go to the
nearest tap in a straight line. ``scripts/clock_trace.tcl`` takes the tree stage's
database (``cts.odb``), reads every clock net's wire on the placement estimate,
routes the same netlist globally, reads it again, and counts the slew-repair
buffers that the later stages put on each net (in ``final.odb``).
``scripts/clock_trace.py`` summarizes it; the route length of a net whose length
the router does not report comes from its capacitance at 141.9 aF/um, the median
of the 694 nets with both. On R23::

    clock nets 2769, route capacitance 141.9 aF/um from 694 nets
    nets with pins on both sides of a macro row 20, routed over a macro 0, through the column gap 8
    grt_clock repair buffers 51 on 25 nets, 6 of them on nets with pins on both sides of a macro row
    grt repair buffers 38 on 12 nets, 12 of them on nets with pins on both sides of a macro row
    eco repair buffers 1 on 1 nets, 0 of them on nets with pins on both sides of a macro row

.. list-table:: The twenty clock nets over 100 um with the largest ratio of global route to estimate (R23)
   :header-rows: 1
   :widths: 34 26 10 10 8 6 6

   * - net
     - sinks by region
     - estimate (um)
     - route (um)
     - ratio
     - across a row
     - repairs
   * - ``clk_core_tap_2_gates_6_net``
     - north band 7, channel B 1
     - 451
     - 1,534
     - 3.40
     - yes, through the gap
     - 0
   * - ``clock_local_6_1_0_net``
     - north band 2, channel B 6
     - 734
     - 2,027
     - 2.76
     - yes, through the gap
     - 0
   * - ``clock_local_6_0_5_net``
     - north band 2, channel B 6
     - 497
     - 1,336
     - 2.69
     - yes
     - 0
   * - ``clk_core_tap_6_registers_net``
     - north band 1, channel B 2
     - 705
     - 1,529
     - 2.17
     - yes
     - 8
   * - ``clk_core_htree_0_driver_net``
     - channel B 1
     - 331
     - 706
     - 2.14
     - no
     - 0
   * - ``clk_core_tap_2_registers_net``
     - channel B 3 (tap in the north band)
     - 583
     - 1,237
     - 2.12
     - yes
     - 3
   * - ``clock_local_6_1_1_net``
     - east 1, channel B 4, north band 3
     - 767
     - 1,454
     - 1.90
     - yes
     - 0
   * - ``clock_local_6_0_17_net``
     - north band 6, channel B 2
     - 582
     - 1,086
     - 1.87
     - yes
     - 0
   * - ``clk_core_htree_1_1_0_net``
     - north band 2, east 1, channel B 1
     - 629
     - 1,159
     - 1.84
     - yes
     - 1
   * - ``clk_core_trunk_repeater_1_net``
     - channel B 2
     - 688
     - 1,236
     - 1.80
     - no
     - 1
   * - ``clk_core_tap_2_middle_0_net``
     - channel B 3, west 1 (tap in the north band)
     - 860
     - 1,501
     - 1.75
     - yes
     - 4
   * - ``clk_core_tap_6_gates_12_net``
     - east 8
     - 143
     - 248
     - 1.74
     - no
     - 0
   * - ``clk_core_tap_7_gates_9_net``
     - east 8
     - 132
     - 224
     - 1.70
     - no
     - 0
   * - ``clk_core_tap_7_gates_6_net``
     - east 8
     - 149
     - 251
     - 1.69
     - no
     - 0
   * - ``clk_core_tap_4_gates_12_net``
     - east 8
     - 140
     - 233
     - 1.66
     - no
     - 0
   * - ``clk_core_tap_4_gates_18_net``
     - east 8
     - 128
     - 212
     - 1.65
     - no
     - 0
   * - ``clock_local_651_drive_net``
     - east 8
     - 108
     - 177
     - 1.64
     - no
     - 0
   * - ``clk_core_htree_1_0_1_driver_net``
     - east 2
     - 347
     - 566
     - 1.63
     - no
     - 0
   * - ``clk_core_tap_2_gates_2_net``
     - north band 2, channel B 6
     - 796
     - 1,294
     - 1.63
     - yes
     - 0
   * - ``clk_core_tap_6_gates_8_net``
     - east 7, channel B 1
     - 121
     - 196
     - 1.62
     - no
     - 0

The long nets are those of taps 2, 3 and 6. Their box centres fall on row 3's
northern edge, so the taps stand in the northern band, and the nearest-tap rule
gives them the channel B registers under them: the router takes each such net
round row 3 through the column gap or the east region, at two to three times the
estimate. The nets of those taps carry 53 of the 89 slew-repair buffers of
``grt_clock`` and ``grt``: 25 on tap 2's net and its registers and middle nets,
16 on tap 6's registers net and the pad ahead of it, and 12 on tap 3's registers
net and its branch. The east
region's short gate nets read 1.6 to 1.7 times their estimate on the crowded
global route but needed no buffer. Every tree net was also estimated as a
straight Steiner tree at the tree stage, where the net's route goes round a macro
row, so the stage found nothing to repair there.

The west half's run round the macros sets the balancing. At the tree stage the
west half's southern taps arrived at 2.12 to 2.14 ns (placement estimate, 5%
late derate) after runs of 1,045 and 1,010 um round the macros, and the east
half's four taps at 1.57 to 1.75 ns. Of the 45 pad buffers on ``clk_core`` in
the final database, 38 stand in the east half with 5.87 ns of their 6.88 ns of
delay (final parasitics, slow), so most of the pads wait for the west half's
detour. The latest register (2.896 ns with the derate) pays for both: 0.568 ns of
pads from the tree stage, when its branch was early, and 1.044 ns of slew buffers
that ``grt_clock`` and ``grt`` then put on tap 6's nets.

``clk_ring`` was built by the tree builder and padded to within 0.28 ns, then its
root was raised to release 2.1's mean of 2.235 ns. On R23's global route it
spread from 2.074 to 2.892 ns; its largest repair was on
``clknet_5_2__leaf_u_ring.file_clk`` (4 buffers in ``grt_clock``, 4 in ``grt``),
and no stage after the tree stage balances it.

SRAM clocks
~~~~~~~~~~~

``check-final`` on R23::

    FAIL sram clock func slow: g_bank\[2\].u_bank.u_sram.u_macro: pin 2.086 ns, 64 read-data registers at 2.380 ns, offset -0.294, limit 0.256
    FAIL sram clock func slow: g_bank\[6\].u_bank.u_sram.u_macro: pin 2.155 ns, 64 read-data registers at 2.424 ns, offset -0.269, limit 0.256

Trace. A timing probe of the two macros' clock paths and of their read-data
registers' clock paths, on ``grt_clock.odb`` with the global-route estimate and on
``final.odb`` with the final slow parasitics (late arrivals with the 5% derate):

.. list-table:: Bank 2's clock and read-data registers in R23 (ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - point
     - global route
     - final
     - move
   * - SRAM clock pin (from tap 1 in channel A, west half)
     - 2.608
     - 2.207
     - -0.401
   * - 32 registers behind tap 1 (``u_gate_region_1`` copies of the read-data gate)
     - 2.79 to 2.83
     - 2.42 to 2.47
     - -0.37
   * - 32 registers behind tap 4 (east half)
     - 2.70 to 2.73
     - 2.57 to 2.61
     - -0.12
   * - mean of the 64 registers
     - 2.753
     - 2.527
     - -0.226

The macro and half of its registers hang on the west half of the H-tree, and the
other half on the east half. Between the global route and the final extraction,
the west half's path lost 0.40 ns and the east half's 0.12 ns. Most of the
difference lies in one pad: ``clock_pad_1`` ahead of the west half's southern
driver was a ``sg13g2_buf_2`` of 0.314 ns at ``grt_clock`` and a ``sg13g2_buf_8``
of 0.179 ns in the final database, resized by a later slew repair; the rest is
the global-route estimate reading the west half's long runs round the macros
later than their extraction. Bank 6 has the same split. So the offset moved
because the macro and its registers sit on different branches, which the later
stages change by different amounts.

Fix. With region taps, a bank's read-data registers stand in the channel that
its pins face and reach the taps of that channel, and its clock buffer hangs on a
tree net of the same channel. What routing still moves is set on the extracted
routed block: each ECO round measures every SRAM clock against the mean of its
read-data registers as ``check-final`` does (slow corner, midway between early
and late) and brings it within 0.10 ns, moving a late chain to the nearby tree
net that brings it nearest, shedding chain delays of a late one, and adding
``sg13g2_buf_2`` delays ahead of an early one's buffer. On R23's final database
the step takes banks 2 and 6 from -0.294 and -0.269 ns to -0.044 and -0.094 ns
with three and two delays, and four other macros within 0.05 ns of their
registers.

Distribution at eight banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At eight banks the tree stage builds ``clk_core``'s distribution from the
floorplan's regions (``floorplan_regions``: the west region, channel A, channel B,
the northern band and the east region). The sinks of the clock root (ungated
registers, and clock gates weighted by the groups of eight registers that they
will drive) are split by region into taps of about 300 such units, and a part
spread over more than 700 um is split again. Within a region the taps are joined
pair by pair, nearest by route length round the macros first, at the point of the
route where both sides have the same run to their deepest tap. Each region's
tree has a run of its own from the port buffer, built by ``clock_run`` round the
macros with repeaters at its corners, so that the placement estimate of every run
follows its route. A sink reaches only a tap of its own region, or of the west or
east region from a channel or the northern band, whose ends open onto them, so no
tap or local net crosses a macro row. The regions of trial X6 (``cts`` log)::

    clock region 0: 2203 um from the port to its tree, 569 um to its deepest tap
    clock region 1: 1188 um from the port to its tree, 482 um to its deepest tap
    clock region 2: 1820 um from the port to its tree, 449 um to its deepest tap
    clock region 3: 323 um from the port to its tree, 0 um to its deepest tap
    clock region 4: 1461 um from the port to its tree, 499 um to its deepest tap

Region 0 is the east region with six taps, 1 channel B with three, 2 the northern
band with four, 3 the west region with one and 4 channel A with seven, 21 in all.
The west region's tap arrives first and waits behind pads; the east region's
tree, 2,772 um from the port, sets the insertion delay.

``clk_ring`` keeps the tree builder. At eight banks its root is no longer raised
to release 2.1's 2.235 ns at the tree stage: ``grt_clock`` balances it on the
global route to 0.45 ns, as it does ``clk_core``, and then raises its root to
``clk_core``'s mean there. ``grt`` balances both trees once more after its own
clock slew repairs. Its one sink outside the northern band, the lockup latch
``scan_lockup_0_1`` behind ``u_ring.file_clk`` in channel B, now stands beside
the flop that launches into it.

Trials. Each trial restarts from R23's placement (the library and margin
settings of the next section were on from X3), and is judged on the global route
at the end of ``grt`` with ``check-final``'s clock measure (``make
clock-estimate``). R23's own global route read 2.208 to 3.036 ns for
``clk_core`` and 2.074 to 2.892 ns for ``clk_ring`` against 2.038 to 2.734 and
1.862 to 2.546 ns at the final extraction, so a latest arrival is expected
about 0.30 ns (``clk_ring`` 0.35 ns) and a skew 0.13 ns lower after routing.

.. list-table:: Clock-tree trials at eight banks, judged at the end of ``grt`` (ns; ``check-final``'s measure on the global route, slow corner)
   :header-rows: 1
   :widths: 8 32 10 14 14 12 10

   * - trial
     - change
     - tree, latest before pads
     - ``clk_core``
     - ``clk_ring``
     - slew buffers (tree, ``grt_clock``, ``grt``)
     - kept
   * - R23
     - H-tree over the core (reference, its own global route)
     - 2.875
     - 2.208 to 3.036
     - 2.074 to 2.892
     - 41, 51, 38
     - 
   * - X1
     - 10 region taps joined into one tree, whose root fell halfway between the west and the east region (the kit's library)
     - 3.214
     - 2.604 to 3.165
     - 2.762 to 3.580
     - 36, 36, 18
     - no
   * - X3
     - a run from the port for each region's tree, 21 taps; the platform's library and a 0.10 ns margin
     - 2.618
     - 1.931 to 2.473
     - 2.247 to 3.073
     - 11, 24, 4
     - yes
   * - X4
     - X3 with a part that is only too wide cut at its middle (14 taps)
     - 2.683
     - 1.953 to 2.552, bank 7's SRAM clock at 2.761
     - 2.267 to 3.130
     - 10, 28, 10
     - no
   * - X5
     - X4 with taps of 150 units and 600 um (18 taps); the east region's tree 2,499 + 829 um deep; stopped after the tree stage
     - 2.818
     - not routed
     - not routed
     - 11, -, -
     - no
   * - X6
     - X3 with ``clk_ring`` balanced on the global route and raised to ``clk_core``'s mean there
     - 2.618
     - 1.932 to 2.506
     - 2.172 to 2.855
     - 11, 24, 4
     - yes
   * - X7
     - X6 with both trees balanced again after ``grt``'s repairs (from X6's ``grt_clock.odb``)
     - 2.618
     - 1.979 to 2.481
     - 2.336 to 2.857
     - 11, 24, 4
     - yes
   * - X8
     - X7 with ``clk_ring``'s lockup latch beside its launching flop
     - 2.618
     - 1.970 to 2.457
     - 2.026 to 2.390
     - 10, 16, 1
     - yes, record run R25

Every trial from X3 routed globally without overflow. At the end of ``grt``,
X8 read setup +0.095 ns and hold +0.106 ns at the slow corner and +0.015 ns at the
fast one, and every SRAM clock within 0.143 ns of its registers. X6's
``clk_ring`` kept a late branch: its latest registers and the lockup latch
``scan_lockup_0_1`` hung below ``u_ring.file_clk`` behind six slew-repair buffers
in series (three from the tree stage and ``grt_clock``, two from ``grt``), which
the repair had put one after another between ``clkbuf_5_2__f_u_ring.file_clk`` at
(866, 1512) and a point 350 um away at (534, 1251), because the latch stood at
(207, 990) in channel B beside the ``clk_core`` flop that follows it in chain 0,
across row 3 from the ring's tree in the northern band. It was the only one of
clk_ring's 704 sinks outside the northern band.

Run R25
~~~~~~~

Run R25 is one uninterrupted ``make LEVEL=eunice_arq_w128 THREADS=8 signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit 241ad30 with an empty build
folder, started at 05:13 UTC (2026-12-28), beside run R26 of the default block
and, from 06:25, a CI rehearsal at 4 threads. Its databases are byte-identical to
trial X8's from ``synth.v`` to ``grt.odb``. The stages took 308 s (``cts``), 274 s
(``grt_clock``), 271 s (``grt``), 2,211 s (``route``), 769 and 446 s (the two
ECO rounds) and 110 s (``final``); R23 took 781, 211, 313, 2,466, 833, 711 and
112 s.

The sign-off command ended **SIGNOFF FAIL** on the slack group alone (29 groups
passed; frozen, rebuilt, levels and record not applicable)::

    FAIL  slack        40 of 42 items passed, 373 s
            fail hold/func/fast_1p32V_m40C: -0.016595 ns (at least 0), u_carrier.staged_valid_reg/Q to u_ackmerge.loss_mask[4]_reg/SCD; 2 of 20680 endpoints miss, by 0.03013 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.019492 ns (at least 0), file_ack_reg/Q to u_ring.u_file_sync.meta[0]_reg/D; 20 of 21154 endpoints miss, by 0.159 ns in all

``check-final``::

    FAIL skew clk_core func slow: 0.799 ns at 8886 registers (arrival 1.704 to 2.504, mean 2.198), limit 0.600
    PASS insertion clk_core func slow: latest arrival 2.504 ns at a register or SRAM clock pin, limit 2.560
    PASS skew clk_ring func slow: 0.383 ns at 704 registers (arrival 1.930 to 2.313, mean 2.200), limit 0.600
    PASS insertion clk_ring func slow: latest arrival 2.313 ns at a register or SRAM clock pin, limit 2.560
    FAIL clock slew func slow: 2 of 16163 clock-tree pins over 0.150 ns, worst 0.171 ns at clock_slew_eco_0/A

Every SRAM clock passed, at every corner and in both modes, from -0.097 to
+0.049 ns against its registers at the slow corner. Every other own check and
every bad input passed. The flow's final report read setup +0.045 ns and hold
-0.017 ns (fast), the sign-off command +0.0446 and -0.0195 ns: with the platform's
library the two now agree.

.. list-table:: Before and after (R23 against R25, slow corner unless said)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R23 (b9e2987)
     - R25 (241ad30)
   * - ``clk_core`` insertion, register skew
     - **2.733**, **0.696** ns
     - 2.504, **0.799** ns
   * - ``clk_ring`` insertion, register skew
     - 2.545, **0.684** ns
     - 2.313, 0.383 ns
   * - SRAM clocks against their registers
     - **-0.294** (bank 2), **-0.269** (bank 6) ns
     - -0.097 to +0.049 ns
   * - clock-pin slew
     - 0.143 ns
     - **0.171 ns** at 2 pins
   * - slew-repair buffers (tree stage, ``grt_clock``, ``grt``, ECO)
     - 41, 51, 38, 1
     - 10, 16, 1, 1
   * - sign-off setup, hold
     - +0.216, +0.045 ns
     - +0.045, **-0.019** ns
   * - flow's final report, setup
     - +0.045 ns
     - +0.045 ns
   * - global-route estimate against the first extraction
     - -0.132 against -0.335 ns
     - +0.095 against -0.408 ns
   * - power (typical, bench workload)
     - 31.07 mW
     - 29.92 mW
   * - standard-cell area, cells
     - 1,207,538 um2, 65,144
     - 1,200,307 um2, 64,724

The skew. On the global route X8 (R25's ``grt.odb``) read ``clk_core`` from 1.970
to 2.457 ns; extracted, the latest moved to 2.504 ns and the earliest to 1.704 ns.
The run to the northern band is the branch that the global route read late: the
worst setup path of the first extraction captures at tap 10 in the northern band
at 1.753 ns, where the global route read 2.000 ns, and launches from tap 4 in the
east region at 2.474 ns, where it read 2.470 ns. R23's offsets (latest -0.30 ns,
skew -0.13 ns) do not carry over to a tree whose regions have runs of their own.
The balancing was judged on the global route, whose errors differ by region, so
the extracted tree is no longer balanced.

The ECO rounds. The second round split ``clk_core_tap_5_middle_1`` for its slew
on the extracted wires (``clock_slew_eco_0``); the rerouted net doubled its delay
(0.071 to 0.153 ns at the fast corner) and left two scan hops at -0.017 ns, and
the new buffer's own input pins at 0.171 ns. The functional rounds never time the
shift mode, whose crossing paths between the trees missed hold at 20 endpoints.

The estimate. The global route read the worst endpoint of the first extraction,
``u_carrier.decide_ok_reg``, at +0.189 ns, and the extraction at -0.408 ns: 0.247 ns
of it is the capture clock above, and the rest two ``sg13g2_nand4_1`` cells on
longer wires than estimated (``_44630_``: 0.052 against 0.064 pF, 0.868 against
1.011 ns). With the setup margin at 0.10 ns the global-route stage no longer
covers such a gap, so the ECO rounds carry more of the repair.

ECO rounds after R25
~~~~~~~~~~~~~~~~~~~~

Trials E3 to E8 continue R25's routed database round by round at 8 threads, each
an ECO round of ``flow/eco.tcl`` on the extracted wires:

.. list-table:: ECO rounds on R25's ``eco.odb`` (ns, the rounds' extracted summaries)
   :header-rows: 1
   :widths: 8 30 16 16 30

   * - trial
     - round
     - setup, slow
     - hold, fast
     - result
   * - E3
     - functional
     - +0.045 to +0.082
     - -0.017 to +0.024
     - 3 cells; the clock pins at 0.171 ns repaired
   * - E4
     - functional, on E3's
     - +0.082 to +0.103
     - +0.024 to +0.032
     - 2 cells
   * - E5
     - shift mode, on E3's
     - not timed (shift)
     - shift: -0.019 (18 endpoints) to +0.030
     - 188 delay cells on the endpoints' nets
   * - E6
     - functional, on E5's
     - +0.083 to +0.103
     - +0.032
     - 1 cell
   * - E7
     - balancing, on E6's
     - +0.103 to -0.116 (10)
     - +0.032 to +0.027
     - 36 pads on ``clk_core``, none on ``clk_ring``
   * - E8
     - functional, on E7's
     - -0.116 to +0.087
     - -0.067 to +0.032
     - 21 cells
   * - E9
     - functional, on E8's (4 threads)
     - +0.087 to +0.113
     - +0.032
     - 

On E8's final database (``final.tcl`` from E8's round), ``check-final``'s clock
lines all passed in ``func``::

    PASS skew clk_core func slow: 0.498 ns at 8886 registers (arrival 1.990 to 2.489, mean 2.282), limit 0.600
    PASS insertion clk_core func slow: latest arrival 2.489 ns at a register or SRAM clock pin, limit 2.560
    PASS skew clk_ring func slow: 0.379 ns at 704 registers (arrival 1.931 to 2.310, mean 2.199), limit 0.600
    PASS insertion clk_ring func slow: latest arrival 2.310 ns at a register or SRAM clock pin, limit 2.560
    PASS clock slew func slow: 0 of 16238 clock-tree pins over 0.150 ns, worst 0.135 ns at u_carrier.sts_valid_q[0]_reg/CLK

with every SRAM clock from -0.078 to +0.049 ns against its registers, and the
sign-off command's slack group on the same database (``signoff run ... --only
slack``) passed 42 of 42 items, setup +0.0874 ns and hold +0.0317 ns. The
derivative's ECO stage is now E3 to E9's sequence after R25's two rounds: three
functional rounds, the shift round, a functional round, the balancing round and
two functional rounds (commit ca714ce; commit c9254ae had one after the balancing
round). Trial E9 ran at 4 threads, the others at 8. Its own record run has not
been made, so these figures are the trials' and not a record's.

Open after this closure
~~~~~~~~~~~~~~~~~~~~~~~

- The record run on commit ca714ce from a clean clone, with a second clean clone's
  ``make final`` beside it. Run R27 was started on ca714ce at 07:58.
- Setup read +0.087 ns after trial E8 and +0.113 ns after E9 (one more sizing
  round), against the +0.10 ns target: the balancing round's pads delay launches
  into the northern band, and the functional rounds size only. The worst paths run
  from the east region to the northern band across the 0.5 ns that the trees may
  differ by.
- The global route still reads the worst endpoints 0.50 ns above their first
  extraction (R25), against about 0.25 ns.
- The runs to the northern band read later on the global route than extracted, so
  the trees are balanced twice, once on the global route and once on the
  extracted wires.
- The default block reads the kit's library in its flow timing (+0.063 against
  sign-off's +0.203 ns on R18); its next step is the derivative's two settings,
  which need a new place and route of its own.

Runs and times
~~~~~~~~~~~~~~

All on 2026-12-28 (UTC), at 8 threads unless said.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - run
     - start to end
     - what
   * - X1
     - 03:26 to 03:50
     - tree trial to ``grt``
   * - X3, X4
     - 03:44 to 04:08
     - tree trials to ``grt``, side by side
   * - X5
     - 04:09 to 04:19
     - tree trial, stopped after ``cts``
   * - X6, X7, X8
     - 04:19 to 05:07
     - tree trials to ``grt`` (X7 and X8 from X6's databases)
   * - R25, R26
     - 05:13 to 07:28, 05:13 to 06:15
     - derivative record run and the default block's ``make final``, side by side
   * - CI
     - 06:24 to 07:02
     - ``.ci/run`` with an empty HOME on a clean clone of 241ad30, 4 threads: 4 passed, 0 failed
   * - CI
     - 07:45 to 08:22
     - ``.ci/run`` with an empty HOME on a clean clone of c9254ae, 4 threads: 4 passed, 0 failed
   * - R28
     - 07:45 to 08:50
     - the default block's ``make final`` from a clean clone of c9254ae, byte-identical to R18 from ``synth.v`` to ``final.odb`` (GDS: BGNLIB and 272 BGNSTR date records)
   * - R27
     - from 07:58
     - derivative record run from a clean clone of ca714ce: its ECO rounds reproduced trials E3 to E9's figures (the last round's extraction: setup +0.113, hold +0.098 ns slow and +0.032 ns fast), and sign-off's slack group passed all 42 timing items and failed only on the pending row ``eunice_arq_w128:slack``, under which nothing failed; the row was removed from ``signoff/pending``. ``check-final``'s clock part in ``func``, run on R27's final database beside it, passed every line: ``clk_core`` 1.990 to 2.489 ns (skew 0.498 ns), ``clk_ring`` 1.931 to 2.310 ns (0.379 ns), clock pins within 0.135 ns and all 18 SRAM clock lines. The run itself had not finished when these records were written
   * - E3 to E9
     - 06:37 to 07:56
     - ECO trials on R25's databases (E3 and E4 beside R25's sign-off, E7 and E8 with a final stage and ``check-final``)
