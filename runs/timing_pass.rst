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

Run R1: make signoff from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R1 was ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=6`` on a
fresh clone of commit a1b80e4 whose ``build`` folder was an empty directory. It
rebuilt the frozen RTL from synthesis to GDS with the SRAM clock delay chain and
one ECO round, then ran the whole sign-off command and the project's own checks.
The flow took 71 minutes (clock tree 10, global route 12, detailed route 21, ECO
21), the sign-off command 48 minutes.

.. list-table:: Run R1, stage reports (two corners a session; eco and final at the specification's corners)
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns, endpoints)
     - hold slow / fast (ns)
     - other
   * - clock tree
     - +0.048 / 0
     - +0.031 / +0.028
     - 61,100 cells, 59.0%; SRAM clocks -0.12 to +0.02 ns from their read registers
   * - global route
     - -0.817 / -2.4 (6)
     - -0.438 / -0.453
     - no overflow, 22 clock pins over 150 ps
   * - detailed route
     -
     -
     - 0 router markers, 0 antenna nets
   * - eco, before
     - -1.335 / -143.6 (399)
     - -0.073 / -0.068
     - 24 slew, 22 capacitance, 5 fanout violations
   * - eco, after
     - -1.044 / -17.8 (84)
     - +0.066 / +0.026
     - 8 slew, 14 capacitance, 6 fanout violations (antenna diodes counted)

The sign-off command's own lines for what failed::

   fail setup/func/slow_1p08V_125C: -0.88311 ns (at least 0), next_slot[4]_reg/Q to
        u_ackmerge.base_slot[1]_reg/D; 31 of 18279 endpoints miss, by 9.835 ns in all
   fail hold/shift/slow_1p08V_125C: -0.2011 ns (at least 0), scan_in[0] to u_ring_reset.meta_reg/SCD;
        1 of 18277 endpoints miss, by 0.2011 ns in all
   fail slew/func/typ_1p20V_25C: 299.76 ps (at most 150), g_bank[5].u_bank.u_sram.wdata[31]_reg/CLK;
        10 of 8790 pins over
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.55949 ns (at most 0.5),
        g_bank[0].u_bank.wbus_bank[2]_reg/CLK at 4.014, mean 3.454; 27 of 818 port registers over
   fail slew/func/slow_1p08V_125C: 8 pins over; worst g_bank[5].u_bank.u_sram.u_macro/A_DIN[16]
        1.771 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 14 pins over; worst g_bank[5].u_bank.u_wdata_gate.u_gate/GCLK
        342.5 fF (at most 300)
   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN eunice_arq (not signed off): 24 passed; open: mutants, slack, clocks, electrical;
        not applicable: lock, frozen, rebuilt, levels, faults, record

Everything else passed, among it drc (862 rules of the main and extra decks, 0
markers, 48 minutes), lvs, gatesim, equiv, power (45.38 mW on the workload at the
typical corner), ir (0.168% on VDD), routing, antenna, crossings, sdc,
constrained and exceptions. The lock check printed N/A because the clone had no
locked copy beside it, as in CI. The record check wrote ``runs/signoff.csv``.

The project's own checks then ran. The scan shift simulation passed through all
eight chains of the final netlist (2,262 shifts), the four-state reset simulation
and the withdrawn-shape check passed, and ``check-final`` failed on the clock tree
budget::

   FAIL skew clk_core func slow: 2.543 ns at 8086 registers (arrival 3.049 to 5.592, mean 3.453), limit 0.600
   FAIL insertion clk_core func slow: latest arrival 5.592 ns at a register or SRAM clock pin, limit 2.560
   FAIL insertion clk_ring func slow: latest arrival 4.635 ns at a register or SRAM clock pin, limit 2.560
   FAIL sram clock func slow: g_bank\[4\].u_bank.u_sram.u_macro: pin 3.220 ns, 64 read-data registers
        at 3.513 ns, offset -0.293, limit 0.256

Its density, pin, outline and TopMetal2 parts passed (regions at 27.3, 51.5,
50.8 and 49.3% after all repairs). Last, ``check-final-fails`` stopped, because
one of its expected lines had been written for the outline before the freeze
(``width 1.578``). The pattern was corrected, and ``check-final-fails`` and
``check-scan-shift-fails`` were run again on R1's database. The first then needed
a typical-corner SPEF for its clock-slew fault (the slow one stands in), and the
second a chain trace that searches breadth first, since on the final netlist a
flop output also feeds functional buffers. After those fixes every bad input was
rejected as expected: the layout faults, a TopMetal2 shape in the GDS, the clock
faults, a missing SPEF, a missing database, a chain that skips a flop and an open
chain. The whole ``make signoff`` took 126 minutes and
ended with exit status 2.

The worst setup paths start at ``next_slot`` in ingress and end in the ack
merge's ``base_slot`` and window flags, through weak cells on long wires
(``fanout30587``, an ``sg13g2_buf_1`` at 1.03 ns, and an ``sg13g2_nor2_2`` at
1.07 ns). The ECO repaired on wire-load estimates for the cells that it added
and stopped while 84 endpoints still missed, so the eco stage now runs two rounds
and repair no longer uses ``sg13g2_buf_1`` (commits 96d65c9 and 08c6146, run M12).
The one hold miss in ``shift`` is the scan input of chain 0 into the ``clk_ring``
reset synchronizer. Hold repair in ``shift`` and setup repair in ``func`` fight
over it: in ``func`` the same pin is under the 8.533 ns crossing bound, counted
from the ``clk_core`` mean arrival, and the ECO's setup repair removed the delay
cell that the ``shift`` pass had put there. The slew and capacitance misses and
the clock-pin slew misses all sit at bank 5, the northern row's right macro,
whose write-data registers and their gated clock tree are placed far from its
pins.

Trial M12, stopped at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run M12 started from global placement with repair buffers from ``sg13g2_buf_2``
up and with the clock-pin slew buffers placed beside their registers instead of
halfway to their drivers. Placement reached +0.173 ns with ideal clocks. At the
clock tree, 71 clock pins stayed over 150 ps (10 in R1): a leaf buffer then
drove one long wire to each far register's own buffer, and its other sinks
slowed with it. At global route the hold repair met -1.18 ns at 231 endpoints,
the worst at bank 5's write-data registers, whose clocks had come later, and it
had not finished after 30 minutes. The run was stopped there, and the slew
buffers went back to the halfway placement. The other two changes (no
``sg13g2_buf_1`` in repair, two ECO rounds) stay, and trial E2 below tries the
second on R1's routed database.

Trial E2, two ECO rounds on R1's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial E2 ran the eco stage of the later flow (repair without ``sg13g2_buf_1``)
twice on R1's routed database, at 8 threads. The second round first stopped on
scan-hop delay cells named as the first round's (commit 4fb6029 names them by
round) and was run again with a round name of its own.

.. list-table:: Trial E2, each round's own extraction at the specification's corners
   :header-rows: 1

   * - figure
     - R1 routed
     - after round 1
     - after round 2
   * - setup WNS / TNS, slow (ns, endpoints)
     - -1.335 / -143.6 (399)
     - -0.312 / -7.3 (72)
     - -0.237 / -0.5 (3)
   * - hold, slow / fast (ns)
     - -0.073 / -0.068
     - -0.365 / -0.056
     - +0.057 / +0.031
   * - slew / capacitance / fanout violations
     - 24 / 22 / 5
     - 5 / 13 / 4
     - 5 / 12 / 2

R1's own single round, without the ``sg13g2_buf_1`` ban, had reached -1.044 ns
(84 endpoints) from the same database. The sign-off command's timing groups on
E2's final database (``--only slack,clocks,electrical``, parasitics of its own)
read::

   fail setup/func/slow_1p08V_125C: -0.18248 ns (at least 0), g_bank[5].u_bank.u_sram.u_macro/A_DOUT[20]
        to bank_rdata[340]_reg/D; 3 of 18279 endpoints miss, by 0.355 ns in all
   fail hold/shift/slow_1p08V_125C: -0.18553 ns (at least 0), scan_in[0] to u_ring_reset.meta_reg/SCD
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.55868 ns (at most 0.5)
   fail slew/func/typ_1p20V_25C: 296.66 ps (at most 150), g_bank[5].u_bank.u_sram.wdata[31]_reg/CLK

The three setup misses left are SRAM read paths of banks 4 and 5 in the northern
row, whose read-data registers stand away from the macro pins. Func hold passes
at every corner. The clock and electrical misses are R1's, since the ECO does not
touch the clock tree or bank 5's write path. E2 is a trial: its routed database
came from R1's flow (commit a1b80e4), which still allowed ``sg13g2_buf_1`` before
the ECO, and no GDS, DRC or LVS was run on it.
