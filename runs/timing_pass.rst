Timing pass and first full sign-off
-----------------------------------

Sign-off of run M10
~~~~~~~~~~~~~~~~~~~

Run M10's final database and GDS went through the whole sign-off command
(``signoff run`` with ``-j 4``, 36 minutes, most of it the DRC deck with the extra
rules in tiles). The verdict was ``SIGNOFF FAIL``: drc and gatesim passed under
pending rows that said they had not yet run, which the command counts as a
failure, and the record file did not exist yet. Every layout, logic, power and
LVS group passed. Timing, the clock tree and the electrical rules failed::

   fail setup/func/slow_1p08V_125C: -3.1414 ns (at least 0), g_bank[5].u_bank.rdata_valid_reg/Q
        to egr2_tdata[13]_reg/D; 223 of 16958 endpoints miss, by 84.37 ns in all
   fail hold/shift/slow_1p08V_125C: -2.5514 ns (at least 0), file_req_reg/Q to u_cfg.u_sync.meta[1]_reg/D;
        130 of 16956 endpoints miss
   fail slew/func/typ_1p20V_25C: 781.65 ps (at most 150), g_bank[5].u_bank.u_sram.wdata[28]_reg/CLK;
        462 of 8134 pins over
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.88225 ns (at most 0.5), u_ackmerge.ack_base_q[0]_reg/CLK
   fail fanout/func/slow_1p08V_125C: 61 pins over; worst split28726/X 32 (at most 8)

The sign-off corners explain most of the gap to the flow's own -2.316 ns. The
extraction rules are nominal, and the command times the slow corner at 12% more
capacitance and the fast corner at 12% less. The flow's final stage had used the
nominal figures at both.

Causes and fixes
~~~~~~~~~~~~~~~~

The worst setup paths were logic that the floorplan stretches over long wires.
The RTL got four timing stages: a register per lane at the east end of the
read-data channel (the crossbar had been combinational), a one-hot copy of the
ack merge's deciding slot a cycle ahead, clock-gate enables made from registers
only, and the next slot's bank and row held in ingress registers. Latency grew
from 6 to 7 cycles against the limit of 8 (commit 4bce66d). The lane's read
request to the bank arbiters and the grant back (-0.37 ns in M10) was left as it
is, because registering ``read_row`` does not break that loop.

The clock tree had three faults. Placement's repair had left 420 buffers on the
gated clock nets, and the tree builder stops at a buffer, so up to 28 clock pins
hung on one ``split`` cell and 1,727 delay buffers balanced the rest, 16 of them in
series at the ``clk_core`` root. In ``shift`` both clocks come from one tester
edge, but ``clk_ring`` arrived 2.9 ns before ``clk_core``, and no stage repaired
hold in ``shift``. A clock-tree trial on M10's placement (C5) removed those
buffers before the tree, split clock nets over 8 loads, buffered far clock pins,
delayed the ``clk_ring`` root to ``clk_core``'s mean arrival and repaired hold with
``shift.sdc`` loaded.

.. list-table:: Clock tree trial C5 against M10, own measurement with one corner a session
   :header-rows: 1

   * - figure
     - M10, clock tree
     - C5, clock tree
     - M10, global route
     - C5, global route
   * - setup, slow (ns)
     - -0.129
     - +0.042
     - -3.341
     - -0.466
   * - hold in ``shift``, slow / fast (ns)
     - -2.40 / -1.26
     - -0.14 / -0.00
     - -2.54 / -1.21
     - -0.11 / -0.24
   * - clock-pin slew at typical
     - 597 ps
     - 368 ps
     - 832 ps
     - 893 ps
   * - largest clock-net fanout
     - 16
     - 8
     - 32
     - 8
   * - ``clk_core`` port registers from the mean, slow (ns)
     - 0.79
     - 0.31
     - 0.95
     - 0.37

Both global-route columns use the Metal5 capacitance that the global-route stage
now sets (below), so M10 reads worse there than in its own run. The clock-pin
slew at global route came from a leaf buffer 440 um from its four registers, which
the placement estimate had read as short. The global-route stage now measures
clock pins again.

The global-route estimate was optimistic. On M10's routed database, nets over
50 fF had 25% more capacitance after extraction than the estimate gave. The
platform's Metal5 figure is half of Metal4's, and with Metal5 at Metal4's figure
the estimate came within 8% on those nets and within 0.05 ns of the extracted
WNS. The same test showed that ``repair_design`` skips nets held by case analysis,
which left the ``scan_en`` tree with slews of up to 3 ns. Both stages now free
``scan_en`` around ``repair_design``.

The new eco stage repairs the routed block on its own extraction at the
specification's corners and reroutes the changed nets. Trial E1 ran it on M10's
routed database:

.. list-table:: ECO trial E1 on M10, slow corner at x1.12 capacitance, fast at x0.88
   :header-rows: 1

   * - figure
     - M10 routed
     - after the ECO
   * - setup WNS / TNS, slow (ns, endpoints)
     - -3.291 / -127.1 (306)
     - -0.432 / -4.9 (31)
   * - hold, slow / fast (ns)
     - -0.097 / -0.142
     - -0.072 / -0.092
   * - slew / capacitance / fanout violations
     - 234 / 131 / 73
     - 28 / 9 / 63
   * - router markers, antenna nets
     - 0, 0
     - 0, 0

E1 took 45 minutes at 4 threads, of which four detailed routes took 6 to 9
minutes each (one after the repair and one for each antenna round). Most of its
remaining fanout violations were the clock buffers that C5 removes.

Run M11: frozen RTL
~~~~~~~~~~~~~~~~~~~

Run M11 took the frozen RTL (commit 4bce66d) and the frozen outline through the
new flow, from synthesis to GDS, at 8 threads from the clock tree on. It used the
flow of commit 2a607f7 with the fix of the clock-pin slew pass at global route
(that pass stopped on a held clock net, ``ODB-0372``), and the SRAM clock hook
without its delay chain.

.. list-table:: Run M11, stage reports (two corners a session; eco and final at the specification's corners)
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns, endpoints)
     - hold slow / fast (ns)
     - other
   * - clock tree
     - +0.021 / 0
     - +0.038 / +0.028
     - 61,178 cells, 59.0%
   * - global route
     - -1.735 / -163.4 (168)
     - -0.936 / -0.447
     - no overflow, 25 clock pins over 150 ps
   * - detailed route
     -
     -
     - 0 router markers, 3 antenna nets (20 minutes)
   * - eco, before
     - -1.634 / -122.4 (359)
     - -0.261 / -0.220
     - 30 slew, 17 capacitance, 6 fanout violations
   * - eco, after
     - -1.112 / -2.6 (8)
     - +0.053 / +0.029
     - 4 slew, 5 capacitance, 2 fanout violations, 0 markers, 0 antenna nets (15 minutes)

The SRAM clock hook left bank 0's clock 0.76 ns early and bank 2's 0.35 ns late
at the slow corner. The global-route stage lost 1.2 ns after its last setup
repair. Each detailed placement in that stage moved a cell about 220 um, and the
clock-pin slew pass put its buffers halfway between a leaf buffer and a far
register, where the halfway point can fall on a macro. The slew pass now puts
each buffer beside its register. The ECO took most of the loss back.

The eight endpoints that still missed after the ECO were two lane owner checks
(``check_slot`` to ``check_attempt_equal``, -1.11 and -0.76 ns), three SRAM read
paths of banks 4 and 5 (up to -0.16 ns), ``scan_in[0]`` into the ``clk_ring``
reset synchronizer under the crossing bound of 8.533 ns (-0.44 ns, through the
delay cells that hold repair in ``shift`` put on that scan input), and two paths
under 0.04 ns.
