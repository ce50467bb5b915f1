Port budgets from sign-off's reference register
-----------------------------------------------

Run R32 signed off the derivative's layout of run R30 with setup -0.063 ns at
four endpoints, all on the path from ``sts3_rate[1]`` through two hold cells to
the gate of ``enable_gate_61_part_2``. The flow's final report had read that path
at +0.186 ns. Every input and output delay counts from the register that the
SDC's ``at_mean_arrival`` takes as the mean ``clk_core`` arrival. Sign-off reads
the SPEF, then the SDC, then the SPEF again, one corner a session, and took
``bank_rdata[297]_reg``. The ECO rounds and the final stage read the SDC ahead of
the SPEF with the slow and fast corners loaded, so they ranked the registers on
unloaded wires and on both corners, and took ``count_losses_reg``, about
0.24 ns earlier at the slow corner. Their port budgets were looser than
sign-off's by that much.

The same database, timed in four kinds of session (slow-corner arrivals of the
register taken, mean 2.166 ns):

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - session
     - register taken
     - arrival (ns)
     - ``sts3_rate[1]`` (ns)
   * - SDC, then SPEF, slow and fast (the flow until now)
     - ``count_losses_reg``
     - 1.929
     - +0.186
   * - SPEF, SDC, SPEF, slow and fast
     - ``u_carrier.divide_count[9]_reg``
     - 2.144
     - -0.040
   * - SPEF, SDC, SPEF, slow alone (sign-off's order)
     - ``bank_rdata[297]_reg``
     - 2.166
     - -0.063
   * - SPEF, SDC, SPEF, fast alone
     - ``g_lane[0].u_egress.rdata[51]_reg``
     - 0.973 (fast)
     -

Fix
~~~

``flow/reference.tcl`` times one corner in sign-off's order and writes the
registers taken, and on request the constraints as read (``write_sdc``, with the
reference pins resolved) and the corner's slack and worst paths. Each ECO round
runs it for the slow corner on its extracted parasitics and repairs against the
constraints that it wrote, so the port paths' setup counts from sign-off's
register. Hold at the fast corner then counts from that register's fast arrival,
which each round's summary gives beside the fast mean. The final stage runs it
once for each corner and takes its slack table and worst paths from those
sessions. On R30's final database the slow session read setup -0.063 ns at 4
endpoints (-0.215 ns in all) and the fast one hold +0.032 ns, exactly R32's
figures. The change is in commit d5dfd6b. Since it changes the ECO rounds of
both levels, both were rerun from their routed databases (R29's and R30's, whose
stages up to ``route.odb`` make found unchanged) and signed off again.

Derivative (run R34)
~~~~~~~~~~~~~~~~~~~~

``make LEVEL=eunice_arq_w128 final THREADS=8`` on commit d5dfd6b with R30's
build folder ran the eight ECO rounds and the final stage (112 minutes):

.. list-table:: ECO rounds on R30's routed database, slow setup and fast hold in ns
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - round
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``eco_first``
     - -0.356 (18)
     - -0.056 (2)
     - -0.067 (20)
     - +0.007
   * - ``eco_second``
     - -0.056
     - -0.052 (1)
     - +0.032
     - +0.032
   * - ``eco_third``
     - -0.052
     - -0.096 (1)
     - +0.032
     - +0.032
   * - ``eco_shift`` (shift mode)
     - +17.954
     - +17.954
     - +0.032
     - +0.032
   * - ``eco_fourth``
     - -0.096
     - -0.121 (1)
     - +0.032
     - +0.032
   * - ``eco_balance``
     - -0.121
     - +0.003
     - +0.032
     - +0.032
   * - ``eco_fifth``
     - +0.003
     - +0.031
     - +0.017
     - +0.032
   * - ``eco``
     - +0.031
     - +0.031
     - +0.032
     - +0.032

The first round repaired the port paths that the old budgets had left short.
One internal endpoint, ``mark_giveup_reg/D``, then got worse in the third and
fourth rounds: the repair sized its cells up on wire-load estimates of the nets
that it changed (+0.108 ns estimated in ``eco_third``) and the routed nets read
-0.096 ns. The balancing round's clock pads brought it to +0.003 ns and the fifth
round to +0.031 ns. The final report:

.. code-block:: text

   slow     setup       0.031        0.000         0
   slow     hold        0.173        0.000         0
   fast     setup       2.695        0.000         0
   fast     hold        0.032        0.000         0
   slow clk_core g_bank[2].u_bank.u_sram.wdata[40]_reg/CLK 2.154 2.154
   fast clk_core u_ackmerge.attempt[115]_reg/CLK 0.965 0.965

A first sign-off run on this layout (commit d5dfd6b, stopped after its slack
group) passed all 42 timing items of the slack group and failed only on the
pending row of R32's miss, which no longer applied and was removed (commit
8bf4057). Sign-off took ``g_bank[2].u_bank.u_sram.wdata[40]_reg`` at the slow
corner and ``u_ackmerge.attempt[115]_reg`` at the fast one, the registers of the
final report. Run R35 is the recorded sign-off run: ``make LEVEL=eunice_arq_w128
signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=8`` on commit 8bf4057
with R34's build folder (58 minutes, beside a CI run) ended **SIGNOFF PASS**
(30 groups passed; frozen, rebuilt, levels and record not applicable). Its
figures:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   slack setup/func/slow_1p08V_125C pass 0.031352 ns (at least 0), u_ackmerge.busy[105]_reg/Q to mark_giveup_reg/D
   PASS  mutants      2 of 2 items passed   (26 of 30, control 18 of 20)
   ir drop/VDD pass 0.097 % (at most 2.5); ir drop/VSS pass 0.083083 %
   figures: ... power_mw=29.598 ... setup_slack_ns=0.031352 hold_slack_ns=0.031687 ...
   SIGNOFF PASS eunice_arq_w128: 30 passed; not applicable: frozen, rebuilt, levels, record

``check-final`` passed (``clk_core`` skew 0.499 ns and insertion 2.329 ns at the
slow corner, ``clk_ring`` 0.365 and 2.171 ns, SRAM clocks within 0.087 ns of
their read-data registers, clock pins within 0.140 ns), the scan shift in eight
chains, the four-state runs on the RTL and on the final netlist, the withdrawn
shapes, the copy check and the power table, and every bad input was rejected.
Sign-off's setup equals the final report's +0.031 ns, on the internal endpoint
``mark_giveup_reg/D``; the port paths are no longer the worst.

Default block (run R33)
~~~~~~~~~~~~~~~~~~~~~~~

``make final THREADS=8`` on commit d5dfd6b with R29's build folder ran the two
ECO rounds and the final stage (39 minutes). The first round went from setup
-0.031 ns (3 endpoints) and hold -0.020 ns to +0.065 and +0.031 ns, with 22 new
or resized cells, and the final report reads setup +0.065 ns and hold +0.031 ns
on the kit's library (1,080,383 um2, 57,527 cells). ``make signoff
SIGNOFF_ARGS=--record`` with that build (60 minutes) ended SIGNOFF OPEN, with
28 groups passing and mutants, frozen and the area goal on their rows. Setup is
+0.195 ns, hold +0.049 ns, power 27.81 mW and ``check-final`` passed
(``clk_core`` mean 2.145 ns, +0.023 on release 2.1's, skew 0.514 ns, insertion
2.347 ns). Every own check and bad input passed. The two ``tool:`` rows were
tried again by this run, with the same results as before.

At this level the flow times with the kit's standard-cell library, and sign-off
with the platform's. The two put a different register nearest the mean: R33's
slow session took ``u_ackmerge.g_slot[65].slot_sent_reg`` and sign-off
``u_ackmerge.g_place[2].field_q[6]_reg``. A slow session of the same order with
the platform's library took sign-off's register and read the worst ``sts*``
path at +0.487 ns, against +0.403 ns on the kit's library, so R33's final report
still differed from sign-off on port paths (setup +0.065 against +0.195 ns).

Sign-off's library in the reference sessions (runs R36 and R37)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 1dd5a1a makes ``flow/reference.tcl`` read the platform's standard-cell
library at every level, as sign-off does. The ECO rounds' port budgets and the
final report's slack table then come from sign-off's library and register at
the default block as well; the ECO repairs themselves still time with the
level's library. At the derivative the library is the one it already read.

Run R36, ``make final THREADS=8`` on commit 1dd5a1a with a copy of R33's build
folder (35 minutes, beside R37), ran the two ECO rounds and the final stage
again. Every round took ``u_ackmerge.g_place[2].field_q[6]_reg`` (slow 2.145 ns,
the mean), sign-off's register. The rounds made the same repairs as R33's:
``eco_first.odb``, ``eco.odb`` and ``final.odb`` are byte-identical to R33's, and
the GDS differs only in its records' dates. The final report now reads sign-off's
figures:

.. code-block:: text

   slow     setup       0.195        0.000         0
   slow     hold        0.060        0.000         0
   fast     setup       2.627        0.000         0
   fast     hold        0.049        0.000         0
   slow clk_core u_ackmerge.g_place[2].field_q[6]_reg/CLK 2.145 2.145
   fast clk_core g_lane[2].u_egress.engine[14]_reg/CLK 0.980 0.980

against R33's sign-off setup +0.1947 ns and hold +0.0487 ns. ``make signoff
SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=8`` with R36's build (54 minutes,
beside R37) ended SIGNOFF OPEN as R33 did: 28 groups passed, and mutants
(25 of 30, mutant 28's proof at the time limit), frozen (the start without cells)
and the area goal (1.0804e+06 against 1.013e+06 um2) stand on their rows. Setup
+0.1947 ns, hold +0.0487 ns, power 27.81 mW, IR drop 0.088%, the bench's twelve
runs 18.0 s; its figures in ``runs/signoff.csv`` equal R33's. ``check-final``,
``check-frame``, the scan shift, the four-state runs and the withdrawn-shape
check passed, and every bad input was rejected.

Run R37, ``make LEVEL=eunice_arq_w128 final THREADS=8`` on commit 1dd5a1a with
a copy of R34's build folder (101 minutes, beside R36), ran the eight ECO rounds
and the final stage again with the same library as before. Every round's
database from ``eco_first.odb`` to ``final.odb`` is byte-identical to R34's, so
run R35's sign-off stands for the derivative as commit 1dd5a1a builds it.

Not done
~~~~~~~~

* The hand-off views (``flow/views.tcl``) still take the register with all
  three corners loaded, and no views of these layouts were written.
* The ECO rounds time hold at the fast corner from the slow corner's register.
  In the rounds of runs R33 and R34 it lay 0.005 to 0.022 ns from the fast mean, early or late,
  so the fast-corner hold margin of a port path can be that much off sign-off's.
* ``check-final`` and ``flow/measure.tcl`` read the SDC ahead of the SPEF. Neither
  reports port timing.
