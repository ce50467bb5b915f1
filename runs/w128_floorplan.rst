Derivative eunice_arq_w128: trial netlist, outline and floorplan
-----------------------------------------------------------------

The derivative is release 2.4.1's RTL at ``BLOCK_WINDOW`` = 128 with eight bank
macros, built by ``make LEVEL=eunice_arq_w128`` at 8 threads. The RTL did not
change for it.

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

No trial reached a global route without overflow, so none was routed, and the
floorplan target of this stage is still open. W1, the plan as written, has the
least overflow, 18,538 at placement and 21,633 after the clock tree and hold
repair (30 iterations). The flow's own ``grt_clock`` stage, run again to its
end on W1 after the tree, stopped after 51 minutes on its first global route::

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
``rtl/``. With the lane registers also anchored (W11) the
estimate rose again.

Only the W1 settings are in the flow. The anchors, the fence, the blockages, the
descriptor's position, the wider corridor and the crossbar's halves of W2 to W11
were trial edits and are not kept.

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
registers.

Default block
~~~~~~~~~~~~~

Run R20 is ``make final`` of the default block at 8 threads from a clean clone of
commit 6b48471 and then of 9f715c9, whose flow carries the derivative's level
settings. Its databases are byte-identical to run R18's from ``synth.v`` to
``final.odb``, and the GDS differs only in its records' dates.

Next
~~~~

The vertical capacity over the macro rows decides this floorplan. The best
lead is W10's crossbar built per channel, an RTL change at W = 128 alone with the
report above as its reason: it needs the locked bench at both windows, the mutant
draws and an equivalence proof of ``arq_xbar`` at W = 96, and 17,792 overflow
remain after its clock tree. The rest of the overflow
over rows 1 and 2 and row 3 comes from logic of the east region that the placer
spreads into channel B and the northern band (``u_ackmerge.event_select`` and its
per-slot logic), which the trials W6 to W9 moved but did not remove.
