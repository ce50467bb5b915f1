Release 2.2: where the power and area go
----------------------------------------

Release 2.2 must bring the block to 35.9 mW and 1,013,000 um2 of standard cells
(the goals in ``signoff/eunice_arq.toml``), from release 2.1's 39.88 mW and
1,066,381 um2 in run R6. That is 3.98 mW and 53,381 um2 less. This record takes
release 2.1's final layout apart by class of cell, unit and flow stage, with
power on the same workload as sign-off's figure, and judges each recovery idea
on it. No layout was changed, so every gain below is an estimate.

What was run
~~~~~~~~~~~~

``flow/measure.tcl`` reads one database, the Liberty of the three corners
(``read_views``, the kit's ``sg13g2_stdcell_typ_1p20V_25C.lib`` at typical and
the SRAM views of the macros in the database), ``constraints/func.sdc`` with
propagated clocks, one SPEF for each corner and an activity file, and writes
its tables to ``MEASURE_REPORTS``. The inputs come from the environment:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - variable
     - value for this record (``R6`` is run R6's build folder)
   * - ``MEASURE_DB``
     - ``R6/eunice_arq/fix/final.odb``, release 2.1
   * - ``MEASURE_SPEF``
     - ``typical=``, ``slow=`` and ``fast=`` the sign-off command's own
       extraction, ``R6/signoff/eunice_arq/parasitics/typ_1p20V_25C.spef``,
       ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``
   * - ``MEASURE_ACTIVITY``, ``MEASURE_SCOPE``
     - the workload's SAIF (below), ``eunice_arq_tb/eunice_arq_tb/dut/core``
   * - ``MEASURE_STAGES``
     - R6's ``scan``, ``gpl``, ``stitch``, ``place``, ``cts``, ``grt``,
       ``route``, ``eco_first``, ``eco`` and ``fix/patch`` databases in flow
       order, so that each cell is listed with the stage that made it

The run was ``openroad -no_init -no_splash -threads 3 -exit flow/measure.tcl``
from the project's root and took 4 minutes 43 seconds. With
``MEASURE_SCOPE=eunice_arq_tb/dut`` it stops with exit status 1, as it must::

   measure: 5073 of 200837 pins take the workload's activity (189524 propagated,
   838 unknown, 5073 clock, 5402 input)
   Error: measure.tcl, 186 measure: 2.5% of the pins take their activity from
   .../workload.saif under eunice_arq_tb/dut, 95% needed

Sign-off's 39.88 mW comes from its own run folder
(``R6/signoff/eunice_arq/power``). It runs the bench's workload
(``+test=workload +period_ns=8.533``, Verilator seed 1) on the final netlist
with zero-delay cells, counts each net's changes once per time step over the
whole run (111,120.849 ns, reset included), sets that activity on every pin,
and sums ``sta::instance_power`` over every instance at the typical corner with
the typical SPEF and the SDC's drivers and loads. For this record the same run
was repeated on the netlist written from ``fix/final.odb`` without fill, with
the cells modelled from the kit's Liberty by Yosys (as ``check-scan-shift``
does), the bench's clock-gate model and the kit's SRAM models, in Verilator
5.046 with SAIF tracing. It printed sign-off's counters and figures exactly
(``BLOCKS_IN 240 RESENDS 36``, ``words_per_cycle 1.0000``,
``resend_permille 150``) and ran 111,120.849 ns. Verilator stops with an
internal error (``V3Localize``) when a traced net is also a bench variable that
the bench's clock processes write, so the netlist was wrapped in a module that
copies its inputs, and the trace starts below the wrapper. That simulation set-up
is scratch work and is not committed.

Power
~~~~~

.. list-table:: Power by group, typical corner, workload activity (mW)
   :header-rows: 1
   :widths: 22 10 14 14 12 14 14

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
     - sign-off
   * - sequential (flops, lockup latches)
     - 8,794
     - 17.495
     - 0.866
     - 0.006
     - 18.366
     - 18.430
   * - clock network (buffers, gates)
     - 2,255
     - 8.754
     - 6.655
     - 0.002
     - 15.411
     - 15.164
   * - combinational
     - 48,233
     - 0.937
     - 2.601
     - 0.006
     - 3.544
     - 3.466
   * - macros
     - 7
     - 2.805
     - 0.000
     - 0.002
     - 2.808
     - 2.824
   * - total
     - 59,289
     - 29.990
     - 10.122
     - 0.017
     - 40.129
     - 39.883

The total is 0.25 mW (0.6%) over sign-off's. OpenSTA's ``report_power`` groups
the same session identically. Sign-off reads the flow platform's copy of the
typical Liberty (revision 0.1.3), whose pin capacitances are single values
where the kit's revision 0.1.4 gives ranges. With that copy the same session
reads 39.78 mW (clock 15.166 and combinational 3.466 mW, as sign-off), so the
Liberty revision adds 0.35 mW of switching power. The other 0.10 mW goes the
other way: OpenSTA takes no activity on the 416 nets that the kit's SRAM views
drive (``A_DOUT`` is a ``rising_edge`` output there), so their switching and
the read-data registers' ``D`` pins count as quiet (838 pins), where sign-off's
corrected macro views annotate them. The 5,073 pins of the ungated tree take
their clock's own activity, which the simulation matches within 0.02%. Leakage
is 0.017 mW, so it plays no part.

Units come from the path that synthesis keeps in instance names (``u_*``,
``g_bank[i]``, ``g_lane[i]``). A cell whose name keeps no path is counted with
the nearest named cells that it drives, and a cell that drives several units
equally is ``shared``. Flops with top-level names (1,251, for example the
banks' ``bank_rdata`` read-data registers and the lanes' ``egrN_tdata``
registers) and their logic stand under ``top level``. Clock buffers belong to
the unit of the gate above them.

.. list-table:: Power by unit (mW) and area (um2)
   :header-rows: 1
   :widths: 22 8 11 11 11 13 9 9

   * - unit
     - flops
     - area
     - sequential
     - clock
     - combinational
     - macros
     - total
   * - clock distribution (ungated)
     - 0
     - 22,687
     - 0
     - 13.756
     - 0
     - 0
     - 13.756
   * - ``u_ackmerge``
     - 1,918
     - 242,632
     - 4.071
     - 0.321
     - 0.075
     - 0
     - 4.467
   * - top level
     - 1,251
     - 136,147
     - 2.707
     - 0
     - 0.305
     - 0
     - 3.012
   * - ``g_lane[0..3]``
     - 2,814
     - 311,200
     - 3.049
     - 0.521
     - 1.027
     - 0
     - 4.599
   * - ``g_bank[0..5]``
     - 696
     - 92,197
     - 1.957
     - 0.340
     - 0.566
     - 2.524
     - 5.386
   * - ``u_desc``
     - 569
     - 55,454
     - 1.809
     - 0.019
     - 0.198
     - 0.284
     - 2.310
   * - ``u_cfg``
     - 390
     - 35,724
     - 1.916
     - 0.014
     - 0.004
     - 0
     - 1.935
   * - ``u_carrier``
     - 442
     - 76,557
     - 1.786
     - 0.018
     - 0.085
     - 0
     - 1.889
   * - ``u_ingress``
     - 144
     - 15,083
     - 0.814
     - 0.228
     - 0.329
     - 0
     - 1.371
   * - ``u_ring``
     - 564
     - 53,467
     - 0.243
     - 0.019
     - 0.003
     - 0
     - 0.265
   * - ``shared``, ``u_xbar``, reset synchronizers
     - 4
     - 25,232
     - 0.012
     - 0.174
     - 0.952
     - 0
     - 1.138

Clock gating
~~~~~~~~~~~~

5,723 of the 8,794 registers (65.1%) sit behind one of the RTL's 199 clock
gates (323 ``sg13g2_slgcp_1`` with the copies that the tree makes per region).
The gates are well used: in the workload 172 of them are enabled in under 5% of
their clock's cycles, 21 in 5 to 20% and 6 above, the most being the ingress
fold gate at 55%. The gated registers take 4.12 mW, and the gates with the
trees below them 1.69 mW.

The 3,071 ungated registers take 14.25 mW. With every pin but the clock held
quiet they still take 13.58 mW, and 13.32 mW of it falls in cycles where the
register keeps its value. Each unit's ungated registers keep their value in 87
to 99.9% of cycles. A gate on an RTL register group must open whenever one of
its bits changes, so its enable lies between the busiest bit's change rate and
the sum of all bits' rates. At the sum, the conservative end, gates on all 238
groups would save 10.76 mW of clock-pin power (12.49 mW at the busiest bit's
rate). Behind these registers, 698 clock buffers serve ungated registers alone
and take 10.27 mW, which a gate at the root of their local tree would largely
stop as well.

.. list-table:: Largest ungated register groups (clock-pin power and the conservative saving, mW)
   :header-rows: 1
   :widths: 46 10 14 16 14

   * - group
     - flops
     - clock pin
     - all bits' rate
     - saved
   * - ``u_cfg.counter[*]``
     - 352
     - 1.724
     - 0.122
     - 1.514
   * - ``u_ackmerge`` per-slot vectors (``loss_mask``, ``ack_mask``,
       ``acked``, ``lost``, ``pending``, ``event_select``,
       ``decide_select``, ``busy``)
     - 768
     - 3.804
     - 0.005 to 0.265
     - 3.622
   * - ``timeout_cycles[*]``, ``cfg_link_delay[*]``
     - 128
     - 0.647
     - 0.002
     - 0.647
   * - ``u_carrier.block_time[*]``, ``block_time_less[*]``, ``rate[*]``,
       ``sts_rate_q[*]``
     - 176
     - 0.856
     - 0.001
     - 0.855
   * - ``g_lane[*].u_egress.engine[*]``
     - 64
     - 0.286
     - 0.064
     - 0.268
   * - ``u_desc.event_seq[*]``, ``event_slot[*]``
     - 76
     - 0.351
     - 0.002
     - 0.349
   * - the 20 largest groups together
     - 1,702
     - 8.301
     -
     - 7.206

Some groups change in most cycles and gain little or nothing (``u_desc.now``,
``u_carrier.backlog``, ``g_bank[*].u_bank.addr_q``).

Cells and area
~~~~~~~~~~~~~~

.. list-table:: Cells by class, fill and tap cells left out (area um2, power mW)
   :header-rows: 1
   :widths: 34 12 14 12 12

   * - class
     - cells
     - area
     - share
     - power
   * - flops (``sg13g2_sdfrbpq_1`` and ``_2``)
     - 8,792
     - 558,363
     - 52.4%
     - 18.361
   * - logic
     - 29,332
     - 278,605
     - 26.1%
     - 1.367
   * - data buffers
     - 7,770
     - 77,186
     - 7.2%
     - 1.763
   * - clock buffers (on clock nets)
     - 1,932
     - 56,412
     - 5.3%
     - 14.766
   * - tie cells (``sg13g2_tiehi``, ``sg13g2_tielo``)
     - 5,402
     - 39,206
     - 3.7%
     - 0.001
   * - hold cells (``sg13g2_dlygate4sd3_1``)
     - 1,387
     - 22,649
     - 2.1%
     - 0.223
   * - inverters
     - 4,087
     - 22,551
     - 2.1%
     - 0.190
   * - clock gates
     - 323
     - 9,963
     - 0.9%
     - 0.645
   * - antenna diodes
     - 255
     - 1,388
     - 0.1%
     - 0.000
   * - lockup latches
     - 2
     - 58
     - 0.0%
     - 0.005
   * - standard cells
     - 59,282
     - 1,066,381
     - 100%
     - 37.321

The name prefixes map to the stages as the flow scripts write them, and the
stage databases confirm each mapping:

.. list-table:: Data buffers and hold cells by name and stage
   :header-rows: 1
   :widths: 30 40 10 10 10

   * - name
     - stage
     - cells
     - um2
     - mW
   * - ``placeN``
     - global placement, timing-driven repair that ``global_placement`` keeps
     - 6,757
     - 63,530
     - 1.183
   * - ``inputN``, ``outputN``
     - placement, ``buffer_ports``
     - 589
     - 5,343
     - 0.288
   * - ``wireN``, ``fanoutN``, ``load_slewN``, ``rebufferN``
     - ``repair_design`` and ``repair_timing`` in global placement (4),
       placement (75), global route (263) and the ECO rounds (19)
     - 361
     - 7,471
     - 0.274
   * - ``max_capN``, ``eco_electricalN``
     - global route, ECO electrical buffer
     - 2
     - 69
     - 0.005
   * - ``patch_drive_N``
     - release 2.1's patch stage (long wires to the patched cones)
     - 45
     - 653
     - 0.009
   * - ``scan_out_buffer_N``, synthesis ``_N_``
     - scan stitching, synthesis pass-through buffers
     - 16
     - 120
     - 0.003
   * - ``holdN``
     - ``repair_timing -hold``: clock tree 1,204, global route 58, ECO 7
     - 1,269
     - 20,722
     - 0.210
   * - ``scan_hold_cts_N``, ``scan_hold_grt_N``
     - scan hops' cells at ``SCD`` (``repair_scan_hold``)
     - 87
     - 1,421
     - 0.008
   * - ``shift_hold_cts_N``, ``shift_hold_grt_N``
     - shift-mode endpoints (``repair_endpoint_hold``)
     - 31
     - 506
     - 0.005

The clock cells are all from the clock-tree stage (``clock_local_*``,
``clk_core_*``, ``clock_pad_*``, ``ring_delay_*``, ``sram_clock_*``,
``clock_split_*``, ``clock_slew*`` and the tree builder's ``clkbuf_*`` of
``clk_ring``), but for two ``clock_slew_grt_*`` buffers. The tie cells are the
placement stage's ``repair_tie_fanout`` (named after their load), three
``patch_tie_*`` and two ``scan_lockup_tie_*``.

Every tie cell drives exactly one pin: 4,038 drive the ``RESET_B`` of a
register or lockup latch without reset, 1,352 a macro's BIST, mask or delay
pin, and 12 a buffer or a ``D`` pin. The load is 5.8 um
away at the median, 35 um at the 90th percentile and 77 um at most. Gathering
the loads in 40 um squares, at most 8 to a cell, leaves 1,090 tie cells.

The data buffers form 2,705 trees driving 43,532 loads. Sign-off holds every
net to a fanout of 8 on IHP, and that alone needs 4,961 buffers. The largest
trees are ``scan_en`` (1,543 buffers, 1,303 needed for 9,129 loads, 14,390 um2,
no power in ``func``), the core reset after its ``test_mode`` multiplexer (682,
597 needed), the ring reset (90, 81) and four ``check_slot`` registers of the
ack merge (about 200). The other 2,809 buffers repair slew, long wires or setup.

.. list-table:: Clock network by part (power mW, slew at the pins driven, slow corner)
   :header-rows: 1
   :widths: 26 10 10 10 12 32

   * - part
     - cells
     - um2
     - power
     - worst slew
     - cells
   * - local trees
     - 1,454
     - 41,328
     - 9.894
     - 0.202 ns
     - 1,131 ``buf_8`` leaves, 323 ``buf_16`` (243 beside gates)
   * - ``clk_core`` port, trunk, H-tree and taps
     - 84
     - 3,810
     - 3.048
     - 0.354 ns
     - ``buf_16``
   * - balancing delays (``clock_pad``, ``ring_delay``, SRAM delay)
     - 180
     - 3,153
     - 1.528
     - 0.159 ns
     - 130 ``buf_4``, 24 ``buf_2``, 20 ``buf_16``, 6 ``buf_8``
   * - clock gates
     - 323
     - 9,963
     - 0.645
     - 0.262 ns
     - ``slgcp_1``
   * - ``clk_ring`` tree
     - 183
     - 7,386
     - 0.224
     - 0.126 ns
     - ``buf_16``, ``buf_8``
   * - SRAM clock buffers, slew and fanout repair, other
     - 31
     - 733
     - 0.071
     - 0.176 ns
     -

Of the 1,131 leaf ``sg13g2_buf_8``, 1,116 drive every load at under 0.08 ns at
the slow corner, and so do 263 of the 323 ``sg13g2_buf_16`` in the local trees.
The internal power of those leaves is 4.21 mW. Liberty's energy per transition
halves from ``sg13g2_buf_8`` to ``sg13g2_buf_4``.

Transitions and capacitance
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner with the slow SPEF, with ``scan_en`` and ``test_mode`` free
so that their trees have slews, against release 2.2's SDC limits:

.. list-table:: Worst transition and capacitance by class of net
   :header-rows: 1
   :widths: 18 9 10 9 10 26 18

   * - class
     - nets
     - limit
     - pins over
     - worst
     - at
     - worst load over Liberty's limit
   * - clock network
     - 2,257
     - 0.15 ns
     - 192 (28 nets)
     - 0.354 ns
     - ``clock_pad_128/A``
     - 0.13
   * - ``scan_en`` tree
     - 1,544
     - 1.5 ns
     - 2 (1 net)
     - 1.538 ns
     - ``u_carrier.g_divider[1]`` gate ``SCE``
     - 0.77
   * - ``test_mode``
     - 1
     - 1.5 ns
     - 0
     - 0.244 ns
     - reset multiplexers
     - 0.00
   * - SRAM outputs
     - 416
     - 1.5 ns
     - 0
     - 0.185 ns
     - descriptor ``A_DOUT[6]``
     - 0.80
   * - tie nets
     - 5,402
     - 1.5 ns
     - 0
     - 0.006 ns
     -
     - 0.00
   * - data
     - 50,139
     - 1.5 ns
     - 1,000 (243 nets)
     - 2.354 ns
     - lane 3's ``rdata[10]`` from a crossbar ``nand3_1``
     - 0.99

No net is over Liberty's capacitance. The slowest data nets are crossbar
``nand3_1`` outputs, ``placeN`` buffers at the end of long runs, smallest-size
gates (``nor2_1``, ``o21ai_1``) on long loads, clock-gate enables and the
write-bus registers' outputs. The clock pins over 0.15 ns are
on H-tree runs, balancing delays, gate outputs and slew repair buffers.

Hold cells
~~~~~~~~~~

Each chain of hold cells was timed at the fast corner in ``func`` and, after
``constraints/shift.sdc``, in ``shift``. A chain needs as many of its cells as
its hold slack without them, less 0.03 ns, calls for.

.. list-table:: Hold cells by endpoint (cells each mode needs)
   :header-rows: 1
   :widths: 40 10 10 10 10 10

   * - endpoint
     - cells
     - func
     - shift
     - either
     - spare
   * - SRAM inputs (``holdN``)
     - 960
     - 929
     - 929
     - 929
     - 31
   * - input-port buffers and a few load buffers (``holdN``)
     - 303
     - 302
     - 257
     - 302
     - 1
   * - scan hops at ``SCD`` (``scan_hold_*`` and 2 ``holdN``)
     - 89
     - 27
     - 26
     - 27
     - 62
   * - shift-mode endpoints (``shift_hold_*``)
     - 31
     - 4
     - 3
     - 7
     - 24
   * - functional ``D`` pins (``holdN``)
     - 4
     - 0
     - 0
     - 0
     - 4

The SRAM inputs need about two cells each because the macros' Liberty asks
0.3 to 0.4 ns of hold at the fast corner on ``A_ADDR`` and ``A_DIN``, against
0.12 ns from a register's clock to its output. On the descriptor's
``A_DIN[21]``, for example, the hold time is 0.328 ns, the macro's clock comes
0.08 ns after its input register's, and the slack is 0.232 ns with both cells. These paths have about 7 ns of
setup slack. The input ports need theirs because the ack and status registers
sit behind gates and are clocked about 0.2 ns after the mean arrival that the
ports' zero minimum delay counts from. The scan hops and shift-mode endpoints,
120 cells, are a small part, and 86 of them are spare.

Recovery plan
~~~~~~~~~~~~~

Gains are against R6. A measured figure comes from the tables above and holds
if the change leaves the rest of the layout as it is. An estimate rests on the
assumption given with it and needs a trial.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 46

   * - idea
     - table says
     - um2
     - mW
     - basis
   * - tie cells shared within a fanout of 8 and 40 um
     - confirmed
     - -31,300
     - 0
     - Measured. The 5,402 ties with one load each become 1,090. The figure is
       on R6's placement, which the new placement will move a little.
   * - repair buffers traced to their cause
     - partly
     - -5,000
     - -0.1
     - Estimate. The fanout limit of 8 needs 4,961 of the 7,770. The other
       2,809 (25,500 um2, 0.6 mW) repair slew, long wires and setup after
       timing-driven placement kept 6,757 buffers of its own. A fifth of them is
       assumed to go with one repair pass after placement and planned
       ``scan_en`` and reset trees.
   * - hold cells from shift mode or scan order
     - rejected
     - -2,000
     - 0
     - Measured. Shift mode and the scan hops account for 120 of the 1,387
       cells. All 122 spare cells may go, 86 of them shift and scan cells.
   * - sizing down cells with slack after routing
     - confirmed, small
     - -5,400
     - under 0.1
     - Measured. 373 cells sit above their family's smallest size with at
       least 1.0 ns of setup slack (649 cells and 7,637 um2 at any slack). Their
       power was not measured.
   * - clock buffers sized to the slew limit
     - confirmed
     - -15,800
     - -2.6
     - Estimate. 1,116 leaf ``buf_8`` under 0.08 ns become ``buf_4`` (-10,100
       um2, half of their 4.21 mW internal power), and 263 local ``buf_16``
       under 0.08 ns become ``buf_8`` (-5,700 um2, -0.5 mW). Their slews must
       then be checked against 0.15 ns.
   * - fewer balancing delays
     - confirmed
     - -2,600
     - -1.3
     - Estimate. The 180 balancing cells take 1.53 mW. One delay at the root,
       which finding P2's hold on the mean arrival needs anyway, replaces most
       of the branch pads.
   * - clock gates deeper in the tree
     - rejected
     - 0
     - 0
     - Measured. The gates with the trees below them take 1.69 mW in all. The
       clock power is in the ungated trees (10.27 mW), which RTL gating reaches.
   * - RTL clock gating of registers clocked for nothing
     - confirmed, largest
     - +2,500
     - about -9
     - Estimate. Gates on the 20 largest groups save 7.2 mW of clock-pin power
       at the conservative enable, and half of their 5.7 mW share of the
       ungated trees is assumed to stop too, less 0.3 mW for the new gates. The
       area is for about 30 gate cells with their drive buffers, less the
       enable multiplexers that they replace, which were not measured.
   * - SRAM input registers clocked after the macro clock
     - added
     - up to -15,700
     - -0.15
     - Upper bound, measured. It takes about 0.3 ns of useful skew, which the
       0.6 ns register skew budget and the SRAM clock's 0.256 ns window to its
       read registers must allow.
   * - port registers clocked at the mean arrival
     - added
     - up to -4,600
     - -0.06
     - Upper bound, measured (279 cells behind input-port buffers). The port
       budgets of finding P2 decide whether it is possible.
   * - release 2.2's transition limits
     - cost
     - +2,500
     - small
     - Estimate. 243 data nets, 28 clock nets and one ``scan_en`` net are over
       the limits, and each takes one size up or one buffer.
   * - planned rows, the two added rows left out
     -
     - -57,100
     - -13.0
     - 5.4% of the area and 33% of the power, where the goals need 5% and 10%.

Without RTL gating the clock-tree rows give 3.9 mW, just short of the 3.98 mW
needed, so the power goal rests on gating the largest groups. The area goal
holds only if most planned rows deliver, and the two added hold rows (up to
20,300 um2) are the reserve. Flops are half of the area, and 4,036 of them have
no reset, about half of those in the egress queues and skid buffers. Moving that
storage is an RTL change of another size and is not planned.

Not checked
~~~~~~~~~~~

No change was tried on a layout. The unit of a cell without a path in its name
follows the cells that it drives, which is a rule, not the RTL's hierarchy.
A hold chain's need ignores the load that removing a cell takes off its driver.
The clock skews of the hold paths are the timer's and were not traced by hand
beyond the one path quoted. The SRAMs' read-data activity is missing from the
power (0.10 mW, above). The workload simulation that made the SAIF is not part
of the repository.
