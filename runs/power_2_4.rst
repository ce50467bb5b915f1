Release 2.4: power by register group on release 2.3's layout
------------------------------------------------------------

Release 2.4 gates the clocks of RTL register groups to bring the block under the
power goal. This record measures release 2.3's routed layout, run R13, group by
group with the committed target ``make power-table``, so that the groups can be
ranked against figures taken after release 2.2's synthesis clock gates. The
target runs the bench's workload on the netlist of a database, writes its
activity and the cycles in which each register group changes, and then runs
``flow/measure.tcl`` on that activity. No layout was changed.

What was run
~~~~~~~~~~~~

``R13`` is run R13's build folder, which was read and not written. Every run used
4 threads. The first two started from an empty report folder, and the bad inputs
reused the first run's activity.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - command
     - run time
     - result
   * - ``make power-table THREADS=4 POWER_DB=R13/final.odb
       POWER_SPEF="typical=R13/final/final_typical.spef
       slow=R13/final/final_slow.spef fast=R13/final/final_fast.spef"
       POWER_REPORTS=build/eunice_arq/power_r13``
     - 10 min 45 s (activity 387 s, ``measure.tcl`` 258 s)
     - passed, 36.667 mW
   * - ``make power-table THREADS=4 POWER_DB=R13/grt.odb POWER_SPEF=global_route
       POWER_REPORTS=build/eunice_arq/power_r13_grt``
     - 9 min 46 s (activity 331 s, ``measure.tcl`` 254 s)
     - passed, 37.346 mW
   * - ``make power-table-fails`` with the variables of the first row
     - 1 min 28 s
     - both bad inputs rejected

The activity step (``scripts/power_activity.py``) writes the netlist of the
database without fill cells and lists every register with its output net, its
clock port and the nearest clock gate above it (``scripts/power_netlist.tcl``).
It models the cells from the kit's typical Liberty with Yosys, as
``check-scan-shift`` does, and the SRAMs with the kit's models. The netlist sits
in a module named ``eunice_arq`` that the locked bench instantiates, and that
module counts, for each register group, the clock cycles in which any of the
group's outputs differs from its value at the falling edge before. Verilator
5.046 builds the bench with SAIF tracing of the netlist alone, and the workload
runs with ``+verilator+seed+1 +test=workload +period_ns=8.533``. The step fails
unless the run ends with ``BENCH PASS`` and prints the counters and the three
workload figures, and unless it wrote the SAIF and a count for every group. Both
runs printed the same lines as sign-off's own netlist run in R13::

   counters: BLOCKS_IN 240 RESENDS 36 DROPS 0 GIVEUPS 0 ACKED 240 LOSSES 30 TIMEOUTS 6 SENT 97 83 67 29
   measured over cycles 4160 to 11359: 7200 words accepted, 36 resent packets, 0 aborted
   FIGURE words_per_cycle 1.0000
   FIGURE stall_cycles 0
   FIGURE resend_permille 150

The SAIF covers 111,120.849 ns, as sign-off's run does. ``measure.tcl`` reads it
under ``eunice_arq_tb/dut/core`` with the three corners' Liberty, the functional
SDC and the SPEF of each corner, or with ``POWER_SPEF=global_route`` the global
route's estimate (``estimate_parasitics -global_routing`` with the layer values
of ``flow/wire_rc.tcl``, unscaled at the typical corner). It stops below 95% of
the pins annotated and on a group count that differs from the database's. On
R13's final database 194,094 of 194,956 pins took the workload's activity
(189,825 from the SAIF and 4,269 on the ungated clock tree from its clock). The
bad inputs of ``make power-table-fails`` give::

   Error: measure.tcl, 201 measure: 2.2% of the pins take their activity from
   build/eunice_arq/power_r13/activity/workload.saif under eunice_arq_tb/dut, 95% needed
   Error: measure.tcl, 36 measure: build/checks/none.spef does not exist (MEASURE_SPEF, typical)

Two parts of release 2.1's scratch set-up did not carry over. With the bench's
clock-gate model (``tb/sg13g2_slgcp_1.sv``, an ``always_latch``) Verilator stops
with its internal error in ``V3Localize`` as soon as the netlist is traced. A
wrapper that copies the inputs does not help, and the error needs the gates and
the combinational cells together. The target therefore models the gate with
``scripts/sg13g2_slgcp_1_loop.v``, the same latch written as a continuous
assignment that holds while the clock is high, and the wrapper copies nothing.
Verilator also leaves signals whose names start with an underscore out of a
trace, which took 56% of the pins out of the first SAIF, so the build adds
``--trace-underscore``.

Power by group
~~~~~~~~~~~~~~

.. list-table:: Power by group, typical corner, workload activity (mW)
   :header-rows: 1
   :widths: 22 10 12 12 12 12 14

   * - group
     - cells
     - internal
     - switching
     - total
     - sign-off
     - global route
   * - sequential (flops, lockup latches)
     - 8,794
     - 13.995
     - 0.599
     - 14.600
     - 14.675
     - 14.630
   * - clock network (buffers, gates)
     - 2,711
     - 8.489
     - 6.894
     - 15.385
     - 15.096
     - 15.893
   * - combinational
     - 43,838
     - 1.008
     - 2.860
     - 3.875
     - 3.808
     - 4.015
   * - macros
     - 7
     - 2.805
     - 0.000
     - 2.808
     - 2.821
     - 2.808
   * - total
     - 55,350
     - 26.297
     - 10.353
     - 36.667
     - 36.401
     - 37.346

Leakage is 0.017 mW in all. The sign-off column sums the per-instance table of
R13's sign-off power run by the same classes. Its total is sign-off's
``power_mw`` of 36.40 mW and its clock network the 15.10 mW of R13's figures.

The target reads 0.27 mW (0.7%) more than sign-off, as release 2.1's
measurement did. The Liberty accounts for more than all of it. Sign-off reads
the flow platform's typical Liberty (revision 0.1.3), the target the kit's
(revision 0.1.4, pin capacitances given as ranges). A scratch OpenSTA session on
the same database, SPEF and SAIF with the platform's Liberty, not committed, read
36.282 mW, with the clock network at 15.098 mW, combinational logic at 3.796 mW
and sequential at 14.580 mW. So the Liberty revision adds 0.385 mW of switching
power (0.282 mW on the clock network). Against sign-off that session is 0.12 mW
low, 0.095 mW of it internal power of registers. 832 of the 862 pins without
activity lie on the 416 nets that the SRAM views drive, whose outputs OpenSTA
does not annotate, so the read-data registers see quiet inputs there. The other
30 pins lie on 15 nets and were not traced further.

The global-route estimate of R13's ``grt.odb`` reads 37.346 mW, 0.68 mW (1.9%)
above the routed figure of the same target. Most of it is clock switching
(7.408 against 6.894 mW), and combinational power adds 0.14 mW. The final
database holds 60 cells more, the detailed route's 29 antenna diodes and 31 hold
cells and buffers of the ECO rounds. Its group
table ranks the same first 19 ungated groups in the same order, and the ungated
clock pins and tree read 17.006 mW against 16.756 mW routed.

Registers and their gates
~~~~~~~~~~~~~~~~~~~~~~~~~

A register counts as behind a synthesis gate when the nearest gate above it is
one of ``flow/synth.tcl``'s ``enable_gate_N`` cells, and behind an RTL gate when
that gate is an ``arq_clock_gate`` instance. The clock tree's copies
(``_region_N``, ``_part_N``) count with their gate. Groups are the register
names with bit indices removed.

.. list-table:: Registers by gate, run R13's final database (power in mW)
   :header-rows: 1
   :widths: 60 20 20

   * - registers
     - count
     - power
   * - behind a synthesis gate
     - 1,374
     -
   * - behind an RTL gate
     - 5,339
     -
   * - behind a gate in all
     - 6,713 (76.3%)
     - 4.394
   * - behind no gate
     - 2,081
     - 10.206
   * - clock pins of the ungated registers alone
     -
     - 9.795
   * - clock buffers that serve ungated registers alone (361)
     -
     - 6.961

Of the 277 groups, 105 are behind gates in full, 169 take the clock without any
gate and 3 are split. The groups of release 2.1's table that release 2.2's
synthesis gates already serve are these:

.. list-table:: Groups behind synthesis gates since release 2.2
   :header-rows: 1
   :widths: 50 12 38

   * - group
     - registers
     - gates
   * - ``cfg_link_delay``, ``cfg_timeout_base``, ``cfg_decay_interval``,
       ``cfg_retry_base``
     - 100
     - ``enable_gate_148``
   * - ``u_carrier.rate``, ``block_time``, ``divide_count``
     - 104
     - ``enable_gate_90``, ``_101``, ``_100``, one copy per carrier
   * - ``g_lane[*].u_egress.engine``
     - 64
     - 4, one per lane
   * - ``u_desc.event_seq``, ``event_slot``, ``event_attempt``
     - 92
     - ``enable_gate_106``, one copy per entry
   * - ``u_ackmerge.attempt``
     - 384
     - 96, one per slot

Limits of the figures
~~~~~~~~~~~~~~~~~~~~~

The clock-pin power of a register is its power in the workload with every other
pin held quiet. A clock buffer counts in the tree share when every register
below it is ungated, and its power is split over those registers by the typical
Liberty capacitance of their clock pins. This is a rule of allocation, and the
share that a gate would stop depends on where it sits. The change fraction
counts the clock cycles, out of 13,019 on ``clk_core`` or 2,776 on ``clk_ring``
(the first falling edge starts the count), in which any output of the group
differs from the falling edge before. It is the least share of cycles that a
gate on the whole group must be open in this workload, and an asynchronous reset
counts as a change. The clock-gate model is not the bench's, as said above. No
gate was tried.

Ungated register groups
~~~~~~~~~~~~~~~~~~~~~~~

The 30 ungated groups with the most clock-pin power and tree share, run R13's
final database. Power is in mW, and "changes" is the share of the clock's cycles
in which any register of the group changes. Only ``g_bank[*].u_bank.read_row``
is partly behind a gate. Its 20 registers here are the lanes' ``read_word``
(named after the banks' input), and its other 16, the lanes'
``engine_row_base``, are behind the synthesis gates ``enable_gate_4``, ``_19``,
``_35`` and ``_50``. The update condition is read from ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 7 7 7 8 39

   * - #
     - group
     - flops
     - clock pin
     - tree
     - sum
     - changes
     - update condition in the RTL
   * - 1
     - ``u_cfg.counter``
     - 352
     - 1.721
     - 0.978
     - 2.699
     - 5.73%
     - none, each counter loads ``value + step_q[n]`` every cycle and changes
       only when ``step_q[n] != 0``
   * - 2
     - ``u_ackmerge.pending``
     - 96
     - 0.485
     - 0.377
     - 0.862
     - 0.55%
     - none, loads every cycle and changes only with ``pending_set``, ``clear``
       (``ack_mask`` or ``giveup_valid``), ``alloc`` or ``pend_take``
   * - 3
     - ``u_ackmerge.decide_select``
     - 96
     - 0.480
     - 0.380
     - 0.860
     - 0.54%
     - none, loads ``event_select`` every cycle
   * - 4
     - ``u_ackmerge.busy``
     - 96
     - 0.422
     - 0.428
     - 0.850
     - 3.43%
     - none, loads ``kept | alloc_set`` every cycle and changes only with
       ``alloc`` or a clear of a busy slot (``ack_mask``, ``giveup_valid``)
   * - 5
     - ``u_ackmerge.lost``
     - 96
     - 0.485
     - 0.351
     - 0.836
     - 0.46%
     - none, loads every cycle and changes only with ``lost_hits`` (from
       ``loss_mask``), ``clear``, ``alloc``, ``mark_ready`` or ``loss_accept``
   * - 6
     - ``u_ackmerge.event_select``
     - 96
     - 0.479
     - 0.329
     - 0.808
     - 0.54%
     - none, loads ``slot_bit(1'b1, event_next)`` every cycle and changes only
       when ``event_next`` does
   * - 7
     - ``u_ackmerge.acked``
     - 96
     - 0.485
     - 0.297
     - 0.782
     - 3.36%
     - none, loads ``busy & ack_mask`` every cycle and changes only when
       ``ack_mask`` or ``acked`` is not zero
   * - 8
     - ``u_ackmerge.loss_mask``
     - 96
     - 0.485
     - 0.277
     - 0.763
     - 0.46%
     - none, loads ``loss_spread & ~guard`` every cycle and changes only when
       some ``place_valid[c] && place_loss[c]`` or ``loss_mask`` is not zero
   * - 9
     - ``u_ackmerge.ack_mask``
     - 96
     - 0.485
     - 0.275
     - 0.760
     - 8.29%
     - none, loads ``ack_spread & ~guard`` every cycle and changes only when
       some ``place_valid[c] && !place_loss[c]`` or ``ack_mask`` is not zero
   * - 10
     - ``u_carrier.backlog``
     - 80
     - 0.380
     - 0.255
     - 0.635
     - 56.92%
     - none, loads every cycle and changes only when ``backlog[c] != 0`` or
       ``lane_push[c]``
   * - 11
     - ``timeout_cycles`` (``u_carrier``)
     - 64
     - 0.322
     - 0.221
     - 0.543
     - 0.02%
     - none, loads every cycle from ``cfg_timeout_base`` and ``loss_level[c]``
   * - 12
     - ``u_carrier.block_time_less``
     - 56
     - 0.273
     - 0.182
     - 0.455
     - 0.03%
     - none, loads ``block_time[c] - 1`` every cycle, and ``block_time`` changes
       only at ``divide_count[c] == 1``
   * - 13
     - ``g_bank[*].u_bank.addr_q``
     - 54
     - 0.217
     - 0.158
     - 0.375
     - 58.28%
     - none, loads every cycle; the macro uses it only under ``access_q``, which
       loads ``write | grant_any``
   * - 14
     - ``u_carrier.sts_rate_q``
     - 32
     - 0.153
     - 0.143
     - 0.297
     - 0.03%
     - none, loads ``sts_rate`` every cycle; it is used only with
       ``sts_valid_q[c]``, which loads ``sts_valid[c]``
   * - 15
     - ``u_desc.ram_wdata``
     - 32
     - 0.160
     - 0.096
     - 0.256
     - 8.17%
     - none, every branch loads; data under ``alloc_write || record_step``,
       zero otherwise
   * - 16
     - ``u_desc.now``
     - 32
     - 0.145
     - 0.108
     - 0.252
     - 99.80%
     - none, counts every cycle
   * - 17
     - ``u_desc.check_elapsed``
     - 32
     - 0.139
     - 0.105
     - 0.243
     - 99.79%
     - none, loads ``now - result`` every cycle; read only under
       ``check_valid``, which loads ``result_valid && result_word``
   * - 18
     - ``u_ackmerge.acked_group``
     - 18
     - 0.091
     - 0.060
     - 0.150
     - 3.36%
     - none, loads ``acked_sum`` every cycle and changes only when ``acked`` or
       ``acked_group`` is not zero
   * - 19
     - ``u_cfg.step_q``
     - 17
     - 0.086
     - 0.060
     - 0.146
     - 7.72%
     - none, loads ``count_step`` every cycle
   * - 20
     - ``g_lane[*].u_egress.queue_count``
     - 16
     - 0.072
     - 0.068
     - 0.140
     - 3.66%
     - none, loads every cycle and changes only with ``queue_store`` or
       ``queue_pop``
   * - 21
     - ``g_bank[*].u_bank.read_row`` (partly gated, see above)
     - 20
     - 0.083
     - 0.056
     - 0.139
     - 45.99%
     - ``read_word`` loads 1 on ``engine_load`` and adds ``granted``, so
       ``engine_load || granted``
   * - 22
     - ``u_carrier.loss_level``
     - 16
     - 0.079
     - 0.054
     - 0.133
     - 0.47%
     - none, loads ``level_next`` every cycle and changes only with
       ``level_raise[c]`` or ``decay_tick`` at a level above zero
   * - 23
     - ``u_carrier.decay_count``
     - 16
     - 0.071
     - 0.046
     - 0.117
     - 99.80%
     - none, counts every cycle and clears on ``decay_tick``
   * - 24
     - ``g_lane[*].u_egress.header_pipe``
     - 12
     - 0.060
     - 0.044
     - 0.104
     - 8.11%
     - none, shifts every cycle and clears on ``cancel_after``
   * - 25
     - ``queue_seq`` (``u_carrier``)
     - 12
     - 0.052
     - 0.053
     - 0.104
     - 3.93%
     - none, loads ``push_seq`` every cycle; it is used with ``queue_valid``,
       which loads ``send_new || send_pending``
   * - 26
     - ``g_lane[*].u_egress.inflight``
     - 12
     - 0.054
     - 0.045
     - 0.099
     - 47.70%
     - none, loads ``inflight_after`` every cycle and changes only with
       ``granted`` or ``rdata_valid``
   * - 27
     - ``g_lane[*].u_egress.skid_count``
     - 12
     - 0.052
     - 0.046
     - 0.099
     - 43.51%
     - none, loads every cycle and changes only with ``cancel_after``,
       ``skid_push`` or ``skid_pop``
   * - 28
     - ``u_carrier.event_entry_seq``
     - 12
     - 0.057
     - 0.037
     - 0.093
     - 0.09%
     - none, loads ``timeout_seq`` every cycle; it is compared only for a
       timeout event, which ``timeout_accept`` takes
   * - 29
     - ``g_bank[*].u_bank.lane_q``
     - 12
     - 0.046
     - 0.044
     - 0.090
     - 14.96%
     - none, loads ``grant_lane`` every cycle; used only for a read, under
       ``grant_any`` without ``write``
   * - 30
     - ``bank_rdata_lane`` (``rdata_lane`` of ``arq_bank``)
     - 12
     - 0.046
     - 0.042
     - 0.089
     - 14.96%
     - none, loads ``sample_lane_q`` every cycle; used with ``rdata_valid``,
       which loads ``sample_q``
   * -
     - the 30 groups above
     - 1,689
     - 8.165
     - 5.615
     - 13.779
     -
     -
   * -
     - all 172 ungated groups
     - 2,081
     - 9.795
     - 6.961
     - 16.756
     -
     -

Gating plan
~~~~~~~~~~~

A gate saves about the clock-pin and tree power of its group in the cycles in
which none of the group's flops changes, so the groups are ranked by the sum of
the two columns times the share of quiet cycles. The egress engines
(``engine``, 64 flops behind ``enable_gate_19`` and its copies), the
descriptor's event registers (``u_desc.event_seq`` and ``event_slot``, 76 flops),
``cfg_link_delay``, ``rate`` and ``block_time`` already load on shared enables
behind synthesis gates and are left as they are.

.. list-table:: Ungated groups ranked by the power a gate can save (mW)
   :header-rows: 1
   :widths: 6 40 10 14 16 14

   * - rank
     - group
     - flops
     - pin + tree
     - quiet cycles
     - saving
   * - 1
     - ``u_cfg.counter``
     - 352
     - 2.699
     - 94.27%
     - 2.544
   * - 2
     - ``u_ackmerge.pending``
     - 96
     - 0.862
     - 99.45%
     - 0.857
   * - 3
     - ``u_ackmerge.decide_select``
     - 96
     - 0.860
     - 99.46%
     - 0.855
   * - 4
     - ``u_ackmerge.lost``
     - 96
     - 0.836
     - 99.54%
     - 0.832
   * - 5
     - ``u_ackmerge.busy``
     - 96
     - 0.850
     - 96.57%
     - 0.821
   * - 6
     - ``u_ackmerge.event_select``
     - 96
     - 0.808
     - 99.46%
     - 0.804
   * - 7
     - ``u_ackmerge.loss_mask``
     - 96
     - 0.763
     - 99.54%
     - 0.759
   * - 8
     - ``u_ackmerge.acked``
     - 96
     - 0.782
     - 96.64%
     - 0.756
   * - 9
     - ``u_ackmerge.ack_mask``
     - 96
     - 0.760
     - 91.71%
     - 0.697
   * - 10
     - ``timeout_cycles``
     - 64
     - 0.543
     - 99.98%
     - 0.543
   * - 11
     - ``u_carrier.block_time_less``
     - 56
     - 0.455
     - 99.97%
     - 0.455
   * - 12
     - ``u_carrier.sts_rate_q``
     - 32
     - 0.297
     - 99.97%
     - 0.297
   * - 13
     - ``u_carrier.backlog``
     - 80
     - 0.635
     - 43.08%
     - 0.274
   * - 14
     - ``u_desc.ram_wdata``
     - 32
     - 0.256
     - 91.83%
     - 0.235
   * - 15
     - ``g_bank[*].u_bank.addr_q``
     - 54
     - 0.375
     - 41.72%
     - 0.156

The smallest group of the first gating trial (G1 in the record of release 2.2)
is ``sts_rate_q``, at rank 12. Two groups that G1 left out rank above it,
``decide_select`` and ``event_select``, so release 2.4 gates ranks 1 to 12,
1,272 flops at W = 96. Below rank 12 each group saves less than 0.3 mW before the
cost of its gate and copies, and ``backlog`` and ``addr_q`` change in more than
half of all cycles.

The RTL holds an update condition for the counters (a nonzero step) and for the
ack merge's six per-slot vectors (a placed ack, a mark, a spill, an allocation,
a give-up or a set bit). ``timeout_cycles``, ``block_time_less``, ``sts_rate_q``
and the two decoded event copies load every cycle from values that change in
under 0.6% of cycles, so their enables compare the new value with the held one.
The compares add about 300 cells at synthesis (40,713 cells with G1's groups,
41,012 with all twelve) and switch only when their inputs change. An enable
built from the event slot's own index would need registers that release 2.3's
module does not have, and the sequential equivalence proof, which starts from
any state of the shared registers, fails on it, so the decoded copies compare
their full width instead.

Gating ranks 1 to 12 was estimated from this table at 9.7 mW at most, less the
gates' own power. Trial R14, with G1's ten groups gated alone, gave 29.04 mW at
sign-off, and the record of release 2.4 gives the figures of the release.
