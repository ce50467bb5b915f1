Release 2.4.1: clock root shift
-------------------------------

Release 2.4.1 is release 2.4 (commit 9e03cf2, run R16) with one stage more,
``clock_shift`` (``flow/clock_shift.tcl``), between the ECO rounds and the final
stage. It is an ECO on release 2.4's routed database and changes no RTL,
constraint, placement or route outside the two clock roots. Release 2.4 missed one
of its targets: the views' clock paths of ``clk_core`` came out up to 0.108 ns
early and those of ``clk_ring`` up to 0.064 ns late against release 2.1's, where
0.05 ns is allowed (`Views`_ in release 2.4's records). The stage moves each tree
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
