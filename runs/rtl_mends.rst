RTL mends: loss reports, aborts, the hold-off and the file crossing
-------------------------------------------------------------------

Four defects of the RTL of commit e03db30 (release 2.4.1's RTL, and the
derivative's) broke rules of the Eunice-ARQ interface at the ports and in the
configuration crossing. Each is mended at its cause in commit abdb3b8, and each
has a test that fails on e03db30's RTL and passes on the mended one. Both blocks
were then laid out again with the flow as it stood (runs R29 and R30).

.. list-table:: Defects and mends
   :header-rows: 1
   :widths: 16 28 28 28

   * - unit
     - rule and failure
     - cause
     - mend
   * - ``arq_ackmerge``
     - Acks and loss reports: a report sampled on the edge before the one that
       takes word 31 of the block's latest attempt was applied (a needless
       resend, ``LOSSES`` and the carrier's loss level raised).
     - The loss mask stands two edges after the sampling edge and was tested
       against the slot's sent flag as it stood then, which the registered done
       event sets one edge after word 31 is taken.
     - The loss mask leaves out the slots whose sent flag is set on the edge
       that loads it (the decoded done slots that already enable the slot
       gates), so the report meets the flag as it stood after its sampling edge.
   * - ``arq_egress``
     - Egress: with a word waiting in the spare register, an abort sent that
       word first, and with word 31 in the spare register it was not aborted
       at all (the packet completed and counted in ``SENTN``).
     - The abort word was loaded only into an empty spare register, and word
       31 entering the output stage, not reaching the port, blocked the abort.
     - The abort word takes the place of the spare word, and only word 31 on
       ``egrN_tdata`` blocks it. An abort is never deferred, so the
       ``abort_pending`` flops are gone.
   * - ``arq_ring``, ``arq_cfg_core``
     - Resets: a core reset alone inside the hold-off of a joint reset resumed
       from the mirror plus 16 with no hold-off, so acknowledgements from before
       the joint reset released new blocks that were never sent.
     - The file did not carry the hold-off flag, which the ring keeps as
       ``STATUS[17]``.
     - The file carries the ring's copy of the flag, and a first file with it
       set restarts the hold-off and the sequence from ``START_SEQ``.
   * - ``arq_cfg_core``
     - Resets: after a ring reset, ``igr_tready`` could stay low for good when
       ``file_req`` passed the core's synchronizer a cycle before
       ``ring_running``.
     - The core held a captured file only if ``ring_running`` had already
       arrived, and both bits rise on the ring's first edge.
     - A capture seen up to two cycles before ``ring_running`` still holds the
       file.

The first version of the mends (commit 9ba2bd4) registered the four lanes' done
slots again in the ack merge and muxed the abort word into the spare register
and the port register separately. At W = 128 that netlist needed a core of
2,619.84 x 1,629.18 um at the starting utilization, above the frozen outline,
and the floorplan stage stopped. Commit abdb3b8 has the same behaviour at a
smaller cost. Standard-cell area after scan at W = 128:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - cells
     - registers
     - area (um2)
   * - e03db30, before the mends
     - 46,788
     - 9,588
     - 955,481
   * - 9ba2bd4, first mends
     - 47,707
     - 9,619
     - 964,640
   * - abdb3b8
     - 47,084
     - 9,587
     - 958,032

Tests
~~~~~

The testbench and its reference model are locked, so the four tests are kept in
``tb/bench_tests.patch``, which ``make bench-windows`` and ``make bench-faults``
apply to copies of both files. They run as four runs of their own after
design.json's twelve, and sign-off's bench runs the locked files without them.
The patch also corrects the model to the interface's rules on loss reports and
aborts. Nine lines of ``tests/cases/bench_faults.txt`` make the new checks fail
on a bad input.

.. list-table:: The added tests on the RTL before and after the mends (``make bench-windows``, W = 96)
   :header-rows: 1
   :widths: 20 50 30

   * - test
     - e03db30's RTL
     - abdb3b8
   * - ``loss_before_last``
     - fails: "loss report on ack2 sampled on edge T-1, where edge T takes word
       31 of sequence 3 on egr2: the block was resent as attempt 1"
     - passes (T-3 to T-1 ignored, T and T+1 applied)
   * - ``abort_spare_word``
     - fails: "slot reused after an ack with word 6 of sequence 1 on egr3: the
       packet ended with the abort word as word 8"
     - passes
   * - ``holdoff_core_reset``
     - fails: "igr_tready rose 6 cycles after a core reset inside the hold-off
       of a joint reset", "first sequence after a joint reset is 16, START_SEQ
       is 0"
     - passes (``igr_tready`` rises 4,102 cycles after the core reset)
   * - ``file_hold_skew``
     - fails: "ring reset 1 with ring_running a clk_core cycle late into the
       core's synchronizer: igr_tready is 0 158 cycles after the reset"
     - passes in both orders

The whole bench with the added tests passes at W = 96 and 128 on commit eb64e3d
(16 runs each), ``bench-windows-fails`` passes and ``bench-faults`` rejects all
48 bad inputs. The locked bench alone passes every run at both windows on the
mended RTL.

Weaknesses of the tests: ``file_hold_skew`` forces the core's synchronizer input
and so runs only in make's benches (sign-off's bench may not reach inside the
design), with a skew of one cycle, while the mend allows two. The loss level
after ``loss_before_last`` is seen only through the resend and the counters.
``abort_spare_word`` checks where the abort word lands and allows 12 cycles for
it to come. No test resets the core within 16 ``clk_ring`` cycles after the
hold-off ends.

Layout runs
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - run
     - what it was
   * - R29
     - Default block, ``make THREADS=8 final`` from a clean clone of abdb3b8
       (92 minutes, beside R30), then ``make signoff SIGNOFF_ARGS=--record`` on
       commit dd18f78 with that build folder (51 minutes). SIGNOFF FAIL on
       mutants (25 of 30, below), every other group passing or on its pending
       row; ``check-final`` failed on ``clk_core``'s mean arrival, 2.216 /
       1.450 / 1.015 ns against release 2.1's 2.122 / 1.379 / 0.952 ns (+0.094
       against 0.05 ns at slow). The clock root shift of release 2.4.1 added
       about 0.07 ns there, chosen for release 2.4's tree, and this tree needs
       none. Setup +0.195 ns, hold +0.049 ns, power 27.82 mW, 1,080,326 um2.
   * - R30
     - Derivative, ``make LEVEL=eunice_arq_w128 THREADS=8 final`` from a clean
       clone of abdb3b8 (193 minutes, beside R29). Final report setup +0.095
       ns, hold +0.063 / +0.030 ns at slow / fast, 65,837 cells,
       1,211,858 um2.
   * - R31
     - Default block, commit eb64e3d (the final database now follows the ECO
       rounds at both levels) with R29's build folder: the final stage again
       from R29's ``eco.odb``, then ``make signoff SIGNOFF_ARGS=--record``
       (about 75 minutes beside R32 and CI). SIGNOFF FAIL on mutants alone,
       which reads OPEN with the row of commit 5b3c924; every own check and
       bad input passed. ``check-final``: ``clk_core`` mean arrival 2.144 ns
       (+0.022 on release 2.1's), skew 0.514 ns, insertion 2.347 ns. Setup
       +0.195 ns, hold +0.049 ns, power 27.81 mW, 1,080,366 um2.
   * - R32
     - Derivative, commit eb64e3d with R30's build folder (no stage rebuilt),
       ``make LEVEL=eunice_arq_w128 signoff SIGNOFF_ARGS=--record``. SIGNOFF
       FAIL on slack alone: setup -0.063 ns at 4 of 21,145 endpoints, from
       ``sts3_rate[1]`` through two hold delay cells to the gate of
       ``enable_gate_61_part_2``. The input delay stands on the register at the
       mean ``clk_core`` arrival, which sign-off takes as
       ``bank_rdata[297]_reg`` at 2.274 ns and the flow's final report as
       ``count_losses_reg`` at 2.026 ns, where the same path read +0.186 ns.
       Every own check and bad input passed: ``check-final`` reads ``clk_core``
       1.842 to 2.339 ns (skew 0.497 ns) and ``clk_ring`` skew 0.365 ns, within
       every bound that run R25 missed. Hold +0.032 ns, power 29.66 mW, mutants
       pass at W = 128.

The build folders were copied between clones of commits whose flow inputs are
equal, and the stage stamps, which hash their inputs, left every stage before
the final one as it was.

Mutant 28 of the default draw (``rtl/arq_ackmerge.sv``, ``behind[7]`` stuck at 0
in the rotation of ack channel 3) was proved equivalent in release 2.4. At
W = 96 a base 128 or more behind the next sequence leaves the placed field empty
(its first used bit is at least 32), so bit 7 never reaches a used bit, and the
mutant is still equivalent. Its proof now stops at the command's time limit
(patience 4, and 8 in a trial), so it counts as a survivor and the draw scores
25 of 30 against 26. The own proof that stands in for it is recorded under
`Mutant 28: the own equivalence proof`_.
