Derivative eunice_arq_w128: function groups at W = 128
------------------------------------------------------

The derivative ``eunice_arq_w128`` is release 2.4.1's RTL at ``BLOCK_WINDOW`` =
128, read through its top copy ``designs/eunice_arq_w128/eunice_arq.sv``, and
checked against the locked bench. These runs cover the sign-off groups that need
only the sources (lock, design, bench, coverage and mutants) and the faults
group. Every run used signoff 1.6d on the sources of commit 6b48471, whose
``rtl/``, ``tb/`` and fault patches are those of 8fdc109, and the inputs listed
in each run's ``report.json`` match those files. Each run is named below by its
``--out`` folder under ``build/signoff/``.

.. code-block:: text

   signoff run signoff/eunice_arq_w128.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/eunice_arq_w128.function
   signoff run signoff/eunice_arq_w128.toml -j 4 --only design --out build/signoff/eunice_arq_w128.design
   signoff run signoff/eunice_arq_w128.toml -j 4 --only faults --out build/signoff/eunice_arq_w128.faults
   signoff run signoff/eunice_arq.toml -j 4 --only bench --out build/signoff/eunice_arq.bench
   signoff run signoff/eunice_arq_w128.toml -j 4 --only bench --out build/signoff/eunice_arq_w128.bench

The last two give the bench's run times at W = 96 and W = 128 under the same
conditions. The machine was shared with place-and-route runs throughout.

Results
~~~~~~~

The function run took 9 min 56 s and ended SIGNOFF FAIL on the design group
alone, with four groups passing.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  design       13 of 14 items passed, 4 s
           fail files: 1 named files do not exist: flow/eunice_arq_w128.tcl
   PASS  bench        16 of 16 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  mutants      2 of 2 items passed, 595 s
   figures: bench_words_per_cycle=1 bench_stall_cycles=0 bench_resend_permille=154 bench_latency_cycles=7

The design and faults runs that followed each ended SIGNOFF PARTIAL, since each
ran one group.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  faults       4 of 4 items passed, 336 s

The design item failed in the function run only because
``flow/eunice_arq_w128.tcl``, which the design file names, was written after
that run had started. The design group run on its own afterwards passed every
item.

.. list-table:: Figures at W = 128 against the default block
   :header-rows: 1
   :widths: 30 16 27 27

   * - figure
     - limit
     - W = 128 (``eunice_arq_w128.function``)
     - W = 96 (``eunice_arq.bench``)
   * - words per cycle (workload)
     - at least 1.0
     - 1.0000
     - 1.0000
   * - stall cycles (workload)
     - at most 0
     - 0
     - 0
   * - resends per thousand (workload)
     - at least 125
     - 154
     - 150
   * - latency, cycles
     - at most 8
     - 7
     - 7
   * - bench run time, sum of the twelve runs at one thread
     - under 40 s
     - 31.35 s (32.41 s in ``eunice_arq_w128.bench``)
     - 21.97 s
   * - lines covered
     - 90%
     - 1084 of 1084
     - not run
   * - branches covered
     - 90%
     - 438 of 438
     - not run
   * - mutants, all modules
     - 26 of 30
     - 26 of 30 (86.7%)
     - not run (26 of 30 in release 2.4)
   * - mutants, control logic
     - 14 of 20
     - 18 of 20 (90%)
     - not run (19 of 20 in release 2.4)
   * - planted faults caught
     - every one
     - 4 of 4 (``eunice_arq_w128.faults``)
     - not run (4 of 4 in R18's release run)

Coverage noted 7 points in constant functions, or in code that constants switch
off, which are not counted.

Bench run time
~~~~~~~~~~~~~~

The times are each run's CPU time from the Verilator line at the end of its log,
and their sum is the command's ``rtl_simulation_s``. The function run ran its
bench at 8 jobs beside the coverage build. ``eunice_arq_w128.bench`` repeats the
bench at 4 jobs, as ``eunice_arq.bench`` did at W = 96. The cycle counts are
``clk_core`` cycles from the bench's ``SIGNOFF clock`` line, equal in both runs
at W = 128.

.. list-table:: Bench runs, seconds of CPU
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - run
     - W = 96 (``eunice_arq.bench``)
     - W = 128 (``eunice_arq_w128.function``)
     - W = 128 (``eunice_arq_w128.bench``)
     - cycles at W = 96
     - cycles at W = 128
   * - ``test=workload``
     - 0.306
     - 0.320
     - 0.266
     - 13,020
     - 13,076
   * - ``test=latency,new_before_resend``
     - 1.042
     - 0.937
     - 1.201
     - 46,778
     - 46,783
   * - ``test=wrap,bank_round_robin``
     - 1.036
     - 1.470
     - 1.477
     - 43,475
     - 55,038
   * - ``test=giveup,send_time,deep_retry``
     - 1.493
     - 1.989
     - 1.928
     - 78,105
     - 85,820
   * - ``test=stall,queue_edge,rate_bits``
     - 1.534
     - 1.302
     - 1.842
     - 79,865
     - 82,532
   * - ``test=loss``
     - 1.415
     - 1.706
     - 1.699
     - 66,055
     - 73,620
   * - ``test=roundtrip,overwrite``
     - 1.447
     - 2.110
     - 1.795
     - 68,503
     - 77,652
   * - ``test=collide,loss_reuse,abort_lanes,base_wrap_4,timeout_carriers``
     - 2.946
     - 4.320
     - 4.481
     - 146,952
     - 204,810
   * - ``test=ring,report_meets_timeout,link_bits,base_wrap_1``
     - 2.916
     - 4.199
     - 4.733
     - 140,378
     - 197,223
   * - ``test=core_reset,reset_order``
     - 1.930
     - 3.148
     - 3.043
     - 135,489
     - 135,498
   * - ``test=ring_reset,timeout_bits,base_wrap_2``
     - 2.839
     - 4.343
     - 4.228
     - 168,116
     - 216,702
   * - ``test=joint_reset,config_transfer,held_clock_lanes,base_wrap_3,base_wrap_5``
     - 3.065
     - 5.505
     - 5.714
     - 188,223
     - 268,216
   * - sum
     - 21.969
     - 31.349
     - 32.407
     -
     -

The bench takes 43% more time at W = 128 (47% in the repeat at 4 jobs) and stays
8.65 s under the 40 s that the command asks for (7.59 s in the repeat). The
growth is in the five runs that hold a ``base_wrap`` part or cross the whole
window. ``joint_reset`` (+2.44 s), ``ring_reset`` (+1.50 s), ``collide`` (+1.37
s) and ``ring`` (+1.28 s) simulate 29% to 42% more cycles, and ``wrap`` 27% more.
``core_reset`` simulates the same number of cycles and still took 1.6 times as
long in both runs at W = 128. Why its cost per cycle grew more than the other
runs' was not established. ``roundtrip``, ``giveup`` and ``loss`` grew by 0.3 to
0.7 s. ``latency`` and ``stall`` moved by less than the difference between the
two runs at W = 128, and ``workload`` is unchanged.

Planted faults
~~~~~~~~~~~~~~

Each patch changes a file of ``rtl/`` that the derivative reads (none touches the
top), and the command's clean copy passed the bench at W = 128 (16 of 16, 171 s).
Every bench log of the group reports a block window of 128.

.. list-table:: Faults group (``eunice_arq_w128.faults``)
   :header-rows: 1
   :widths: 18 16 24 42

   * - fault
     - file patched
     - failing runs
     - first error of the run that the command names
   * - ``mark_prev_stuck``
     - ``arq_carrier.sv``
     - ``ring``
     - ``sequence 4 was sent 4 times, so the loss level of carrier 0 rose more
       than once per loss report or timeout``
   * - ``timeout_bit_stuck``
     - ``arq_desc.sv``
     - ``wrap`` (named), ``collide``, ``core_reset``, ``giveup``,
       ``joint_reset``, ``loss``, ``ring_reset``
     - ``sequence 4080 attempt 1 on lane 3 has no loss report or timeout behind
       it``
   * - ``bank_fixed_priority``
     - ``arq_bank.sv``
     - ``wrap`` (named), ``giveup``, ``joint_reset``, ``stall``
     - ``bank 0 served egr0 where round robin after egr0 gives egr1, at word 7``
   * - ``resend_before_new``
     - ``arq_carrier.sv``
     - ``latency``
     - ``sequence 9 showed word 0 at 44640, expected 44602, and the resend of
       sequence 8 at 44602, although the resend was due in the cycle of the new
       block's event``

Mutants
~~~~~~~

The default draw at W = 128 has 56 mutants. Its verdicts are copied unchanged
from the function run's ``mutants/mutants.csv`` into
``runs/mutant_draws/w128_default.csv``. 51 of them make the same change as a
mutant of release 2.4's default draw (``runs/mutant_draws/default_2_4.csv``), and
each of those has the same verdict. Mutant 5 (``'~write'`` stuck at 1 in bank 7's
SRAM model) was set aside by the command's rule for a RAM's idle pins, and
mutant 24 was proved equivalent, so the draw over all modules holds 32 mutants
to judge 30. Mutants 99, 103, 104 and 112 of the control draw were proved
equivalent.

.. code-block:: text

   all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

Both bars are met. Five survivors are those of release 2.4's default draw, and
one is new.

.. list-table:: Survivors at W = 128
   :header-rows: 1
   :widths: 8 34 58

   * - mutant
     - place and change
     - why the locked bench misses it
   * - 3
     - ``rtl/arq_carrier.sv:296``, ``u_carrier.timeout_cycles[38]`` (carrier 2,
       bit 6) stuck at 1 in the load enable ``timeout_cycles != timeout_next``
     - Where the register already holds bit 6 set, nothing changes. Where the
       new value has bit 6 clear, the register loads, at worst the value it
       holds, so only its clock gate opens more often. The register keeps a wrong
       value only when carrier 2's timeout rises in bit 6 alone and no other of
       the 64 bits changes in that cycle. By the loss-level table this happens
       only at a ``TIMEOUT_BASE`` of 256, when carrier 2 decays from level 8 to
       7 (128 to 192 cycles) while the other timeouts hold, and it then stays at
       128 until another timeout bit changes. A ``TIMEOUT_BASE`` write changes every
       carrier's timeout and always loads, and the bench measures bit 6 through
       such writes with the levels held at 0 or 1. No test was found that decays
       a carrier from level 8 at a base of 256. Release 2.4's record gives only
       the case of the gate. This reason comes from reading the RTL and the bench,
       not from a trace.
   * - 15
     - ``rtl/arq_sram_256x32.sv:10``, ``u_desc.ram_wdata[27]`` stuck at 0 at the
       descriptor macro's ``A_DIN``
     - Bit 27 is 0 in every first descriptor word and is set in a send time only
       after 2^27 ``clk_core`` cycles (1.15 s). The longest bench run takes about
       2.3 ms. The window does not enter this path, so the reason recorded for
       the default block holds.
   * - 22
     - ``rtl/arq_desc.sv:140``, ``u_desc.scan_inflight[1]`` inverted in
       ``event_count + scan_inflight``, the scan credit
     - With no timeout event waiting, the credit is the same for every count of
       reads in flight (0 to 3). With one event waiting, the scan holds back a
       read at one in flight or starts one more at three, which moves a scan
       visit by a few cycles. The default block's record (Mutants and coverage,
       section Survivors) showed at W = 96, with a monitor that is not kept,
       that at most one event waits. That measurement was not repeated at W =
       128, so the reason is not established here.
   * - 29
     - ``rtl/arq_desc.sv:268``, ``u_desc.check_elapsed`` never reset
     - The register loads in every cycle and is read only through
       ``check_valid``, which is reset and stays low for several cycles after a
       reset ends. No input sequence shows it. This comes from reading the RTL.
       The command's proof did not decide it.
   * - control 97
     - ``rtl/arq_carrier.sv:137``, carrier 1's ``start`` stuck at 0 as the
       condition of the ``block_time`` load
     - As recorded for release 2.3's bench (Release 2.3: the bench for the mutant
       draws). It differs only when a new rate arrives as the previous division
       finishes, and the interface does not say which rate is followed then. The
       carrier unit does not depend on the window.
   * - control 106
     - ``rtl/arq_pick.sv:36``, ``u_ackmerge.u_pending_pick.valid[91]`` stuck at 0
     - New at W = 128. Node 91 of the resend queue's pick tree covers slots 108
       to 111 in the half that holds the requests at or after the window base.
       The same slots stay in the other half, which holds every request, so a
       pending resend in them still leaves. It leaves later than the interface
       requires (the pending block nearest the window base first) only when the
       base is at or below its slot and another resend waits at the same time in
       a slot above 111 or below the base. The bench bounds each resend's delay
       and checks that it is sent, and no check compares the order of resends
       that wait together.
       This comes from reading the RTL and the bench. Whether any run has two
       resends waiting with one in slots 108 to 111 was not traced. At W = 96
       these slots do not exist and the node is always 0, so the same change
       would do nothing there.

Not run
~~~~~~~

- Gate-level simulation and every group that needs a layout. The derivative's
  flow had no final database at the time of these runs.
- The coverage and mutant groups at W = 96, whose figures above come from
  release 2.4's records. The bench at W = 96 was run here only for its times.
- Mutant draws at seeds 1, 2 and 4 at W = 128.
- ``--record``, and any run of the command's record or goals groups.
- A trace of survivors 3, 22 and 106 in a development build.

Run D2: the crossbar per channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At W = 128 each lane's and-or read-data tree of ``arq_xbar`` is built as two
halves, the even banks and the odd banks, joined at the lane register
(``g_channel_halves``). The reason is floorplan trial W1 of the derivative, in
which 256 bank read-data nets crossed the macro rows to crossbar gates placed in
the other channel (Derivative eunice_arq_w128: trial netlist, outline and
floorplan). At W = 96 and 112 the module elaborates as before. Run D2 is the set
of checks below on release 2.4.1's sources with that change, in a clean working
tree of commit 4832540 with the patch applied, at 3 threads on a shared machine.
``make equiv-gating-fails`` ran later on the same sources with the window field
described at the end of this section.

.. list-table::
   :header-rows: 1
   :widths: 42 14 44

   * - check
     - time
     - result
   * - ``make synth`` (default block), ``cmp`` with run R18's ``synth.v``
     - 38 s
     - identical (41,012 cells, 8,792 registers)
   * - ``make equiv-gating``
     - 853 s
     - PASS, 8 proofs; ``arq_xbar`` at 96, 112 and 128 (268 partitions each,
       42 to 44 s), ``arq_ackmerge`` at the three windows, ``arq_carrier``,
       ``arq_cfg_core``
   * - ``make equiv-gating-fails``
     - 11 min
     - 5 of 5 wrong edits rejected at their register, the new one in the odd
       half at W = 128 at ``arq_xbar.g_lane.0.stored.0``
   * - ``make ci-function`` (W = 96)
     - 670 s
     - design 14/14, bench 16/16, coverage 1084/1084 lines and 438/438
       branches, mutants 26/30 and 19/20
   * - ``make LEVEL=eunice_arq_w128 ci-function``
     - 840 s
     - design 14/14, bench 16/16, coverage 1090/1090 lines and 438/438
       branches, mutants 26/30 and 18/20
   * - ``make bench-windows``, ``make check-xprop``
     - 198 s, 2 s
     - PASS, 12 of 12 runs at W = 112 and at W = 128; no control output unknown

Both function runs ended SIGNOFF PARTIAL with four groups passing, because the
command's lock group reads the locked limits beside the working tree and found
none in that location (N/A). The lock group was run again on a copy of the same
files where they could be found, and passed 3 of 3 at both levels. The bench
figures are unchanged at both windows (1.0 word a cycle, no stall, 150 and 154
resends per thousand, latency 7), and every run's ``clk_core`` cycle count
equals the earlier records. The bench took 17.27 s at W = 96 and 25.12 s at W =
128 (CPU time on a shared machine, so the fall from run D1 is not a speed-up).

The draw at W = 96 and its verdicts equal run R18's. At W = 128 the draw holds
56 mutants, 55 of them the same changes as run D1's with the same verdicts under
new numbers. One caught mutant left the draw (a clock gate's ``clk_in`` stuck at
1) and one entered it, bit 47 of the ``even_data`` term of lane 3 inverted, which
``test=workload`` catches. The survivors are the six of run D1 (3, 15, 22, 29,
control 97 and control 106 there, numbered 4, 15, 23, 30, 97 and 106 in D2), with
the reasons given above. The six lines of coverage that W = 128 adds are the
halves.

The mutant test of the equivalence check only proves a module at its first
window, where ``arq_xbar`` builds one tree, so the list of wrong edits gained an
optional window field, and the edit in the odd half is proved at W = 128.
