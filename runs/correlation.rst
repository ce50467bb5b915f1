Estimate against extraction
---------------------------

Release 2.0's routed block read -1.296 ns at 139 endpoints on the route stage's
own extraction in run R6, at the start of the first ECO round, where the
global-route stage had read -0.001 ns at one endpoint. Other rebuilds of the
same stages started their first round at -1.313 and -1.396 ns. The two ECO
rounds close that gap after routing. This record compares the estimates that
placement and global route optimize on with that extraction on the same
endpoints, names the causes, and corrects the wire RC of the estimates.

Method
~~~~~~

Figures are setup at the slow corner in ``func`` unless marked, on run R6's
databases, read with the stage scripts' own set-up (``read_views``, the
committed ``constraints/func.sdc``, propagated clocks after the clock tree, 5%
OCV, 0.256 ns uncertainty).

.. list-table:: Parasitics compared
   :header-rows: 1
   :widths: 18 18 64

   * - source
     - database
     - parasitics
   * - placement
     - ``place.odb``
     - ``estimate_parasitics -placement`` with ``setRC.tcl``, ideal clocks, as
       ``flow/place.tcl`` reports
   * - global route
     - ``grt.odb``
     - ``estimate_parasitics -global_routing`` with ``setRC.tcl`` and the stage's
       Metal5 figure, as ``flow/global_route.tcl`` repairs and reports
   * - routed, extracted
     - ``route.odb``
     - ``eco_first/before.spef.slow`` and ``.fast``, the first ECO round's
       extraction with ``rcx_patterns.rules``, capacitance at 1.12 and 0.88 times
       the nominal rules

The 40 worst routed endpoints were timed in each source through the pins of
their routed worst path, so that the same cells are compared. The extracted SPEF
read onto ``grt.odb`` gives the routed figures (-1.296 ns, TNS -43.18 against
-43.21 ns), so the route stage's netlist changes (fill and 37 antenna diodes)
play no part. The whole gap lies in the parasitics.

Layer RC
~~~~~~~~

The extraction's figures per layer are a least-squares fit of each net's
extracted capacitance and resistance to its routed length on each layer and its
via count, over the 49,347 routed nets of ``route.odb``. The capacitance is
given at the nominal rules. The fit matches the rules' resistance column (0.44
ohm/um on Metal2 to Metal5) and the LEF's 20 ohm per via. Single nets scatter
about it, with the 10th and 90th percentiles of extracted over fitted
capacitance at 0.87 and 1.19 on nets over 50 fF.

.. list-table:: Wire RC per layer, platform against extraction
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - layer
     - R, ``setRC.tcl`` (ohm/um)
     - R, extraction (ohm/um)
     - C, ``setRC.tcl`` (fF/um)
     - C, global-route stage (fF/um)
     - C, extraction, nominal (fF/um)
     - C, extraction, slow (fF/um)
   * - Metal2
     - 2.535
     - 0.437
     - 0.169
     - 0.169
     - 0.153
     - 0.171
   * - Metal3
     - 1.543
     - 0.440
     - 0.183
     - 0.183
     - 0.163
     - 0.183
   * - Metal4
     - 0.631
     - 0.437
     - 0.166
     - 0.166
     - 0.173
     - 0.194
   * - Metal5
     - 0.684
     - 0.441
     - 0.086
     - 0.166
     - 0.199
     - 0.223
   * - Via1 to Via4
     - 2 ohm
     - 20.1 ohm
     -
     -
     -
     -

The platform's resistance per um is higher than the extraction's and its via
resistance lower. On nets over 100 fF the two cancel, and the global-route
estimate's total resistance is within 1% of the extracted one. From 10 to 100 fF
the extracted one is 16% higher. Its capacitance matches the slow corner on
Metal2 and Metal3, is 14% low on Metal4 and 26% low on Metal5 at the
global-route stage, and 62% low on Metal5 at placement, which keeps the
platform's figure.

Results
~~~~~~~

.. list-table:: Setup slack at the 20 worst routed endpoints, slow corner, ``func`` (ns)
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - endpoint
     - placement
     - global route
     - global route, corrected
     - routed, extracted
   * - ``u_ackmerge.g_slot[94].u_gate.u_gate/GATE``
     - +3.237
     - +0.056
     - -1.037
     - -1.296
   * - ``u_ackmerge.g_slot[94].u_gate.u_gate_region_3/GATE``
     - not present
     - +0.065
     - -1.017
     - -1.264
   * - ``g_bank[5].u_bank.addr_q[8]_reg/D``
     - +2.140
     - +0.046
     - -0.974
     - -1.230
   * - ``u_ackmerge.g_slot[18].u_gate.u_gate/GATE``
     - +2.231
     - +0.141
     - -0.751
     - -1.125
   * - ``g_bank[5].u_bank.addr_q[0]_reg/D``
     - +1.928
     - +0.060
     - -1.019
     - -1.102
   * - ``g_bank[5].u_bank.addr_q[1]_reg/D``
     - +2.068
     - +0.059
     - -0.918
     - -1.061
   * - ``u_ackmerge.g_slot[94].u_gate.u_gate_region_6/GATE``
     - not present
     - +0.205
     - -0.848
     - -1.046
   * - ``u_ackmerge.g_slot[7].u_gate.u_gate/GATE``
     - +2.270
     - +0.568
     - -0.410
     - -0.937
   * - ``u_ackmerge.g_slot[65].u_gate.u_gate/GATE``
     - +2.033
     - +0.224
     - -0.662
     - -0.920
   * - ``u_ackmerge.g_slot[18].u_gate.u_gate_region_6/GATE``
     - not present
     - +0.292
     - -0.562
     - -0.894
   * - ``u_ackmerge.g_slot[33].u_gate.u_gate/GATE``
     - +2.259
     - +0.418
     - -0.649
     - -0.883
   * - ``u_ackmerge.g_slot[16].u_gate.u_gate/GATE``
     - +2.257
     - +0.353
     - -0.671
     - -0.859
   * - ``u_ackmerge.g_slot[81].u_gate.u_gate/GATE``
     - +1.962
     - +0.283
     - -0.724
     - -0.854
   * - ``u_ackmerge.g_slot[3].u_gate.u_gate/GATE``
     - +2.097
     - +0.814
     - -0.287
     - -0.798
   * - ``u_ackmerge.g_slot[65].u_gate.u_gate_region_6/GATE``
     - not present
     - +0.316
     - -0.549
     - -0.754
   * - ``u_ackmerge.g_slot[7].u_gate.u_gate_region_6/GATE``
     - not present
     - +0.686
     - -0.266
     - -0.733
   * - ``u_ackmerge.g_slot[33].u_gate.u_gate_region_6/GATE``
     - not present
     - +0.570
     - -0.460
     - -0.663
   * - ``u_ackmerge.g_slot[89].u_gate.u_gate/GATE``
     - +3.340
     - +0.413
     - -0.611
     - -0.643
   * - ``u_ackmerge.g_slot[16].u_gate.u_gate_region_6/GATE``
     - not present
     - +0.518
     - -0.468
     - -0.634
   * - ``u_ackmerge.g_slot[72].u_gate.u_gate/GATE``
     - +2.893
     - +0.418
     - -0.406
     - -0.620

A gap is the estimated slack less the routed one at the same endpoint. Over the
40 endpoints the global-route estimate's gap was 1.021 ns on average (0.649 to
1.612 ns). At placement the 30 endpoints present in ``place.odb`` had a mean gap
of 2.166 ns; the clock tree made the other ten, which are copies of clock gates.
The placement figures come from a netlist before the clock tree and the repairs
of later stages.

.. list-table:: Nets over 50 fF on the two worst routed paths, estimates against extraction at the slow corner
   :header-rows: 1
   :widths: 26 12 8 8 8 8 8 8 8 8 8

   * - net
     - driver
     - load, placement (fF)
     - load, global route (fF)
     - load, corrected (fF)
     - load, extracted (fF)
     - slew at load, global route (ns)
     - slew at load, corrected (ns)
     - slew at load, extracted (ns)
     - wire delay, global route (ns)
     - wire delay, extracted (ns)
   * - ``_04178_``
     - ``inv_1``
     - 89
     - 100
     - 119
     - 128
     - 0.623
     - 0.743
     - 0.802
     - 0.003
     - 0.006
   * - ``net25337``
     - ``buf_2``
     - 76
     - 81
     - 84
     - 84
     - 0.267
     - 0.277
     - 0.280
     - 0.005
     - 0.006
   * - ``net25335``
     - ``buf_2``
     - 70
     - 81
     - 82
     - 74
     - 0.266
     - 0.266
     - 0.243
     - 0.003
     - 0.004
   * - ``net22549``
     - ``buf_2``
     - 145
     - 183
     - 228
     - 250
     - 0.483
     - 0.596
     - 0.656
     - 0.011
     - 0.019
   * - ``net22076``
     - ``buf_2``
     - 113
     - 148
     - 181
     - 185
     - 0.396
     - 0.480
     - 0.499
     - 0.042
     - 0.067
   * - ``_13350_``
     - ``inv_1``
     - 79
     - 130
     - 161
     - 161
     - 0.666
     - 0.820
     - 0.823
     - 0.002
     - 0.004
   * - ``u_ackmerge.g_slot[94].u_gate.enable``
     - ``nand3_1``
     - 126
     - 126
     - 160
     - 178
     - 1.714
     - 2.157
     - 2.408
     - 0.029
     - 0.051
   * - ``net23705``
     - ``buf_2``
     - 56
     - 57
     - 67
     - 70
     - 0.160
     - 0.185
     - 0.193
     - 0.006
     - 0.011
   * - ``g_bank[5].u_bank.u_wdata_gate.enable``
     - ``inv_1``
     - 154
     - 457
     - 537
     - 542
     - 2.872
     - 3.375
     - 3.396
     - 0.018
     - 0.061
   * - ``net30710``
     - ``buf_2``
     - 120
     - 327
     - 387
     - 428
     - 1.043
     - 1.230
     - 1.355
     - 0.004
     - 0.018
   * - ``net30863``
     - ``buf_2``
     - 146
     - 354
     - 420
     - 436
     - 1.115
     - 1.324
     - 1.379
     - 0.003
     - 0.019
   * - ``_00249_``
     - ``a22oi_1``
     - 93
     - 107
     - 131
     - 152
     - 1.404
     - 1.705
     - 1.958
     - 0.032
     - 0.052
   * - ``net30652``
     - ``buf_8``
     - 106
     - 104
     - 117
     - 94
     - 0.153
     - 0.173
     - 0.153
     - 0.029
     - 0.018
   * - ``net30651``
     - ``buf_8``
     - 100
     - 121
     - 150
     - 165
     - 0.134
     - 0.161
     - 0.188
     - 0.036
     - 0.061

On the 208 cells of the 40 paths, the extracted load over the global-route
estimate was 1.21 (1.26 on loads over 50 fF), and the slew of the drivers of
those larger loads 1.27 times the estimate. Over all nets, the ratio of
extracted to estimated capacitance grows with the net: 0.65 under 10 fF, 0.95
from 10 to 50 fF, 1.16 from 50 to 100 fF and 1.21 above. Global route draws
short nets longer than the router does, mostly on Metal2 (1.61 m estimated
against 0.95 m routed), so the estimate is pessimistic on short nets and
optimistic on long ones.

Causes
~~~~~~

The gap at each endpoint is the difference of its clock arrivals, cell delays,
wire delays and setup time. For the 40 endpoints the mean split is clock 0.082
ns, cell delays 0.815 ns, wire delays 0.090 ns and setup time 0.034 ns. Cell
delay grows with load, so capacitance drives the gap. Re-timing ``grt.odb`` with
one change at a time gives each cause its share:

.. list-table:: Share of the mean gap at the 40 endpoints, global-route estimate
   :header-rows: 1
   :widths: 60 20 20

   * - cause
     - share (ns)
     - left after it (ns)
   * - capacitance at the slow corner: extraction times 1.12, estimate at nominal
     - 0.58 to 0.60
     - 0.445
   * - capacitance per um at the extraction's, Metal4 and Metal5 being low
     - 0.24 to 0.27
     - 0.176
   * - resistance per layer and per via at the extraction's figures
     - 0.004
     - 0.172
   * - route stage's netlist changes
     - 0.000
     -
   * - left: coupling above the layer mean on the critical nets, clock nets
     - 0.18
     -

The first two shares depend on their order, and both orders are given. Of the
0.18 ns left, 0.05 ns is clock, 0.06 ns cell delay, 0.06 ns wire delay and 0.01 ns
setup time.

The other candidates do not explain the gap. The routed length is shorter than
the global route's on nets of every size (0.64, 0.77 and 0.92 of it on nets
under 100 um, 100 to 300 um and over 300 um), so the router adds no detours to
the global route. No routed endpoint within 0.3 ns of failing has an SRAM read
path as its worst path. The clock accounts for 0.08 ns of the global-route gap.
The launching registers' clock comes 0.12 ns later when extracted and the
capture pins' 0.035 ns later.

Placement adds two causes of its own. Its ideal clocks put the ack merge's clock
gates at the registers' arrival, although the tree hangs them near its root
(clock pin at 1.55 ns, launching registers at 2.2 to 2.3 ns), which is 0.41 ns
of its mean gap. The Steiner tree also misses detours around the macro rows.
``g_bank[5].u_bank.u_wdata_gate.enable``, a three-pin net on the bank address
paths, is estimated as about 860 um of tree (149 fF), where the router needs
2,616 um (538 fF extracted) and global route 3,053 um.

The critical nets sit where the wiring is dense, so they couple more than the
layer mean. ``_13968_`` on the ``g_slot[7]`` gate path extracts at 70.3 fF where
the layer fit of its routed length gives 57.7 fF. No layer figure carries that,
and it leaves 0.51 to 0.53 ns at the ``g_slot[3]`` and ``g_slot[7]`` gate
enables.

Correction
~~~~~~~~~~

``flow/wire_rc.tcl`` sets the layer capacitance of the fit above, times 1.12 at
the slow corner and 0.88 at the fast one, with the platform's resistance. It
also sets the placement estimate's wire RC per corner, fitted the same way
against each net's Steiner length: signal wires 1.34 ohm/um and 0.209 fF/um,
clock wires 1.70 ohm/um and 0.158 fF/um, both nominal. The global-place,
placement, clock-tree and global-route stages source it after ``setRC.tcl``, and
it replaces the global-route stage's Metal5 figure. A stage with the slow
library alone has one corner, which takes the slow figures.

.. list-table:: Global-route estimate of ``grt.odb`` against the routed extraction
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - flow's estimate
     - corrected
   * - worst setup slack, slow (ns, endpoints failing)
     - -0.001 (1)
     - -1.037 (260)
   * - TNS, slow (ns)
     - -0.001
     - -52.162
   * - mean gap at the 40 endpoints (ns)
     - 1.021
     - 0.176
   * - largest gap at the 40 endpoints (ns)
     - 1.612
     - 0.527
   * - of the 40 endpoints, more than 0.25 ns apart
     - 40
     - 9
   * - mean gap at the 10 worst endpoints (ns)
     - 1.259
     - 0.268
   * - all 139 routed failures, mean gap and 10th percentile (ns)
     - 0.731, 1.161 (132 read)
     - 0.080, 0.258
   * - loads over 50 fF on the 40 paths, extracted over estimated
     - 1.26
     - 1.05
   * - worst hold slack, fast (ns)
     - +0.024
     - +0.006

The routed figures are -1.296 ns (139 failing, TNS -43.214 ns) and a fast hold
of -0.007 ns. With the flow's estimate seven of the 139 failures read above 1 ns
and are left out of that row.

The correction is pessimistic where global route draws short nets long. Of the
260 endpoints that the corrected estimate fails, 146 pass when routed, and at
these the estimate lies up to 0.93 ns below the routed slack. Most are the ack
merge's ``field_q`` registers and the descriptor's ``event_*`` registers, whose
paths are chains of short nets that the flow's estimate already read up to 0.72
ns pessimistic (``u_ackmerge.g_place[1].field_q[20]_reg/D``: +0.197 ns
estimated, +0.915 ns routed). Layer figures fitted to the global route's own
lengths, with Metal2 at 0.134 fF/um at the slow corner, remove most of that, but
they double the gap at the worst endpoints (0.392 ns mean), so they were not
taken.

The placement estimate was compared on ``grt.odb``'s netlist with propagated
clocks. Its mean gap at the 40 endpoints fell from 1.660 to 0.340 ns with the
correction, but the bank address paths stay 2.6 to 2.8 ns apart because of the
detour above. On ``place.odb``, with ideal clocks, the mean gap fell from 2.166
to 1.000 ns, of which 0.41 ns is the clock.

Global route with the correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route stage was run with the correction from run R6's ``cts.odb``,
followed by the fill and route stages and the eco stage's extraction, at 3
threads in a build folder of its own. Placement and the clock tree are R6's,
made with the old figures. The layer fit holds on the new routed block, whose
extracted capacitance is 1.2% to 2.4% above it in each size class, as on R6's.

.. list-table:: Run R6 against the global-route stage run with the correction
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - R6
     - with the correction
   * - global route before repair, on the stage's estimate (ns, endpoints)
     - -1.754 (174)
     - -2.555 (494)
   * - global route after repair, on the stage's estimate (ns, endpoints)
     - -0.001 (1)
     - -0.044 (3)
   * - cells sized up by the setup repairs
     - 154 and 2
     - 250 and 13
   * - buffers added by the electrical repairs
     - 89 and 118
     - 139 and 157
   * - hold cells (hold repair, scan hops, shift mode)
     - 58, 11, 6
     - 44, 8, 12
   * - standard cells, area after global route (um2)
     - 59,117, 1,064,269
     - 59,207, 1,069,458
   * - routed, extracted: setup, slow (ns, endpoints, TNS)
     - -1.296 (139), -43.214
     - -0.212 (8), -0.768
   * - routed, extracted: hold, fast (ns)
     - -0.007
     - +0.019
   * - routed: slew, capacitance and fanout violations
     - 17, 6, 3
     - 1, 0, 5
   * - router markers, nets breaking the antenna rules
     - 0, 7
     - 0, 6
   * - gap at the 40 worst routed endpoints, mean and largest (ns)
     - 1.012, 1.598
     - 0.126, 0.531

The last row compares each endpoint's worst path in the two sources. Seven of
the eight routed failures are ack merge gate enables
(``u_ackmerge.g_slot[3].u_gate.u_gate/GATE`` at -0.212 ns, +0.173 ns on the
estimate), the eighth is ``count_drops_reg/D`` (-0.084 ns). The standard-cell
area after global route is 5,189 um2 (0.5%) above R6's, and 4,048 um2 above R6's
block after both ECO rounds (1,065,410 um2), because the repair now also works
on the short-net paths that the estimate reads pessimistic.

ECO rounds of run R6
~~~~~~~~~~~~~~~~~~~~

.. list-table:: What the two ECO rounds changed (``eco_first/``, ``eco/``)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first round
     - second round
   * - setup, slow, before and after (ns, endpoints failing)
     - -1.296 (139), +0.006 (0)
     - +0.006 (0), +0.042 (0)
   * - hold, fast, before and after (ns)
     - -0.007, +0.031
     - +0.031, +0.031
   * - slew and capacitance violations, before and after
     - 17 and 6, 2 and 0
     - 2 and 0, 0 and 0
   * - cells resized by the electrical repair (20% margins)
     - 23
     - 1
   * - cells resized by the setup repair (sizing only)
     - 50
     - 3
   * - drivers resized or buffered over a limit
     - 3 resized
     - 1 buffered (``sg13g2_buf_8``)
   * - buffers added by the electrical repair
     - 18
     - 1
   * - hold cells added
     - 7
     - 0
   * - new or resized cells, rerouted nets
     - 100, 266
     - 6, 18
   * - antenna diodes added
     - 32
     - 1

In the first round 75 cells took a larger size, 24 of them ``sg13g2_inv_1`` to
``_2``, 15 ``sg13g2_nor2_1`` to ``_2``, 10 ``sg13g2_nand2_1`` to ``_2`` and 9
scan flops to ``sg13g2_sdfrbpq_2``. Twenty-eight of the 75 drive a net on the 40
worst routed paths, most of them a weak driver of a long net whose load the
estimate read low (the drivers of ``_04178_``, ``net22549``, ``_13350_`` and
``g_bank[5].u_bank.u_wdata_gate.enable`` in the net table). With the correction
the global-route repair sees these loads. What stays with the ECO rounds is the
local coupling above the layer mean (0.18 ns on average at the 40 endpoints, up
to 0.53 ns at the gate enables), hold and the electrical limits on the extracted
wires, and the cells that the rounds add themselves. On the re-run above the
first round would start from -0.212 ns at 8 endpoints instead of -1.296 ns at
139.

Not checked
~~~~~~~~~~~

The ECO rounds were not run on the re-run's routed block, so its final slack and
cell count are not known. The global-place, placement and clock-tree stages were
not run with the correction. Their part of it, the placement estimate's wire RC,
was only measured by re-timing, and its effect on timing-driven placement, on
the placement repair and on the clock tree is not known. The typical corner was
not compared, and hold only as the worst slack at the fast corner. The fit comes
from run R6's routed block and was checked on the re-run's. The sign-off command
was not run on any of these databases.

On release 2.2
~~~~~~~~~~~~~~

Run R7 built release 2.2 with the corrected estimate in every stage from global
placement on. Its global-route stage ended at -0.030 ns at 4 endpoints, and the
first ECO round's extraction of the routed block read -0.089 ns at one endpoint,
so the worst slack moved by 0.06 ns between the two (release 2.1's build: from
-0.001 ns to -1.296 ns). The round then sized 51 cells and rerouted 113 nets,
ending at +0.095 ns setup and +0.032 ns hold at the fast corner (from -0.072 ns
at 5 endpoints), and the second round changed nothing. What the rounds still do
is mostly hold at the fast corner on the extracted wires. The two fanout
violations in their reports count antenna diodes, which sign-off does not count
as fanout. The endpoint-by-endpoint table above was not repeated on R7.
