Release 2.4: RTL clock gating for power
---------------------------------------

Release 2.4 is release 2.3's RTL with load enables on twelve register groups,
re-implemented with release 2.2's flow, floorplan, outline, rows and pins and
checked against release 2.3's locked bench. The groups and the reason for each
come from the power table measured on release 2.3's layout (`Release 2.4: power
by register group on release 2.3's layout`_), and the specification lists the
change among its changes after RTL freeze. Uncertainty, derates, port budgets,
exceptions and the transition limits are unchanged.

Trials
~~~~~~

Both trials were built with the release's flow in a build folder of their own,
at 8 threads, while other runs shared the machine.

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 50

   * - run
     - RTL
     - groups gated
     - result
   * - R14
     - ceb2da4
     - G1's ten groups (1,080 flops, 189 synthesis gates, 40,713 cells at
       synthesis)
     - routed to ``final.odb``: flow setup +0.074 ns, hold +0.032 ns; sign-off
       ``power`` and ``slack`` groups alone: 29.04 mW (sequential 9.51, clock
       network 12.96, combinational 3.75, macros 2.82 mW), setup +0.182 ns, hold
       +0.016 ns; ``check-final`` passed with ``clk_core`` skew 0.524 ns, mean
       arrival -0.001 / +0.004 / +0.012 ns against release 2.1 and the worst
       clock pin at 0.137 ns
   * - R15
     - 3ff8e9f
     - the twelve groups of the plan (1,272 flops, 191 synthesis gates, 41,012
       cells at synthesis)
     - global route without overflow, setup -0.487 ns at 3 endpoints; routed and
       taken through the ECO rounds and the final stage (below)

R15's flow inputs are those of the release commit, and its databases are
byte-identical to R16's from ``synth.v`` on, so it ran about 25 minutes ahead of
the record run as its preview.

R14 showed the plan's saving at once. The ten groups took the sequential power
from 14.68 to 9.51 mW and the clock network from 15.10 to 12.96 mW, since 361
clock buffers had served ungated registers alone and are now below gates that
open in under 9% of cycles. Its setup and hold stayed close to R13's, and the
enable paths to the new gates did not limit timing.

R15's global route ended at -0.487 ns on three endpoints, where R14's ended at
+0.051 ns. The three endpoints sit behind two placement buffers whose nets the
global route took round the bank macros (``place24766`` to ``wire32664``, 0.78 pF,
and ``place22734`` to ``g_bank[5].u_bank.addr_q[3]``, 0.69 pF), with slews of
3.83 and 1.81 ns against the 1.5 ns limit. The stage's last ``repair_design``
had already split the first net with the repeater ``wire32664``, so the route
that made the net long came after it. The first ECO round, which repairs every
pin over the slew and capacitance limits on the extracted wires, removed all
nine slew violations and closed setup. The stage script was left as it is for
this release, and the case is listed under Not done.

.. code-block:: text

   eco_first (R15)                       before            after
   slow setup WNS / TNS (ns)    -0.196 / -0.351 (3) 0.047 / 0.000 (0)
   slow hold WNS / TNS (ns)     0.020 / 0.000 (0) 0.097 / 0.000 (0)
   fast hold WNS / TNS (ns)     -0.025 / -0.034 (5) 0.028 / 0.000 (0)
   slew violations                             9                0
   capacitance violations                      2                0

Power and gating
~~~~~~~~~~~~~~~~

``make power-table`` ran on R15's final database with the flow's own SPEF of
each corner, at 3 threads (activity 392 s). R15's ``final.odb`` is
byte-identical to R16's. The workload printed the same counters and figures as
on release 2.3 (``BLOCKS_IN 240 RESENDS 36``, 1.0000 words a cycle, 150 resends
per thousand).

.. list-table:: Power by group, typical corner, workload activity (mW)
   :header-rows: 1
   :widths: 34 22 22 22

   * - group
     - release 2.3 (R13)
     - release 2.4 (R15)
     - change
   * - sequential
     - 14.600
     - 8.496
     - -6.104
   * - clock network
     - 15.385
     - 12.767
     - -2.618
   * - combinational
     - 3.875
     - 3.882
     - +0.007
   * - macros
     - 2.808
     - 2.808
     - 0
   * - total (this target)
     - 36.667
     - 27.953
     - -8.714
   * - total (sign-off ``power_mw``)
     - 36.40
     - 27.72
     - -8.68

.. list-table:: Registers and clock gates (R13 and R15)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.3 (R13)
     - release 2.4 (R15)
   * - registers behind a synthesis gate
     - 1,374
     - 2,641
   * - registers behind an RTL gate
     - 5,339
     - 5,345
   * - registers behind no gate
     - 2,081
     - 808
   * - share behind a gate
     - 76.3%
     - 90.8%
   * - ungated registers' clock pins
     - 9.795 mW
     - 3.512 mW
   * - clock buffers serving ungated registers alone
     - 361 cells, 6.961 mW
     - 153 cells, 2.992 mW
   * - clock gates with their copies
     - 977 cells, 30,135 um2, 2.088 mW
     - 1,160 cells, 35,780 um2, 2.447 mW

The largest ungated groups left are ``u_carrier.backlog`` (80 flops, 0.665 mW
with its tree share, changing in 57% of cycles) and ``g_bank[*].u_bank.addr_q``
(54 flops, 0.382 mW, 58%), which the plan ranked below the cut.

The gating costs area and cells, as the plan expected, and the job is not an
attempt on those rows.

.. list-table:: Cells and area by class (R13 and R15, fill and taps left out)
   :header-rows: 1
   :widths: 30 35 35

   * - class
     - release 2.3 (R13)
     - release 2.4 (R15)
   * - flops
     - 8,792, 558,639 um2
     - 8,792, 558,652 um2
   * - logic
     - 27,233, 261,874 um2
     - 27,953, 269,847 um2
   * - data buffers
     - 9,757, 98,845 um2
     - 10,115, 105,168 um2
   * - clock buffers
     - 1,734, 48,419 um2
     - 1,691, 46,846 um2
   * - clock gates
     - 977, 30,135 um2
     - 1,160, 35,780 um2
   * - hold cells
     - 1,453, 23,727 um2
     - 1,364, 22,274 um2
   * - inverters
     - 3,786, 21,058 um2
     - 3,956, 22,010 um2
   * - tie cells
     - 1,409, 10,226 um2
     - 1,400, 10,161 um2
   * - antenna diodes
     - 200, 1,089 um2
     - 255, 1,388 um2
   * - standard cells
     - 55,343, 1,054,070 um2
     - 56,688, 1,072,183 um2

Mutant draws
~~~~~~~~~~~~

The mutant check of the sign-off command ran on the ``rtl/`` of commit 3ff8e9f
(release 2.4's) at the default draw and at seeds 1, 2 and 4, each with its own
``--out`` and 2 jobs. The verdicts are in ``runs/mutant_draws/*_2_4.csv``. A
draw depends on the RTL, so each draw here shares 48 to 55 of its mutants with
release 2.3's draw at the same seed.

.. list-table:: Caught mutants, release 2.3 against release 2.4
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - draw
     - all, 2.3
     - all, 2.4
     - control, 2.3
     - control, 2.4
   * - default (sign-off)
     - 27 of 30
     - 26 of 30
     - 19 of 20
     - 19 of 20
   * - seed 1
     - 30 of 30
     - 30 of 30
     - 20 of 20
     - 20 of 20
   * - seed 2
     - 26 of 30
     - 27 of 30
     - 18 of 20
     - 18 of 20
   * - seed 4
     - 29 of 30
     - 27 of 30
     - 19 of 20
     - 19 of 20

The default draw meets the sign-off bars (26 of 30 and 14 of 20). Every
survivor of release 2.3's draws that is drawn again survives again with its old
reason, except the divider gate's enable stuck at 1 at seed 2, which the command
now sets aside. Three survivors are new, and the bench is locked, so each is left as
work for the next bench job:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - draw
     - change
     - why the bench misses it
   * - default, 3
     - ``u_carrier.timeout_cycles[38]`` stuck at 1 in the new enable
       ``timeout_cycles != timeout_next``
     - The stuck bit can only make the compare see a difference where there is
       none, so the register loads the value it already holds and its gate
       opens more often. No port can show it, and only a check of the gate's
       enable activity could. The command judged the whole compare stuck at 1
       (mutant 112 of the control draw) equivalent.
   * - seed 4, 2
     - ``u_ackmerge.g_place[1].loss_q`` is never reset
     - The register loads every cycle from registers that the reset clears, so
       without its reset it is wrong only in the first cycle of a reset, which
       lasts at least four ``clk_ring`` cycles, and no port can show it. The
       command judged it equivalent in release 2.3's draw and ran it here.
   * - seed 4, 19
     - ``u_ackmerge.place_valid`` is never reset
     - As for mutant 2. The new enables of ``ack_mask`` and ``loss_mask`` read
       ``place_valid``, which is the only change in its fan-out.

The reasons for the last two are by reading the RTL, not by a proof.

Record run R16
~~~~~~~~~~~~~~

R16 is one uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8
SIGNOFF_CORES=8`` from a clean clone of commit 9e03cf2 with an empty build
folder. It took 138 minutes, beside R17 and other runs, and exited 0. Its
databases are byte-identical to R15's from ``synth.v`` to ``final.odb``, so the
flow's figures of R15 above are R16's.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 139 s
   PASS  electrical   19 of 19 items passed, 346 s
   PASS  slack        42 of 42 items passed, 357 s
   PASS  power        4 of 4 items passed, 699 s
   PASS  clocks       16 of 16 items passed, 743 s
   PASS  mutants      2 of 2 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 2392 s
   OPEN  goals        6 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 132 s
   SIGNOFF OPEN eunice_arq (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, record

The goals item left open is the standard-cell area (1,072,183 um2 against
1,013,000 um2). Power is 27.715 mW (sequential 8.57, clock network 12.52,
combinational 3.81, macros 2.82 mW), setup +0.203 ns at the slow corner in
``func``, hold +0.022 ns (``shift``, fast), IR drop 0.065% and 0.086%, mutants 26
of 30 and 19 of 20, coverage 100%, bench run time 16.33 s. ``--record`` wrote
the new figures into ``runs/signoff.csv`` (power, area, slack, synthesis cells,
timed endpoints, wire length).

Every own check and bad input of ``make signoff`` passed. ``check-final`` gave:

.. code-block:: text

   PASS skew clk_core func slow: 0.487 ns at 8090 registers (arrival 1.810 to 2.296, mean 2.083), limit 0.600
   PASS insertion clk_core func slow: latest arrival 2.296 ns at a register or SRAM clock pin, limit 2.560
   PASS skew clk_core func fast: 0.221 ns at 8090 registers (arrival 0.824 to 1.045, mean 0.943), limit 0.600
   PASS arrival clk_core func slow: mean 2.083 ns at 8090 registers, release 2.1 2.122 ns, moved -0.039, limit 0.050
   PASS arrival clk_core func typical: mean 1.353 ns at 8090 registers, release 2.1 1.379 ns, moved -0.026, limit 0.050
   PASS arrival clk_core func fast: mean 0.943 ns at 8090 registers, release 2.1 0.952 ns, moved -0.009, limit 0.050
   PASS arrival clk_ring func slow: mean 2.298 ns at 704 registers, release 2.1 2.262 ns, moved +0.036, limit 0.050
   PASS clock slew func slow: 0 of 14505 clock-tree pins over 0.150 ns, worst 0.133 ns at clk_core_tap_3_gates_2/A
   PASS scan_en slew slow: 0 of 13469 pins over 1.500 ns on 1747 nets to 9976 loads, worst 1.163 ns at g_bank[0].u_bank.wbus_data[87]_reg/SCE
   XPROP GATES PASS: no gated clock of 1160 clock gates unknown from the end of the resets to 4800 clk_core cycles after it
   SCAN SHIFT PASS: 8 chains, 2262 shifts

The scan chains hold 1,099 flops each, as in release 2.2, and every gated flop
is on a chain. The netlist's bad input for ``check-xprop-netlist`` took the first
gate by name, here ``clock_slew_tree_23``, a copy that the clock tree's slew
repair made, and was rejected.

Repeatability
~~~~~~~~~~~~~

R17 is ``make route THREADS=8`` from a second clean clone of 9e03cf2 (52
minutes). Its ``synth.v``, ``scan.odb``, ``place.odb``, ``cts.odb``,
``grt_clock.odb``, ``grt.odb`` and ``route.odb`` are byte-identical to R16's.

Views
~~~~~

``make views check-views check-views-fails THREADS=4`` on R16's database wrote
all twelve models, and every part of ``check-views`` passed but the clock paths,
so the target failed. The derated models read 0.950 and 1.050 times the models
without derates, as they must, and every bad input of ``check-views-fails`` was
rejected. The abstract ``eunice_arq.lef`` is byte-identical to release 2.3's.

.. code-block:: text

   FAIL clock paths: clk_core slow: model min 1.737 ns (release 2.1 1.801), model max 2.266 ns (release 2.1 2.374), register mean 2.029 ns (release 2.1 2.068), largest move -0.108, limit 0.050
   FAIL clock paths: clk_core typical: model min 1.128 ns (release 2.1 1.176), model max 1.498 ns (release 2.1 1.579), register mean 1.321 ns (release 2.1 1.347), largest move -0.081, limit 0.050
   FAIL clock paths: clk_core fast: model min 0.790 ns (release 2.1 0.808), model max 1.053 ns (release 2.1 1.108), register mean 0.923 ns (release 2.1 0.932), largest move -0.055, limit 0.050
   FAIL clock paths: clk_ring slow: model min 2.053 ns (release 2.1 2.000), model max 2.439 ns (release 2.1 2.375), register mean 2.238 ns (release 2.1 2.202), largest move +0.064, limit 0.050
   PASS clock paths: clk_ring typical: model min 1.300 ns (release 2.1 1.274), model max 1.586 ns (release 2.1 1.542), register mean 1.426 ns (release 2.1 1.409), largest move +0.044, limit 0.050
   PASS clock paths: clk_ring fast: model min 0.899 ns (release 2.1 0.889), model max 1.093 ns (release 2.1 1.054), register mean 0.990 ns (release 2.1 0.977), largest move +0.039, limit 0.050

The gates pulled the latest ``clk_core`` registers in by about 0.10 ns against
release 2.3 (register maximum 2.343 to 2.242 ns in the views, slow), while the
earliest moved 0.03 ns and the mean 0.03 ns, and ``clk_ring``'s balance came out
0.04 ns late with the new placement. The trials were judged on ``check-final``
and not on the views, so this showed only in R16. A root delay within the
ranges given in ``signoff/pending`` is the next step, as an ECO stage on R16's
routed database, with hold at the fast corner to be checked.

Release run and CI
~~~~~~~~~~~~~~~~~~

``signoff run signoff/eunice_arq.toml --release`` on R16's database, with R16's
``runs/signoff.csv``, ended ``SIGNOFF FAIL eunice_arq (not signed off): 30
passed; failed: frozen, goals``, the goals on the area alone, with the record 19
of 19 and faults 4 of 4. ``.ci/run`` with an empty HOME passed on clean clones of
commits 1e6c26b and d9eadbd (4 passed, 0 failed, about 19 minutes each at 4
threads); the commits between them and after change records and documents only.

Not done
~~~~~~~~

- The views' clock paths miss their target (``signoff/pending``), with no
  attempt in this release.
- The global-route stage can leave nets that its last incremental route made
  long over the slew limit (R15), which the first ECO round then repairs. The
  stage script was not changed.
- The estimate gap at the worst endpoints is 0.29 ns (R16: -0.487 ns at global
  route, -0.196 ns routed), against about 0.25 ns.
- ``make power-table`` was not run on R16's own database; R15's is
  byte-identical.
- The wrong enables of ``make equiv-gating-fails`` ran at W = 96 only.
