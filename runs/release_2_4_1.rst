Release 2.4.1: clock root shift
-------------------------------

Release 2.4.1 is release 2.4 (commit 9e03cf2, run R16) with one stage more,
``clock_shift`` (``flow/clock_shift.tcl``), between the ECO rounds and the final
stage. It is an ECO on release 2.4's routed database and changes no RTL,
constraint, placement or route outside the two clock roots and the fill cells
round them. Release 2.4 missed one
of its targets: the views' clock paths of ``clk_core`` came out up to 0.108 ns
early and those of ``clk_ring`` up to 0.064 ns late against release 2.1's, where
0.05 ns is allowed (release 2.4's views, in `Release 2.4: RTL clock gating for
power`_). The stage moves each tree
as a whole at its root, so that its mean arrival and its views' shortest, longest
and mean paths come back within 0.05 ns at the three corners.

Edits timed on R16's routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_shift_trial.tcl`` times trial edits at the roots on a routed
block's extracted parasitics at the three corners and prints each clock's mean
register arrival as its move from release 2.1's. It reads the functional
constraints, as ``check-final`` counts the mean, or with ``TRIAL_VIEWS=1`` the
views' model constraints, which leave the driving cells out, as the views are
written. The edits of ``tests/cases/clock_shift_r16.tcl`` on R16's
``final.odb`` (whose roots are those of its ``eco.odb``) gave, in ns at the slow
/ typical / fast corners (moves from release 2.1; limit 0.05):

.. list-table:: Trial edits at the roots of R16's routed block (``scripts/clock_shift_trial.tcl``, 4 threads)
   :header-rows: 1
   :widths: 40 30 30

   * - edit
     - ``clk_core`` mean, final check's constraints
     - ``clk_core`` mean, views' constraints
   * - none (R16)
     - -0.039 / -0.026 / -0.009
     - -0.039 / -0.026 / -0.009
   * - first root buffer to ``sg13g2_buf_4``
     - -0.009 / -0.009 / +0.000
     - +0.015 / +0.005 / +0.010
   * - ``sg13g2_buf_16`` added at the port
     - +0.050 / +0.031 / +0.030
     - +0.053 / +0.031 / +0.031
   * - ``sg13g2_buf_8`` added at the port
     - +0.041 / +0.024 / +0.026
     - +0.061 / +0.036 / +0.034
   * - ``sg13g2_buf_4`` added, first root buffer to ``sg13g2_buf_8``
     - +0.069 / +0.040 / +0.035
     - +0.098 / +0.057 / +0.047
   * - ``sg13g2_inv_8`` then ``sg13g2_inv_16`` added (trial C1)
     - +0.036 / +0.025 / +0.028
     - +0.038 / +0.025 / +0.028
   * - ``sg13g2_inv_8`` then ``sg13g2_inv_8`` added (trial C2)
     - +0.025 / +0.018 / +0.022
     - +0.029 / +0.019 / +0.023

.. list-table:: Trial edits at ``clk_ring``'s root, same block and script
   :header-rows: 1
   :widths: 40 30 30

   * - edit
     - ``clk_ring`` mean, final check's constraints
     - ``clk_ring`` mean, views' constraints
   * - none (R16)
     - +0.036 / +0.018 / +0.013
     - +0.036 / +0.017 / +0.013
   * - root delay buffer next to the port out
     - -0.070 / -0.049 / -0.034
     - -0.061 / -0.046 / -0.032
   * - that, and the second buffer after the port to ``sg13g2_buf_8``
     - -0.065 / -0.047 / -0.033
     - -0.056 / -0.043 / -0.031
   * - that, and the second buffer after the port to ``sg13g2_buf_4``
     - -0.017 / -0.018 / -0.015
     - -0.008 / -0.014 / -0.013

The views' longest ``clk_core`` path lay 0.108 ns early at the slow corner and
its mean 0.039 ns early, so a uniform move of ``clk_core`` had to lie between
0.058 and 0.089 ns there (0.031 to 0.076 ns typical, 0.005 to 0.059 ns fast).
Buffers at the port either moved the views' mean too far (one ``sg13g2_buf_16``:
0.092 ns) or moved the two constraint sets apart, since a small cell at the port
gains from the port's lighter load only where the port has its driving cell. An
inverter pair with ``sg13g2_inv_8`` at the port moves both alike. ``clk_ring``
needed -0.014 to -0.086 ns at the slow corner; one delay buffer out and one down
to ``sg13g2_buf_4`` gives -0.044 ns in the views. New nets carry no parasitics in
these trials, so they read the arrival up to 0.012 ns earlier than the routed
block did in trial C1.

Trials C1 and C2
~~~~~~~~~~~~~~~~

(Release 2.4.1's root-shift trials, not release 2.2's clock-tree trials of the
same names.) Both ran ``flow/clock_shift.tcl`` on a copy of R16's ``eco.odb``, then the final
stage, the GDS, ``make check-final``, ``make views`` with ``check-views``, and
``signoff run --only timing,clocks,electrical``. C1 (``sg13g2_inv_8`` then
``sg13g2_inv_16``) ran at 8 threads beside R16's other builds, C2 (two
``sg13g2_inv_8``, the committed stage) at 4 threads beside R18 and R19. Each
stage took about 4 minutes: 3 new or resized cells, 6 rerouted nets, no router
marker and no antenna violation.

.. list-table:: Trials C1 and C2 against R16 (ns; moves from release 2.1, limit 0.05)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - R16
     - C1
     - C2
   * - ``check-final`` mean, ``clk_core`` slow / typical / fast
     - -0.039 / -0.026 / -0.009
     - +0.043 / +0.031 / +0.033
     - +0.032 / +0.023 / +0.027
   * - ``check-final`` mean, ``clk_ring`` slow / typical / fast
     - +0.036 / +0.018 / +0.013
     - -0.005 / -0.011 / -0.011
     - -0.005 / -0.011 / -0.011
   * - views, ``clk_core`` slow: min / max / mean
     - -0.064 / -0.108 / -0.039
     - +0.011 / -0.018 / +0.043
     - +0.005 / -0.032 / +0.033
   * - views, ``clk_ring`` slow: min / max / mean
     - +0.053 / +0.064 / +0.036
     - +0.009 / -0.024 / -0.008
     - +0.009 / -0.024 / -0.008
   * - ``check-views``
     - FAIL (clock paths)
     - PASS
     - PASS
   * - sign-off setup / hold slack
     - +0.203 / +0.022
     - +0.203 / +0.039
     - +0.203 / +0.039

C1 passed every check but left 0.007 ns on the views' and the final check's
slow-corner mean, so the committed stage uses C2's pair, which the same timing
on C1's routed block (an earlier form of ``scripts/clock_shift_trial.tcl``) put
0.010 ns earlier. The hold slack of ``shift`` improves because its worst
paths run from ``clk_core`` registers to ``clk_ring`` registers, whose clocks now
lie closer together; the worst hold path is then a descriptor SRAM address at
the fast corner (+0.039 ns), as in ``func``. Register skew (0.487 ns slow), clock
slew (0.133 ns) and the SRAM clocks are as in R16, and the latest arrival grows
from 2.296 to 2.367 ns (C2) against the 2.56 ns limit.

Record run R18
~~~~~~~~~~~~~~

R18 is one uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8
SIGNOFF_CORES=8`` from a clean clone of commit 8fdc109 with an empty build
folder. It took 170 minutes, beside run R19 and trial C2, and exited
0. Its databases are byte-identical to R16's from ``synth.v`` to
``eco.odb``, and its ``clock_shift.odb`` and ``final.odb`` to trial C2's, which
ran the same stage at 4 threads.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 198 s
   PASS  electrical   19 of 19 items passed, 395 s
   PASS  slack        42 of 42 items passed, 397 s
   PASS  power        4 of 4 items passed, 590 s
   PASS  clocks       16 of 16 items passed, 681 s
   PASS  mutants      2 of 2 items passed, 1431 s
   PASS  drc          3 of 3 items passed, 2731 s
   OPEN  goals        6 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 163 s
   SIGNOFF OPEN eunice_arq (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, record

The goals item left open is the standard-cell area (1,072,143 um2 against
1,013,000 um2), and the frozen group stops on its start as before (``tool:`` row
in ``signoff/pending``). Power is 27.720 mW, 0.004 mW over R16, all of it in the
clock roots: the power group's per-instance report differs from R16's by more
than 0.1 uW only at the two new inverters and at ``ring_delay_10`` (removed),
``ring_delay_9`` and ``ring_delay_8``. Setup is +0.203 ns at the slow corner in ``func`` and hold +0.039 ns, at
the fast corner in both modes on a descriptor SRAM address, against R16's
+0.022 ns in ``shift``. IR drop 0.065% and 0.086%, worst data transition 1.344 ns,
clock pins at most 82.7 ps at typical, mutants 26 of 30 and 19 of 20, coverage
100%, faults 4 of 4. The twelve bench runs took 23.36 s of CPU, against R16's
16.33 s for the same RTL and bench, with three other runs on the machine.
``--record`` wrote the new figures into ``runs/signoff.csv`` (area, hold slack,
power and wire length changed).

Every own check and bad input of ``make signoff`` passed. ``check-final`` gave:

.. code-block:: text

   PASS skew clk_core func slow: 0.487 ns at 8090 registers (arrival 1.881 to 2.367, mean 2.154), limit 0.600
   PASS insertion clk_core func slow: latest arrival 2.367 ns at a register or SRAM clock pin, limit 2.560
   PASS skew clk_core func fast: 0.221 ns at 8090 registers (arrival 0.860 to 1.081, mean 0.979), limit 0.600
   PASS skew clk_ring func slow: 0.250 ns at 704 registers (arrival 2.092 to 2.341, mean 2.257), limit 0.600
   PASS arrival clk_core func slow: mean 2.154 ns at 8090 registers, release 2.1 2.122 ns, moved +0.032, limit 0.050
   PASS arrival clk_core func typical: mean 1.402 ns at 8090 registers, release 2.1 1.379 ns, moved +0.023, limit 0.050
   PASS arrival clk_core func fast: mean 0.979 ns at 8090 registers, release 2.1 0.952 ns, moved +0.027, limit 0.050
   PASS arrival clk_ring func slow: mean 2.257 ns at 704 registers, release 2.1 2.262 ns, moved -0.005, limit 0.050
   PASS arrival clk_ring func typical: mean 1.433 ns at 704 registers, release 2.1 1.444 ns, moved -0.011, limit 0.050
   PASS arrival clk_ring func fast: mean 0.987 ns at 704 registers, release 2.1 0.998 ns, moved -0.011, limit 0.050
   PASS sram clock func slow: g_bank\[5\].u_bank.u_sram.u_macro: pin 2.300 ns, 64 read-data registers at 2.196 ns, offset +0.104, limit 0.256
   PASS clock slew func slow: 0 of 14507 clock-tree pins over 0.150 ns, worst 0.133 ns at clk_core_tap_3_gates_2/A
   PASS scan_en slew slow: 0 of 13469 pins over 1.500 ns on 1747 nets to 9976 loads, worst 1.163 ns at g_bank[0].u_bank.wbus_data[87]_reg/SCE
   XPROP GATES PASS: no gated clock of 1160 clock gates unknown from the end of the resets to 4800 clk_core cycles after it
   SCAN SHIFT PASS: 8 chains, 2262 shifts
   check_frame: every check passed

Repeatability
~~~~~~~~~~~~~

R19 is ``make final THREADS=8`` from a second clean clone of 8fdc109 (106
minutes, beside R18). Its ``synth.v``, ``scan.odb``, ``place.odb``, ``cts.odb``,
``grt_clock.odb``, ``grt.odb``, ``route.odb``, ``eco_first.odb``, ``eco.odb``,
``clock_shift.odb`` and ``final.odb`` are byte-identical to R18's. Its
``final.gds`` differs from R18's only in the dates of its library and cell
records (the records other than ``BGNLIB`` and ``BGNSTR`` hash alike). The layout
picture in the README is R19's ``final.png``.

Views
~~~~~

``make views check-views-fails THREADS=4`` on R18's database wrote all twelve
models, ``check-views`` passed every part, and every bad input of
``check-views-fails`` was rejected. The abstract ``eunice_arq.lef`` is
byte-identical to release 2.4's (R16) and so to release 2.3's.

.. code-block:: text

   PASS clock paths: clk_core slow: model min 1.806 ns (release 2.1 1.801), model max 2.342 ns (release 2.1 2.374), register mean 2.101 ns (release 2.1 2.068), largest move +0.033, limit 0.050
   PASS clock paths: clk_core typical: model min 1.175 ns (release 2.1 1.176), model max 1.550 ns (release 2.1 1.579), register mean 1.370 ns (release 2.1 1.347), largest move -0.029, limit 0.050
   PASS clock paths: clk_core fast: model min 0.825 ns (release 2.1 0.808), model max 1.090 ns (release 2.1 1.108), register mean 0.959 ns (release 2.1 0.932), largest move +0.027, limit 0.050
   PASS clock paths: clk_ring slow: model min 2.009 ns (release 2.1 2.000), model max 2.351 ns (release 2.1 2.375), register mean 2.194 ns (release 2.1 2.202), largest move -0.024, limit 0.050
   PASS clock paths: clk_ring typical: model min 1.270 ns (release 2.1 1.274), model max 1.528 ns (release 2.1 1.542), register mean 1.396 ns (release 2.1 1.409), largest move -0.014, limit 0.050
   PASS clock paths: clk_ring fast: model min 0.874 ns (release 2.1 0.889), model max 1.052 ns (release 2.1 1.054), register mean 0.965 ns (release 2.1 0.977), largest move -0.015, limit 0.050
   check-views: PASS

Port timing counted from the mean arrival moved at most 0.004 ns against R16 at
any corner (the integration notes give the table).

Release run and CI
~~~~~~~~~~~~~~~~~~

``signoff run signoff/eunice_arq.toml --release`` on R18's database, with R18's
``runs/signoff.csv``, ended ``SIGNOFF FAIL eunice_arq (not signed off): 30
passed; failed: frozen, goals``, the goals on the area alone, with the record 19
of 19 and faults 4 of 4. ``.ci/run`` with an empty HOME passed on clean clones of
commits 57c3635 and d1da4d7 (4 passed, 0 failed, 24 and 21 minutes at 4
threads); they differ from 8fdc109 in records, documents, the trial script and
its input only.

Not done
~~~~~~~~

- The estimate gap at the worst endpoints stays 0.29 ns (R16's global route
  and ECO rounds, which R18 repeats), against about 0.25 ns.
- The root shift was chosen for R16's routed block and names no target: a
  change upstream of the ECO rounds that moves the trees needs new trial edits.
- The mutant draws at seeds 1, 2 and 4 were not run again, since the RTL is
  release 2.4's; the default draw ran in R18.
