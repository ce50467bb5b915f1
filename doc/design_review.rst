===========================
Eunice-ARQ design review
===========================

The plan was reviewed twice before design work, by reading the requirements and
the plan and working concrete cases through it. The first review covered ordinary
operation, limits, errors and mode changes, and the budgets, and gave findings R1
to R12. The second review gave cases S1 to S6 against the revised plan. Each
finding below has its failing case, its severity, the fix made to the plan or the
reason for none, and the test or run that covers it. The Eunice-ARQ
specification and the Eunice-ARQ interface state the plan as fixed.

In the last column, each entry names the test or run that covers it. An entry
that has run and passed says so and names the run, and any other entry is
marked "planned". The bench runs named ``test=...`` pass under the sign-off
command's bench check, which runs at the default block window of 96. R1 and S3
fail only at a window of 96 or 112, so that check covers them at 96. S5 fails
only at 112, which ``make bench-windows`` covers (Eunice-ARQ specification,
section Verification). That target passed all twelve runs at 112 and 128
(Eunice-ARQ runs, section Mutants and coverage).

Some rules and structures were fixed after the second review. A third review
read only the requirements and the specification as they stood after these
changes, and gave cases T1 to T5:

* the resend queue as a pending mask, the exclusion of carriers with a full lane
  queue from the pick, and the rule that only a new owner of the slot or a later
  attempt aborts a packet in flight
* the block window of 96 and the floorplan of six banks on the southern core
  edge
* the header word built by the lane instead of stored, the combinational
  crossbar, the spare output word of each lane, the second placement stage of the
  ack merge and the extra register stages of the counters and the carrier
  decision

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With the slot taken as the sequence modulo 96 or 112, sequences 0 to 63
       reuse the slots of 4032 to 4095 only 64 blocks later, and an ack from 4080
       clears slots of live blocks.
     - serious
     - A slot counter advances with the sequence, and ack bits are placed by
       their distance from the window base sequence, added to the base slot.
     - pipeline model (``make model``), passed. ``test=wrap`` at ``W`` = 96,
       passed. ``test=wrap`` at 112 (``make bench-windows``, Mutants and
       coverage), passed.
   * - R2
     - A block given up at its retry limit stayed in the state, the base stuck on
       it, and a routine ack released the block that had since taken a reused
       slot.
     - serious
     - Drop and give-up clears enter the recurrence beside the ack masks, and
       allocation drops the block at the base to keep at most ``W`` outstanding.
     - message model (``make model``) and ``test=giveup``, passed
   * - R3
     - At a block boundary the CRC word of one block and the first words of the
       next need the same cycles, so one write bus falls two words behind every
       block and would have to stall ingress.
     - serious
     - Two 64-bit write buses, used by consecutive blocks in turn.
     - ``test=workload`` (no stall cycle) and ``test=collide``, passed. A second
       write to one bank in a cycle is seen only through the payload and CRC
       checks, because the sign-off bench is built without assertions.
   * - R4
     - Queue entries named only a slot, so after a drop and reuse a lane sent the
       new block's words under the old header and wrote the old retry count into
       the new descriptor.
     - serious
     - Entries carry sequence and attempt and are checked against the slot's owner
       before the read and before the descriptor write. A packet whose slot
       gets a new owner mid-packet ends with the abort word.
     - message model (``make model``) and ``test=stall``, passed
   * - R5
     - The send time was written at send only, so a resend waiting behind a slow
       lane timed out again and was queued twice, and a block behind a stalled
       carrier was never re-picked.
     - serious
     - Send time and a queued flag are written when a block is queued, and a block
       that times out while queued is re-picked on another carrier.
     - ``test=workload`` and ``test=stall``, passed. The ack merge's assertion
       that no block is queued twice for one attempt is not checked there,
       because the sign-off bench is built without assertions.
   * - R6
     - A reset of one domain alone left the core's configuration and the ring's
       register file different, and a ring reset during a transfer could leave the
       core with a cleared word.
     - serious
     - The whole file is sent again after either reset, ``igr_tready`` stays low
       until the core holds it, and the transfer word has no reset.
     - ``test=core_reset`` and ``test=ring_reset``, passed
   * - R7
     - A core reset alone restarted the sequence at zero, so acks for blocks sent
       before it fell inside the new window and released new blocks unsent.
     - serious
     - A core reset alone resumes from the ring's mirror of the next sequence plus
       16. Only a joint reset starts from ``START_SEQ``.
     - ``test=core_reset``, passed
   * - R8
     - The east region held about 22,500 cells and the descriptor macro at about
       76% local density, while the west region sat at 26%.
     - serious
     - West region of about 150 um, array shifted west, east region of about
       600 um, descriptor macro north of the right column, no region planned above
       about 55%.
     - run M2, placement (region densities 27.4% to 42.7%, limit 55%) and run
       P3, global route (no overflow), passed
   * - R9
     - Starting utilization was taken before scan insertion, which adds about
       86,000 um2 and gives 54.6% instead of 52%.
     - minor
     - Starting utilization is taken on the scan-inserted netlist.
     - floorplan check (``make check-floorplan``), passed. Run M2 starts at
       51.98%.
   * - R10
     - A resend read that met an ingress write on its bank waited up to 32 cycles
       mid-packet, about one resend in four.
     - minor
     - A lane starts a block only when its bank is not due for an ingress write
       within 32 cycles. A read stretched by ``egrN_tready`` can still pause, and
       the interface says so.
     - ``test=workload`` (gaps inside packets measured) and ``test=collide``,
       passed
   * - R11
     - With a fixed slot per sequence, a second resend is impossible above a
       16.4 us round trip, where slots from a free mask could still resend.
     - serious (as reported)
     - No change. Placing ack bits into freely taken slots needs a sequence match
       at every entry, about 46,000 cells for four channels. The first resend
       still covers any round trip under ``W`` x 256 ns (24.6 us at ``W`` = 96),
       as the specification states.
     - ``test=roundtrip`` (block lost twice, drop counted and reported), passed
   * - R12
     - The limits plan 62,000 cells against an estimate of 31,000, so the size
       check passes up to 93,000.
     - minor
     - No change. The limit is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. The block window holds the count
       near the estimate, and the fixed outline bounds the area.
     - run S2, synthesis sweep: 40,805 cells at ``W`` = 96, the window nearest
       the estimate

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - With ingress idle, the lane start rule held back blocks in the next bank to
       be written, so they were never resent.
     - serious
     - The start rule applies only in a cycle that follows an accepted ingress
       word. While ingress pauses, even inside a block, a lane starts at once.
     - ``test=loss`` (idle-ingress resend), passed
   * - S2
     - The timeout scan skipped every queued block, including those stuck behind a
       stalled carrier that it was meant to re-pick.
     - serious
     - The scan skips only blocks in the resend queue. Blocks on a lane queue time
       out and are re-picked.
     - ``test=stall``, passed
   * - S3
     - At ``W`` = 96 or 112, an ack whose ``base_seq`` lay before the window base
       was placed with an unsigned distance and released the wrong blocks.
     - serious
     - The distance from the window base is taken as a signed 12-bit value, and
       only bits that fall on outstanding blocks are applied.
     - pipeline model (``make model``), passed. ``test=wrap`` at ``W`` = 96,
       passed. ``test=wrap`` at 112 (``make bench-windows``, Mutants and
       coverage), passed.
   * - S4
     - Nothing defined how the far end reports a lost block, so loss-driven resends
       had no input.
     - serious
     - ``status[0]`` = 1 marks an ack word as a loss report, and a path from the
       ack merge to the carrier unit queues the resends.
     - message model (``make model``) and ``test=loss``, passed
   * - S5
     - At ``W`` = 112 (seven banks), banks 6 and 0 both sit on the even write bus,
       so two consecutive blocks needed the same bus.
     - serious
     - The bus is chosen by slot parity, and each bank has a two-to-one bus select.
     - ``test=workload`` at ``W`` = 112 (``make bench-windows``, Mutants and
       coverage), passed
   * - S6
     - After a joint reset the sequence restarted, and acks still in flight from
       before the reset could release new blocks.
     - serious
     - Ingress and acks are held off for 4096 ``clk_core`` cycles after the core
       holds the file, longer than the covered round trip.
     - ``test=joint_reset``, passed

Third review
============

None of the five cases showed a fault of the RTL. Each was read against the RTL
and the outcome was found to be unstated or misstated in the specification or the
interface, which now state it. The directed runs in the last column hold the RTL
to that statement at the ports. The sign-off command's bench check allows twelve
runs, so each of them follows an existing test in the same run (``+test=`` takes a
list, and each test starts from its own joint reset); they pass under ``signoff
run --only design,bench,coverage`` on the RTL of commit 4bce66d.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - A ring reset, then a core reset alone within 16 ``clk_ring`` cycles, or a
       core reset in any cycle of a mirror copy, could restart the core from a
       lost or torn mirror and reuse sequences whose acks are in flight.
     - serious
     - No RTL change. A core reset whose first file carries an invalid mirror is
       handled as a joint reset, and the copy words are held in flops without
       reset while their request is high. The interface (section Resets) said
       that a core reset within 16 ``clk_ring`` cycles of a ring reset is always
       joint, which the RTL does not do; it now allows both outcomes.
     - ``test=reset_order`` (run with ``core_reset``), passed
   * - T2
     - A burst of three resends to the one carrier with free entries could push a
       ninth entry into its lane queue, since the carrier pick is registered.
     - serious
     - No RTL change. A push goes to the registered pick only if that lane's
       queue is not full in the push cycle, and a new block goes ahead of a
       staged resend. The specification (section Lanes) now says so.
     - ``test=queue_edge`` (run with ``stall``), passed
   * - T3
     - A loss report held back until a later completion could resend the next
       owner of the slot.
     - serious
     - No RTL change. A report is applied only if the latest attempt has already
       been sent to its end, and is otherwise discarded. The specification
       (section Ack merge recurrence) now says so.
     - ``test=loss_reuse`` (run with ``collide``), passed
   * - T4
     - The base block of a full window could be resent from a slot that ingress
       was already overwriting.
     - serious
     - No RTL change. The slot changes owner at the first payload word, and the
       lanes see it before the first row write reaches the macro. The
       specification (section Slots, banks and write buses) now gives the cycles.
     - ``test=overwrite`` (run with ``roundtrip``), passed. At every offset tried the base block's resend never started, so only the variant with ingress idle reaches the abort
   * - T5
     - The specification said both that the send time is written at queueing and
       that a completed send is recorded in the descriptor, and gave no
       arbitration of the descriptor port.
     - moderate
     - No RTL change. The descriptor is written at allocation and queueing only,
       and its port serves allocation, queueing records and scan reads in that
       order. The specification (section Lanes) now says so.
     - ``test=send_time`` (run with ``giveup``), passed. The resend showed 3,020 cycles after the last payload word, the first send having ended 1,840 cycles after it

Release 2.2 plan
================

The plan for release 2.2 recovers area and power in a new implementation of
release 2.1's RTL at release 2.1's outline and pins, with transition limits in
the constraints. It was reviewed by reading only, in one part: budgets, limits
and mode changes. The review gave cases P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - #
     - failing case
     - severity
     - fix in the plan
     - covered by
   * - P1
     - A clock transition limit of 0.3 ns at the slow corner is looser than the
       0.15 ns that register clock pins are built to, and a tree built to it
       (about 0.195 ns at typical) fails the sign-off clock-pin slew limit of
       150 ps at typical.
     - serious
     - Both SDCs set 0.15 ns on every pin of the clock network and 1.5 ns on data
       pins. The slow corner binds.
     - Run R12: sign-off electrical and clocks passed, and the clock slew part
       of ``make check-final`` passed (0.137 ns at worst at the slow corner). Runs R7 (2 pins, 0.265 ns) and R10 (one
       pin, 0.154 ns) had failed it
   * - P2
     - A shorter clock tree moves the mean register arrival that every port
       budget counts from (release 2.1: 2.068 ns at the slow corner in the views).
       Sign-off re-centres on the new tree and passes, while every boundary path
       at the top moves. The smallest model margin in release 2.1 is 0.145 ns.
     - serious
     - Each clock's mean register arrival, and the views' minimum and maximum
       clock paths, stay within 0.05 ns of release 2.1's at each corner. Each
       tree is brought up to the reference with buffers at its root.
     - Run R12: the arrival part of ``make check-final`` passed at every corner (``clk_core`` -0.007 ns at the slow corner) and the
       clock-path part of ``make check-views`` passed (largest move -0.038 ns,
       ``clk_core`` minimum at the slow corner); run R7 had failed both
       (``clk_core`` +0.058 ns and +0.159 ns). Figures before and after in the
       integration notes
   * - P3
     - Both modes hold ``scan_en`` and ``test_mode`` by case analysis, so sign-off
       never sees their nets, and a stripped ``scan_en`` tree would pass.
       Release 2.1 had two ``scan_en`` pins at 1.538 ns.
     - serious
     - An own check lifts the case analysis and holds those nets to 1.5 ns and
       Liberty's capacitance at the slow corner. It was seen failing on a copy
       with the ``scan_en`` buffers removed.
     - Runs R7 and R12: the test-net part of ``make check-final`` passed
       (``scan_en`` at most 1.053 ns in R12)
   * - P4
     - Once the 2.1 bench is locked as files, ``signoff lock`` fails on the v2.0
       and v2.1 commits, whose ``tb/`` holds the 2.0 bench.
     - minor
     - The bench is locked before the job. The README says that older releases
       rebuild their databases and views from their commits, that their sign-off
       stands on runs R5 and R6, and that their lock check now fails.
     - README
   * - P5
     - A DEF of release 2.1's final database as frozen start carries its netlist
       and routing, which is not committed. Rebuilding 2.1 in the record run
       needs 2.0's stages, which are gone once the patches are folded, and a kept
       ``make eco-source`` would apply the RTL patch twice.
     - serious
     - The frozen start is a committed DEF with only the die area, rows and pins,
       written once by ``flow/frozen_start.tcl`` from release 2.1's final
       database. The patches and their make targets are gone from the sources.
     - The sign-off frozen group cannot read a start without cells (a pending
       row says so), so ``make check-frame`` compares the die, core and pins;
       it passed on the final layouts of runs R7 and R12

Bench job plan
==============

The plan for the bench job adds tests for the gaps that mutant draws showed,
ahead of the clock gating of the register groups that the recovery table names,
with release 2.2's design unchanged. It was reviewed by reading only, in one
part: limits, errors and mode changes, and budgets. The review gave cases B1 to
B5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - #
     - failing case
     - severity
     - fix in the plan
     - covered by
   * - B1
     - Two ack channels report one block lost a cycle apart. The ack merge folds
       the second report into the one still offered, so the carrier unit never
       decides the slot twice, and with ``mark_prev`` stuck at 0 the port still
       shows one resend with the right attempt. Such a test passes with the
       fault.
     - serious
     - The loss report meets the block's own timeout, with its offset swept
       across the scan's visit period, and the run fails if the two decisions
       never met. The resend, loss and timeout counters read through the ring
       rise once each per block, and the loss level once.
     - ``report_meets_timeout`` in the ring run, and the planted fault
       ``mark_prev_stuck`` failing the bench in the faults group of run R13
   * - B2
     - A timeout takes effect within 4 x W cycles plus the lane's start, so
       stuck low bits fall inside the window. Each timeout raises the loss level,
       so after a few the expected value is the base less a quarter or halved,
       and a check against the written value fails falsely. Walking 16 bits on
       one carrier after another runs past the watchdog.
     - serious
     - Expected values from the loss-level table with the decay interval holding
       the level, passes at each step, carriers side by side, and the bits under
       the window claimed only by a differential measurement.
     - ``timeout_bits`` and ``timeout_carriers``, the planted fault
       ``timeout_bit_stuck`` in the faults group of run R13, and the mutant
       draws at four seeds (Bench for the mutant draws)
   * - B3
     - Power is taken from the run named workload. A test appended to it changes
       its activity, and ``power_mw`` moves past the record's tolerance.
     - serious
     - No test joins the workload run.
     - Run R13: power and the other recorded figures within the record's
       tolerance of run R12's
   * - B4
     - ``make bench-windows`` kept only runs whose plusargs were a bare
       ``+test=``, so a run with further plusargs was skipped without a message
       while the target passed.
     - serious
     - New tests join as names inside ``+test=``, and bench-windows fails when it
       runs fewer runs than design.json lists.
     - ``make bench-windows`` now runs every listed run with its whole plusargs
       and counts them; ``make bench-windows-fails`` shows the count failing on a
       one-run list. Both run in CI
   * - B5
     - The command draws no chosen mutant, and G1's compare does not exist in
       release 2.2, so the two mutants cannot be run as mutants.
     - serious
     - Each is a patch that plants it in a copy of rtl/, with a ``[[fault]]``
       entry that must fail the bench. G1's case aims at the timeout path of
       release 2.2.
     - The faults group of the sign-off command in run R13

Release 2.4 plan
================

The plan for release 2.4 gates the clocks of RTL register groups for power, in a
new implementation at release 2.2's outline and pins against release 2.3's
locked bench. It was reviewed by reading only, in one part: ordinary operation,
limits and mode changes, and budgets. The review gave cases K1 to K5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - #
     - failing case
     - severity
     - fix in the plan
     - covered by
   * - K1
     - The views' clock paths are held to release 2.1's, which came from models
       without derates. Models with the constraints' 5% early and late derates
       read about 0.1 ns wider, so check-views fails with nothing changed, and a
       top level that derates the block's arcs itself would derate them twice.
     - serious
     - The set without derates is written as before and carries the hold to
       release 2.1's clock paths. A derated set in both modes is written beside
       it, and the integration notes say which set the top reads and that a
       derated set is never derated again.
     - ``check-views`` on release 2.4's views, which holds each derated model
       to its own model without derates times the derates, and
       ``check-views-fails`` with a derated model that lacks its derates and a
       missing shift model; on release 2.4 (run R16) the derated checks passed
       and the clock paths failed, and on release 2.4.1 (run R18) every part
       passed
   * - K2
     - A frozen start taken from release 2.2's final layout is a netlist and a
       routed database, which the repository does not hold, and a file outside
       it is absent in the record run's empty build folder.
     - serious
     - The frozen group keeps the frame start and its ``tool:`` row, and
       ``make check-frame`` stands in.
     - ``make check-frame`` in ``make signoff`` of release 2.4's record run
   * - K3
     - The power table of release 2.2 was measured on release 2.1's layout,
       before the synthesis clock gates, so it counted groups that are now
       gated and ranked the rest against inflated figures, and its activity run
       was not committed.
     - serious
     - The table is measured afresh on release 2.3's layout by a committed make
       target that runs the activity itself, gated groups are marked and left
       out, and the gated set is the first trial's groups plus every group that
       ranks above the smallest of them.
     - ``make power-table`` and the table with its gating plan in the run
       records (Release 2.4: power by register group on release 2.3's layout),
       and the power group of release 2.4's record run
   * - K4
     - The four-state reset simulation runs on the RTL only, and a synthesis
       clock gate whose enable is unknown after reset exists only in the
       netlist.
     - minor
     - The simulation also runs on the final netlist with the kit's cell and
       SRAM models, watching every gated clock, with a bad input.
     - ``make check-xprop-netlist`` in ``make signoff-own`` and
       ``check-xprop-netlist-fails`` with one gate's enable left undriven
   * - K5
     - The gated groups load every cycle, so their gates replace no hold
       multiplexer, and the gates, their copies and the enables add area and
       cells while the plan counted the job as an attempt on area.
     - minor
     - Area and cells are reported as a cost against release 2.3, whose figures
       stay the best of their rows, and the job is not an attempt on area.
     - The README's table of release 2.3 against release 2.4 and the pending
       rows of area and cell count

Derivative plan
===============

The plan for the derivative ``eunice_arq_w128`` hardens the same RTL at the
planned window of 128, with eight bank macros and the descriptor macro, as a
flat block with its own outline and sign-off level. It was reviewed by reading
only, in one part: ordinary operation, limits and mode changes, and budgets. The
review gave cases D1 to D5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - #
     - failing case
     - severity
     - fix in the plan
     - covered by
   * - D1
     - Views named ``eunice_arq_w128`` match no RTL module. A chip's design file
       that instantiates the block's RTL without a parameter beside such a
       macro either fails to elaborate or simulates the 96-block top against
       the 128-block layout. The stream-out step and the command's DRC and LVS
       also hold the GDS to the database's top cell.
     - serious
     - Module, GDS top cell, LEF macro, Liberty cell and netlist keep the name
       ``eunice_arq``. The derivative's top is handed over as committed RTL.
       Release, library folder and ``ID`` register tell the blocks apart.
     - The integration notes (section Derivative at the planned window) give
       the names and how the blocks are told apart. The derivative's views, and
       the command's DRC and LVS on its GDS: DRC and LVS passed on run R23's
       GDS, whose top cell is ``eunice_arq``; the views, planned
   * - D2
     - A define for the window needs ``rtl/eunice_arq.sv`` edited, which
       changes the default block's sources and breaks the bench make file's
       match on the literal default. A copy generated under ``build/`` is
       absent when CI's first sign-off step reads the design file. A copy in
       ``rtl/`` gives the default block's synthesis two modules
       ``eunice_arq``.
     - serious
     - A committed copy of ``rtl/eunice_arq.sv`` outside ``rtl/`` that differs
       only in the default, written by ``make top-copy`` and held equal to its
       source by a check in CI. ``rtl/``, ``design.json`` and the bench's make
       file stay as they are.
     - ``make check-top-copy`` and ``make check-top-copy-fails`` in
       ``make ci``, passed. The default block rebuilt byte for byte from
       ``synth.v`` to ``final.odb`` against release 2.4.1's run R18 (run R20)
   * - D3
     - A pin channel at the plan's lower bound of 180 um overflows. The default
       block's channel at 179.1 um routed clean before the clock tree (run P3)
       and showed 116 overflow at its east mouth with the tree and hold
       buffers (run M2). Each derivative channel carries four banks' read
       data, requests and grants, as that channel does.
     - serious
     - Both channels at least 210 um. The floorplan is judged on the global
       route after the clock tree and hold repair, not at placement.
     - The trial table of channel and corridor widths with their overflow after
       the clock tree (Eunice-ARQ runs, Derivative eunice_arq_w128: trial
       netlist, outline and floorplan). Trial W16 (commit fcb8d0b), with
       channels of 209.3 um, finished the flow's ``grt_clock`` and ``grt``
       stages after the clock tree and hold repair without overflow. Run R23
       (commit b9e2987) routed in detail with 0 router markers and passed
       sign-off's DRC
   * - D4
     - The derivative's limits have no ``die_area_um2`` and the flow derives the
       outline, so a die enlarged to clear overflow during the trials would
       pass sign-off although the outline must not grow after RTL freeze.
     - serious
     - The outline is derived from the first scan-replaced netlist at
       ``W`` = 128, frozen as the core and die in the derivative's flow
       settings and held by the floorplan check's starting utilization. It is
       locked as a goal on ``die_area_um2`` at the derivative's RTL freeze.
     - ``make check-floorplan`` in ``make ci``, whose frozen-outline and
       starting-utilization checks passed on the derivative's placed trial
       database (52.02%, die 2,631.84 x 1,644.30 um), and ``check-final``'s
       frozen outline on run R23's final database. The ``die_area_um2`` goal
       (at most 4,327,535 um2) stands in the derivative's configuration since
       its RTL freeze, after run R23; a partial sign-off run with the goals group
       on R23's database (configuration of commit 4492b6d) passed all six goals,
       the die at 4,327,534 um2
   * - D5
     - Once the derivative's limits are locked, ``signoff lock`` fails on the
       default block's release commits, which hold no copy of them, so run
       R18's lock result can no longer be repeated from 8fdc109.
     - minor
     - The README says so, and the default block's sign-off rests on its
       recorded run.
     - The README, which says so

Derivative closure and release
==============================

The plan for the derivative's closure (clock trees, SRAM clocks, the flow's
timing against sign-off, a record run) and for its release 3.0 (views, documents,
a short README, the release run) was reviewed by reading only, in one part:
ordinary operation, limits and mode changes, and budgets. The review gave cases
E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - #
     - failing case
     - severity
     - fix in the plan
     - covered by
   * - E1
     - Nothing is built in a new checkout, and one attempt of each step with
       the record run takes about 4.5 hours, three attempts about 7.5 hours, so
       a record run started late would still be going at the end of a session
       and nothing would land.
     - serious
     - The work may take more than one session. Trials and records land between
       runs, the record run starts early in a session, the byte-identity builds
       run at its thread count with at most one beside it, and an unfinished
       attempt stays in the pending list with what was tried.
     - The closure record's table of runs with their start and end times
       (runs/, Derivative eunice_arq_w128: closure of the clock trees, the SRAM
       clocks and the flow's timing). Run R25 started 4 hours into its session;
       the record run of the final ECO sequence is left open in the pending list
   * - E2
     - The flow's arrival summary reads the late arrival under the 5% derate and
       ``check-final`` reads it without, so a gate of 2.46 ns on the flow's
       estimate would reject every tree that passes (trial W17: 2.336 to
       3.124 ns on the global route, 2.037 to 2.733 ns extracted).
     - serious
     - Trials are judged with ``check-final``'s measure on the global-route
       parasitics (``make clock-estimate``), corrected by R23's offset between its
       global route and its extraction, and routed with about 0.1 ns to spare.
     - ``make clock-estimate`` and the closure record's trial table (X1 to X8).
       Routed: R25, whose global route read ``clk_core`` from 1.970 to 2.457 ns and
       its extraction 1.704 to 2.504 ns, so R23's offset did not carry over; the
       ECO stage now balances the trees on the extracted wires as well
   * - E3
     - The ECO rounds repair setup to 0.05 ns on the flow's figure, which read
       0.17 ns below sign-off's, so only the flow's pessimism holds sign-off above
       its +0.10 ns target. Once the flow reads as sign-off does, an endpoint at
       +0.07 ns ships.
     - serious
     - Where the derivative's timing reads as sign-off's, its repairs in the
       tree, global-route and ECO stages keep a setup margin of 0.10 ns, as a
       level setting.
     - The level settings ``timing_lib`` and ``setup_margin``. Run R25: sign-off
       setup +0.045 ns, equal to the flow's, against +0.10 ns; trial E8 +0.087 ns;
       open in the pending list (``w128-setup-margin``)
   * - E4
     - ``check-final`` and the views measure clock arrival differently (the
       views without the driving cells), so a derivative held to
       ``check-final``'s figures within 0.05 ns fails at the slow corner, and the
       typical models have nothing to be held to.
     - serious
     - The derivative's models are held to a committed table of its own clock
       paths, written once with the views' own measure from the release database
       by a committed generator, with ``check-final``'s figures beside it in the
       integration notes.
     - Planned with release 3.0: ``check-views`` and its bad input on the
       release run
   * - E5
     - ``clk_ring`` misses its skew bound too, and its root is raised to release
       2.1's mean of 2.235 ns, which no release sets for the derivative; its
       latest register sits 0.015 ns under the insertion bound, so one
       routing-stage slew buffer fails it.
     - serious
     - ``clk_ring`` is traced as ``clk_core`` is. At eight banks its root delay
       is set from the derivative's own ``clk_core`` tree, and both clocks are
       held to 2.56 ns of insertion and 0.60 ns of skew.
     - ``check-final`` on both clocks: run R25, ``clk_ring`` 1.930 to 2.313 ns
       (skew 0.383 ns), its root brought to ``clk_core``'s mean on the global
       route
