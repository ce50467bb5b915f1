Derivative eunice_arq_w128: trial netlist, outline and floorplan
-----------------------------------------------------------------

The derivative is release 2.4.1's RTL at ``BLOCK_WINDOW`` = 128 with eight bank
macros, built by ``make LEVEL=eunice_arq_w128`` at 8 threads. The only RTL change
for it came from trial W10 and landed with run D2 (the crossbar per channel).

Trial netlist
~~~~~~~~~~~~~

The first synthesis at W = 128 (``build/eunice_arq_w128/synth/cells.rpt``, commit
ebe135b) gave 46,410 cells and 9,588 registers, against 41,012 cells and 8,792
registers in run R18's synthesis at W = 96 and 46,276 cells in the trial netlist's
run S2. The flat netlist has no units, so ``make unit-counts`` repeats the
synthesis with the hierarchy kept. Its totals lie 11 to 14% above the flat cell
counts, because no logic is shared across unit boundaries there, but the split
between the units holds.

.. list-table:: Standard cells by unit (``make unit-counts``, hierarchy kept)
   :header-rows: 1

   * - unit
     - cells, W = 96
     - cells, W = 128
     - flops, W = 96
     - flops, W = 128
     - area W = 96 (um2)
     - area W = 128 (um2)
   * - ``arq_ingress``
     - 2,164
     - 2,158
     - 326
     - 336
     - 35,622
     - 36,072
   * - ``arq_bank`` (all)
     - 1,855
     - 2,473
     - 894
     - 1,192
     - 51,945
     - 69,292
   * - ``arq_xbar``
     - 3,196
     - 4,194
     - 260
     - 260
     - 35,045
     - 42,702
   * - ``arq_egress`` (four lanes)
     - 7,929
     - 7,877
     - 2,988
     - 2,964
     - 194,183
     - 192,237
   * - ``arq_ackmerge``
     - 20,973
     - 26,719
     - 1,963
     - 2,481
     - 263,650
     - 333,172
   * - ``arq_desc``
     - 1,703
     - 1,707
     - 577
     - 577
     - 38,428
     - 38,462
   * - ``arq_carrier``
     - 3,951
     - 3,990
     - 565
     - 565
     - 58,501
     - 58,855
   * - ``arq_ring``
     - 1,947
     - 1,952
     - 701
     - 701
     - 44,388
     - 44,379
   * - ``arq_cfg_core``
     - 1,939
     - 1,867
     - 593
     - 593
     - 43,055
     - 42,634
   * - wrappers, top
     - 20
     - 20
     - 4
     - 4
     - 319
     - 319
   * - total (hierarchy kept)
     - 45,677
     - 52,957
     - 8,871
     - 9,673
     - 765,136
     - 858,124
   * - flow's flat synthesis
     - 41,012
     - 46,410
     - 8,792
     - 9,588
     - 731,610
     - 812,444

The ack merge takes 79% of the growth, since its state, its masks and its
priority pick scale with the window. The banks grow by their count alone (each
bank is 308 to 310 cells), and the crossbar by its two further inputs.

Outline
~~~~~~~

The floorplan stage derives the outline from the scan-replaced netlist that enters
it: 952,910.2 um2 of standard cells and 1,250,307.7 um2 of macros (eight 512x64
banks and the 256x32 descriptor table) need 4,236,957.5 um2 of core at 52%. With
width 1.6 x height and the default block's core margins (10.08 um and 11.34 um,
three rows), rows and site grid, that gives a core of 2,611.68 x 1,621.62 um and
a die of 2,631.84 x 1,644.30 um (width 1.6006 x height, starting utilization
52.02%). These figures are frozen in ``flow/eunice_arq_w128.tcl``, and
``make check-floorplan`` holds the floorplan to them and to 52% within 0.5%.

Floorplan trials
~~~~~~~~~~~~~~~~

Every trial has the plan's macro array: eight banks in two columns of four rows
on the southern core edge, the even banks facing channel A (rows 0 and 1) and the
odd banks channel B (rows 2 and 3), rows 1 and 2 back to back 20 um apart under a
placement blockage, a west region of 150 um, channels of 209.3 um, and the
descriptor macro on the northern core edge. Placed timing is at the slow corner in
``func`` with scan flops, clock gates, OCV and uncertainty and ideal clocks. The
placement overflow is the placement stage's own estimate (two congestion
iterations). The 30-iteration figure is a global route with ``-allow_congestion``
and 30 congestion iterations on the same layer adjustments as the flow's global
route stage, run on the placed database and, where the run got that far, on the
database after the clock tree and hold repair. Run W1's clock tree and hold
repair took 1,218 s.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - corridor (um)
     - east region (um)
     - density west / east / A / B / north (%)
     - placed WNS / TNS (ns)
     - placement overflow
     - after the clock tree
   * - W1
     - the plan
     - 59.8
     - 832.6
     - 17.7 / 43.9 / 35.4 / 37.7 / 42.6
     - -0.286 / -2.846
     - 27,858 (Metal4 14,958); 18,538 at 30 iterations
     - setup -0.010, hold +0.117 (slow) and +0.030 (fast) on the placement
       estimate; 21,633 at 30 iterations; ``grt_clock`` stopped on GRT-0116
       after 51 minutes
   * - W2
     - lane read-data registers anchored at the array's east end
     - 59.8
     - 832.6
     - 19.1 / 45.8 / 29.0 / 33.3 / 45.4
     - -0.109 / -0.368
     - 33,781 (Metal4 13,094)
     - stopped in the clock tree, superseded by W3
   * - W3
     - W2 and a fence round the crossbar for global placement
     - 59.8
     - 832.6
     - 28.8 / 48.1 / 60.7 / 55.5 / 48.1
     - -8.471 / -12,710.8
     - 934,516
     - not run
   * - W4
     - W2 and the descriptor macro in the middle of the east region
     - 59.8
     - 832.6
     - 21.0 / 45.8 / 28.9 / 32.2 / 44.2
     - -0.544 / -12.672
     - 31,444
     - setup -0.024, hold +0.138 and +0.030; stopped in ``grt_clock``
   * - W5
     - W4 with a 120 um corridor
     - 119.8
     - 772.6
     - 17.2 / 46.3 / 27.6 / 37.2 / 44.6
     - -0.441 / -7.438
     - 44,598; 36,883 at 30 iterations
     - setup -1.012 (22 endpoints); stopped in ``grt_clock``
   * - W6
     - W2 and the crossbar's cells anchored beside the lane registers
     - 59.8
     - 832.6
     - 17.2 / 46.4 / 27.8 / 34.5 / 44.3
     - -0.528 / -10.125
     - 37,409; 32,563 at 30 iterations
     - setup -0.777 (10 endpoints), hold +0.056 and +0.030; 35,327 at 30
       iterations
   * - W7
     - W6 and a partial blockage (25%) over each channel's middle
     - 59.8
     - 832.6
     - not placed
     - legalization failed on 331 cells (DPL-0036)
     - not run
     - not run
   * - W8
     - W6 and a soft blockage over each channel's middle
     - 59.8
     - 832.6
     - 34.0 / 48.2 / 16.2 / 16.3 / 49.1
     - -0.126 / -0.367
     - 46,099; 37,569 at 30 iterations
     - setup -0.131, hold +0.055 and +0.029
   * - W9
     - W1 with a 150 um corridor whose row pieces are taken out
     - 149.8
     - 742.6
     - 23.7 / 45.3 / 35.6 / 38.8 / 45.4
     - -0.417 / -3.803
     - 43,773; 40,039 at 30 iterations
     - not run
   * - W10
     - W1 with the crossbar's trees built per channel in the RTL
     - 59.8
     - 832.6
     - 16.8 / 43.9 / 35.9 / 39.7 / 41.1
     - -0.396 / -7.122
     - 25,553; 14,439 at 30 iterations
     - setup +0.036, hold +0.101 (slow) and +0.030 (fast) on the placement
       estimate; 17,792 at 30 iterations, 4,488 of it vertical over rows 1 and 2
   * - W11
     - W10 and the lane registers anchored as in W2
     - 59.8
     - 832.6
     - 19.6 / 45.6 / 27.9 / 34.9 / 44.2
     - -0.403 / -6.900
     - 41,678; 38,365 at 30 iterations
     - not run
   * - W12
     - W10 and hard blockages over the middle of both channels, 60 um kept at
       each pin edge
     - 59.8
     - 832.6
     - 23.3 / 46.8 / 23.4 / 25.9 / 45.8
     - -0.453 / -3.944
     - 28,656
     - setup -1.109 (57 endpoints), hold +0.068 and +0.029; 486 at 50
       iterations with W16's adjustments
   * - W13
     - W12 and the lane registers anchored as in W2
     - 59.8
     - 832.6
     - 30.4 / 47.2 / 20.9 / 22.9 / 45.9
     - -0.231 / -1.655
     - 35,320
     - setup +0.035, hold +0.067 and +0.031; 9,670 at 50 iterations with W16's
       adjustments
   * - W14
     - W10 at a placement density of 0.60
     - 59.8
     - 832.6
     - 10.5 / 48.1 / 30.4 / 39.5 / 36.1
     - -0.261 / -1.647
     - 13,925
     - setup -0.221 (1 endpoint), hold +0.063 and +0.034; at 50 iterations
       9,218 with the default block's adjustments and 0 with W16's

Of W1 to W11, none reached a global route without overflow. W1, the plan as
written, had the least of the first nine, 18,538 at placement and 21,633 after
the clock tree and hold repair (30 iterations). The flow's own ``grt_clock``
stage, run again to its end on W1 after the tree, stopped after 51 minutes on
its first global route::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its congestion report lists 19,233 congested grid edges, whose overflow adds up
to 43,564 (W6: 86,982). That sum is taken from the report's entries and is not
the router's own total, which the stage did not print.

Where the overflow lies
~~~~~~~~~~~~~~~~~~~~~~~

The congestion report of each 30-iteration route was summed by floorplan region
(``west``, the two channels, the macro rows, the corridor, the northern band and
``east``). In W1 after the tree, 7,214 of the 21,633 are vertical overflow over
rows 1 and 2 and 1,834 over row 3, at grid cells of zero capacity. The macros
block Metal1 to Metal4, and the only vertical layers are Metal2 and Metal4, so a
net that must go from one side of a macro row to the other has the west region,
the corridor and the east region, and the router puts the excess over the
macros.

A count of the nets whose pins lie on both sides of the middle of rows 1 and 2
(y = 613 um) shows the cause. In W1, 599 such nets have every pin west of the
east region, so they can cross only in the west region or the corridor, which
hold about 374 and 150 vertical tracks after the layer adjustments (Metal2 at
0.35 and Metal4 at 0.85 of 0.48 um tracks). Tracing the 432 nets that join the
two channels' own rows back to their drivers gave 256 from the banks' read-data
registers to crossbar gates placed in the other channel, 64 from those gates to
the lane registers, and the write bus and bank requests for most of the rest::

    256 ROOT bank_rdata[]_reg          (to crossbar and-or gates)
     90 ROOT logic                     (64 of them to g_lane[].u_egress.rdata[]_reg)
     27 ROOT g_bank[].u_bank.read_row[]_reg
     14 ROOT g_bank[].u_bank.u_sram.wdata[]_reg

The crossbar's and-or trees pair banks of both channels, since even and odd banks
alternate in every tree, and the global placer drew the gates into one channel.
Anchoring the lane registers at the east end of the array (W2) and then the
crossbar's 1,384 cells beside them (W6) brought the nets confined to the array
from 432 to 252 and then 146, and a soft blockage over each channel's middle (W8)
to 54, but the overflow moved rather than fell: the logic that left the channels
filled the northern band (49% in W8), and 7,569 of W8's 37,569 are vertical over
row 3 and 7,183 horizontal in the northern band. In W6, 133 of the 311 nets
across row 3 come from ``u_ackmerge.event_select``, the ack merge's decoded event
slot, whose per-slot logic the placer splits between channel B and the northern
band. The fence round the crossbar (W3) broke global placement: the placer put
the fenced cells in the fence and spread every other cell evenly over the die
(HPWL 18.7 m against 5.7 m in W1). W4 moved the descriptor macro into the middle
of the east region, and the route of its placement stopped on GRT-0228 (an edge
usage of 65535) beside the macro. W5's 120 um corridor kept row pieces, since
between the halos it is wider than the strap pitch that ``cut_rows`` keeps, so
the corridor held cells and its setup fell to -1.012 ns after the tree.

W9 widened the corridor to 150 um and took out the row pieces that ``cut_rows``
leaves in it, so that it held no cells, at the cost of 90 um of the east region.
Its placement estimate rose, since the east region and the channels, now wider
apart, carry more of the traffic.

W10 tried the other cause, the crossbar's structure. At W = 128 alone, each lane's
and-or tree was written as two halves, the even banks and the odd banks, kept
apart through synthesis by ``(* keep *)`` and joined at the lane register::

    if (BANK_COUNT == 8) begin : g_channel_halves
      (* keep *) logic [63:0] even_data;
      (* keep *) logic [63:0] odd_data;
      ...
      always_ff @(posedge data_clk) begin
        stored <= even_data | odd_data;
      end
    end else begin : g_one_tree
      always_ff @(posedge data_clk) begin
        stored <= data;
      end
    end

With the default block's register assignment kept whole inside the ``else``
branch, synthesis at W = 96 gave a ``synth.v`` byte-identical to run R18's, while
a first version that kept one assignment after the branches did not (41,156
cells against 41,012). At W = 128 the halves add 378 cells (46,788) and raise
starting utilization to 52.08%, inside the outline's tolerance. W10 has the least
overflow of all trials, 14,439 at 30 iterations at placement against W1's 18,538,
and 17,792 after the clock tree and hold repair against W1's 21,633, with setup
+0.036 ns and hold met there on the placement estimate. It was not given the
bench, mutant and equivalence runs that an RTL change needs, so it is not in
``rtl/`` at the time. With the lane registers also anchored (W11) the
estimate rose again.

Density and route adjustments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nets that still crossed a macro row in W10 after the tree were counted again
by unit. Each pin's cell was given the unit of its name where it has one
(registers) and otherwise the unit of most of its neighbours, and a net counts
when its pins lie on both sides of the row and all west of the east region.
Across rows 1 and 2, 317 nets crossed, 219 of them inside the egress lanes, whose
logic lay in both channels (52,000 um2 in channel A and 36,000 um2 in channel B).
Across row 3, 233 crossed, 139 of them inside the ack merge, with 27,000 um2 of
it in channel B and 66,000 um2 in the northern band. At a placement density of
0.50 the east region holds about half of the logic planned for it, and the rest
spills into the channels and the northern band, so that one unit stands on both
sides of a macro row.

W12 to W14 attacked the spill. Hard blockages over the middle of both channels
(W12) pushed it north and cost setup. With the lane registers anchored as well
(W13), the lane nets across rows 1 and 2 fell from 219 to 72, but 93 ack-merge
nets still crossed row 3. A placement density of 0.60 (W14) kept the ack merge
in the east region (13 of its nets across row 3, 84 nets in all) with every
region within the 55% limit.

That left the router's reserve. The layer adjustments keep part of each layer's
tracks back for the detailed router, and the default block's values (0.65 on
Metal2, 0.5 on Metal3 and 0.15 above) were chosen for detailed-routing time on a
die where vertical routes pass between the macros. Here the macro rows leave
vertical routes only the west region and the corridor, and the detours that lead
there run along the channels on Metal3. Global routes of the databases after the
tree at lower adjustments gave these totals.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - adjustments on Metal2 / Metal3 / Metal4 and Metal5
     - W10 (30 iterations)
     - W14 (50 iterations)
   * - 0.65 / 0.50 / 0.15, the default block's
     - 17,792
     - 9,218, mostly in the east region
   * - 0.55 / 0.45 / 0.15
     - not run
     - 2,916
   * - 0.35 / 0.50 / 0.15
     - 11,680
     - not run
   * - 0.45 / 0.40 / 0.10
     - 3,650
     - 0, after 2 min 37 s of congestion iterations
   * - 0.30 / 0.30 / 0.05
     - 103; the flow's ``grt_clock`` on this database (trial W15) stopped on
       GRT-0116 with 187 congested edges
     - 0, with no congestion iteration (17 s)

Only W14's placement routes, and only with less reserve. The derivative keeps
0.30 on Metal2 and Metal3 and 0.05 above, the lowest setting tried, which left
W14 without any congestion iteration. Both the density and the adjustments are
level settings (``place_density`` and ``route_adjustments`` in
``flow/eunice_arq_w128.tcl``), and the default block's flow issues the same
commands as before.

Trial W16 (called F2 in commit fcb8d0b's message) is
``make LEVEL=eunice_arq_w128 grt`` at 8 threads from an empty build folder, with
the sources and flow of commit fcb8d0b. A trial of W14 with the lane registers
anchored as well was stopped in its clock tree once W14 had routed. Its databases through the
clock tree match W14's figures (63,875 cells, 1,187,469 um2, setup -0.221 ns).
``grt_clock`` took 206 s and ``grt`` 293 s, and both global routes finished
without overflow, the second after 9 congestion iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          554710        196424           35.41%             0 /  0 /  0
    Metal3          654043        311704           47.66%             0 /  0 /  0
    Metal4          782604        110746           14.15%             0 /  0 /  0
    Metal5          879169        198725           22.60%             0 /  0 /  0
    Total          2870526        817599           28.48%             0 /  0 /  0

.. list-table:: Trial W16 in ``func`` on the global route
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - point
     - slow setup (ns)
     - slow hold (ns)
     - fast hold (ns)
     - failing
   * - placed (ideal clocks)
     - -0.261
     - not timed
     - not timed
     - TNS -1.647
   * - after the tree and hold repair (placement estimate)
     - -0.221
     - +0.063
     - +0.034
     - 1 setup
   * - first global route, before repair
     - -0.572
     - -0.137
     - -0.073
     - 35 setup, 5 and 15 hold
   * - end of ``grt``
     - -0.130
     - -0.080
     - -0.200
     - 5 setup (TNS -0.175), 6 and 31 hold (TNS -0.228 and -1.825)

The stage's hold repair met hold (+0.032 ns at its last of 19 endpoints), and
the clock-slew and antenna repairs after it (268 antenna violations, 132
jumpers and 12 diodes) moved the clocks, so 31 endpoints miss hold at the fast
corner at the end of the stage. Shift mode meets hold after its own repair
(+0.117 and +0.031 ns). In the default block the ECO rounds on the extracted
routed database take the last misses. Two clock pins of 9,599 read over 0.15 ns
(the worst 0.240 ns), and the registers of ``clk_core`` arrive from 2.280 to
3.086 ns (mean 2.601 ns) on the global route. These are the first full pass's
items, with the insertion delay below.

The stage writes its ``func`` summary before the shift-mode hold cells go in. A
timing probe of the stage's final ``grt.odb`` on the global-route estimate reads
-0.381 ns at ``u_cfg.counter[287]_reg``, the end of one event counter's
incrementer: its clock arrives at 2.922 ns and that of its launching register,
``u_cfg.counter[256]_reg``, at 3.309 ns, and a shift-mode hold cell
(``shift_hold_grt_47``, 0.643 ns) stands before its D pin. The counters are the
same at W = 96, so this path comes from the spread of the clock tree and not from
the larger window. The next four endpoints (``u_cfg.counter[286]``,
``u_desc.check_elapsed[18]``, ``mark_giveup`` and ``u_carrier.pick[0]``) lie
between -0.13 and +0.02 ns, and their paths were not read.

Detailed routing at the lower reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial W16 was taken on through the flow's ``fill`` and ``route`` stages at 6
threads, as a trial of the first full pass. The detailed router ended its third
optimization iteration without violations (255, then 146, then 0), and the
stage's reports read::

    router markers: 0
    nets breaking the antenna rules: 8

The stage's wall time, 5,466 s, includes about 41 minutes in which the process
was held while CI ran on the same machine. The antenna nets are left to the ECO
rounds, as in the default block.

The first ECO round (``eco_first``, 8 threads) then timed the extracted routed
block and repaired it::

    corner   check  worst (ns)   total (ns)   failing
    slow     setup      -0.468       -4.837        31
    slow     hold       -0.163       -2.506        41
    fast     setup       2.727        0.000         0
    fast     hold       -0.115       -2.030        61
    eco: 194 new or resized cells, 464 nets rerouted
    eco: 0 router markers, 1 nets breaking the antenna rules
    Error: eco.tcl, 263 the ECO route left 0 router markers and 1 antenna nets

Its five antenna rounds took the violations down one diode at a time, and one
net stayed over the limit, ``net33722`` into ``g_bank[6].u_bank.u_sram.wdata[39]_reg/D``
(cumulative area ratio 279 on Metal3 against 200), so the stage stopped as it
is written to. The net is bit 39 of the even banks' write bus, driven by a
buffer at x = 649 um in channel A and running about 900 um east to bank 6's
register at x = 1,508 um, and the four diodes that the rounds put beside that
register did not bring its ratio under the limit. The timing after the round's repairs was not reported, since the
stage ends before its summary. The default block's ECO rounds never met this
limit.

Trial W18 took the stage's ``unclean.odb`` (written at the stop) and put the
violated gate pin behind a ``sg13g2_buf_4`` at its own position, then rerouted
the two nets incrementally (8 threads, about 6 minutes). The detailed
placer moved the buffer 28.7 um; the router ended with 0 violations after
11, 5 and 0, and ``check_antennas`` then found no net over the limit. A second
trial on the same database with ``repair_antennas -jumper_only`` (the router's
jumper insertion) left the net as it was (1 violation, and the router warns that
it repairs detailed routes in one iteration only). Commit b9e2987 puts the
buffer split in ``flow/eco.tcl``: after the diode rounds, up to two rounds split
the nets that the report still names, and a net left over the limit goes on to
sign-off's antenna check instead of stopping the stage; router markers still
stop it. The split's report parser stops on a report that names no violated
pin (tried on a hand-written report with one net and no violation).

Routing over the macros
~~~~~~~~~~~~~~~~~~~~~~~

The specification expects nets to cross the macros on Metal5, which the macros
do not obstruct. The global router gives that layer no capacity over a macro. A
test net from the west region to the east region level with the middle of row 2
was routed alone on the floorplan database, before the power grid, and on the
database after the tree: both times it left its straight line for the
back-to-back gap and ran on Metal3 there, and the congestion reports give every
grid edge over the macros a horizontal capacity of 0. Release 2.4.1's routed
database (run R18) holds one Metal5 signal segment of 34,276 over a macro. The
rows therefore block horizontal routes too, and every net between the channels
and the bands runs through the gaps, the channels and the regions beside the
array. The router's reason was not traced in its source.

The anchors, the fence, the blockages of W7, W8 and W12, the descriptor's
position and the wider corridors of W2 to W13 were trial edits and are not kept.
The crossbar per channel (W10) is in ``rtl/`` since run D2, and the density and
adjustments of W14 are in the flow.

Clock tree
~~~~~~~~~~

The default block's distribution runs unchanged on the larger die, except that
its branch ends and repeaters now keep out of the narrow channels between
macros (a level centre of W1 fell in the corridor) and an SRAM clock searches up
to 600 um for a tree net (the descriptor macro found none within 300 um). The
west half's two level-one branches run round the macros through the west region
(1,487 and 1,452 um with two and three repeaters). On the placement estimate at
the slow corner, W1's registers arrive from 2.396 to 2.857 ns (mean 2.717 ns)
after the tree and its balancing, against 1.976 to 2.439 ns in the default
block's R18, so the insertion delay is about 0.3 ns over the specification's
2.56 ns before routing. Each SRAM clock lies within 0.14 ns of its read-data
registers. On trial W16's global route the registers of ``clk_core`` arrive from
2.280 to 3.086 ns, so both the insertion delay and the spread (0.81 ns against
the 0.60 ns skew limit) are open. At the end of the clock tree stage they
arrived from 2.410 to 2.911 ns (mean 2.649 ns), so the clock-slew repairs of the
routing stages widened the spread.

A probe of trial W16's ``grt.odb`` at the slow corner on the global-route
estimate traced the latest register (``event_slot[5]_reg``, 3.322 ns) and the
earliest (``u_ackmerge.base_slot[2]_reg``, 2.480 ns). Both clocks pass the same
trunk, and both lie in the H-tree's half ``clk_core_htree_1``, ahead of which
four pad buffers (``route_pad_0``, ``route_pad_1``, ``clock_pad_0`` and
``clock_pad_1``) add 0.476 ns. The branch balancing of the tree and global-route
stages put them there, to hold that half back to the latest registers of the
other half, whose two branches run round the macros. After the H-tree's tap at
2.152 ns, the latest register's branch holds
five buffers from the clock-slew repairs of ``grt_clock`` and ``grt``
(``clock_slew_grt_*`` and ``clock_slew_route_2_14``) and its leaf buffer,
1.170 ns in all, where the earliest register's leaf lies 0.32 ns after its
tap. The excess therefore comes from the west half's detour round the macros,
which the balancing passes on to the east half, and from the slew repairs'
chain on one branch. No buffer was added
or removed for this probe.

Trial W17 repeated W16 from its placement with one change in the clock tree: a
clock run may pass through the corridor between the columns, while buffers stay
out of it as before. The west half's two level-one branches then ran 1,045 and
1,010 um through the corridor, against 1,487 and 1,452 um round the west region.
The registers of ``clk_core`` arrived from 2.279 to 2.791 ns at the end of the
clock tree stage (W16: 2.410 to 2.911 ns), from 2.403 to 2.925 ns after
``grt_clock`` (W16: 2.280 to 3.086 ns) and from 2.336 to 3.124 ns on the final
global-route database (W16: 2.480 to 3.322 ns). Its ``grt`` stage also ended
without overflow, with setup -0.132 ns at 7 endpoints and hold at the fast corner
-0.069 ns at 26 (W16: -0.200 ns at 31). The change helps by about 0.2 ns at the
latest register but leaves the slew repairs' spread. It was first left out; the
first full pass (commit b9e2987) takes it, since it is better at the global
route on every clock and hold figure read, and the slew repairs' chain remains
the open part.

Trial W19 asked whether the routing stages' slew repairs would go away if the
tree stage left more margin. It is W17 with the tree stage's two clock-slew
repairs at 0.110 ns in place of 0.130 ns (the limit that the routing stages
use). The tree stage then repaired 96 nets over four passes (W17: 68 over
three), but ``grt_clock`` still found 27 clock nets over 0.130 ns on its first
global route (W17: 40) and put 30 buffers on them (W17: 31), and the registers
of ``clk_core`` arrived from 2.519 to 3.044 ns after it (W17: 2.403 to 2.925 ns).
The placement estimate of the clock wires does not foresee which nets the global
route lengthens, so a tighter target at the tree only adds buffers; W19 was
stopped in ``grt`` and is not kept.

Default block
~~~~~~~~~~~~~

Run R20 is ``make final`` of the default block at 8 threads from a clean clone of
commit 6b48471 and then of 9f715c9, whose flow carries the derivative's level
settings. Its databases are byte-identical to run R18's from ``synth.v`` to
``final.odb``, and the GDS differs only in its records' dates.

Run R21 is ``make final`` of the default block at 8 threads from a clean clone of
commit fcb8d0b, which carries the crossbar per channel in ``rtl/`` and the
route adjustments as a level setting. Its databases are again byte-identical to
run R18's from ``synth.v`` to ``final.odb`` (``final.def`` and ``final.v`` too),
and the GDS differs from R18's only in its BGNLIB record and 272 BGNSTR records,
which hold dates. The build took 58 minutes beside a CI run and trial W16's
detailed route. The sign-off command's frozen group, run again alone on R21's
database with signoff 1.6d, stopped as it did on R18's (``signoff/pending``).

Next
~~~~

The floorplan target of this stage is met by trial W16. The first full pass
takes W16's settings to detailed routing, where the lower reserve must still
route without violations, and then to the ECO rounds, which must take the hold
misses above. The clock tree needs its insertion delay and spread brought within
2.56 and 0.60 ns, with the delay's path traced first.
