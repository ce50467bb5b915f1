=============================
Eunice-ARQ integration notes
=============================

Eunice-ARQ is delivered to the modem chip as one hardened block, ``eunice_arq``,
on IHP SG13G2. At its default block window of 96 it contains six
``RM_IHPSG13_1P_512x64_c2_bm_bist`` buffer macros and one
``RM_IHPSG13_1P_256x32_c2_bm_bist`` descriptor macro, and no withdrawn memory
shape. The block sits between the framer on its west side and
the four carrier modems and decoders on its east side. Its function, ports and
registers are given in the Eunice-ARQ interface, and its structure and floorplan
in the Eunice-ARQ specification. A derivative at a block window of 128 is
described in `Derivative at the planned window`_.

Release 2.2 is a new implementation of release 2.1's RTL at release 2.1's
outline, rows and pins, made by run R12 (commit 6750885). Its placement, clock
tree and routing are new, and both modes' constraints now limit transitions. The
abstract did not change. ``make check-frame`` compared the final layout of run R12
with release 2.1's outline, rows and pins and found the die, the core and all
608 pins equal in layer, shape, place and orientation, so the pin order is
unchanged as well. The abstract ``eunice_arq.lef`` of run R12 is byte-identical to
that of run R6.

Release 2.3 (commit 2838953, run R13) changes the testbench only. Run R13
rebuilt run R12's databases byte for byte, so the layout, the abstract, the
netlists and the views of release 2.2 stand for release 2.3 unchanged. The views
were not written again from run R13.

Release 2.4 (commit 9e03cf2, run R16) gates the clocks of twelve register groups
that took the clock in every cycle, at release 2.2's outline, rows, pins and pin
order. Its RTL is proved equivalent to release 2.3's module by module, so the
ports behave exactly as before. ``make check-frame`` found the die, the core and
all 608 pins of run R16 equal to release 2.1's, and the abstract
``eunice_arq.lef`` of run R16 is byte-identical to release 2.3's. The power falls
from 36.40 to 27.72 mW. What changes for the top is the port timing and the
clock paths of the models (`Changes in release 2.4`_). The views' clock paths are
no longer all within 0.05 ns of release 2.1's, which the release requires, so
release 2.4 is not signed off either.

Release 2.4.1 (commit 8fdc109, run R18) is release 2.4's routed layout with both
clock trees moved at their root (`Changes in release 2.4.1`_). Its views' clock
paths and each clock's mean register arrival are within 0.05 ns of release 2.1's
at every corner, and its abstract ``eunice_arq.lef`` is byte-identical to
release 2.4's. Run R18's sign-off ended SIGNOFF OPEN on the area goal and the
frozen group's ``tool:`` row, so release 2.4.1 is not signed off either, and the
top should take release 2.4.1's views in place of release 2.4's.

Release 2.2 is not signed off. The sign-off run of run R12 ended SIGNOFF OPEN,
because the block missed the power and area goals of the release, with 36.40 mW
against at most 35.9 mW and 1,054,070 um2 of standard cells against at most
1,013,000 um2. The frozen group is open as well, because the sign-off command
cannot read a start that holds no cells, and ``make check-frame`` compares the
frame in its place. Every other group passed, with a setup slack of +0.299 ns and
a hold slack of +0.048 ns, and ``make check-views`` passes on its views (see
`Clock insertion delay`_).

Release 2.1 therefore remains the release that the top level integrates. It is a
functional ECO on the routed layout of release 2.0, signed off on run R6
(commit 53d12d7), whose sign-off run ended SIGNOFF PASS. Release 2.1's figures
come from run R6, with its views built from its final database
(``build/eunice_arq/fix/final.odb``), and release 2.2's from run R12, with its
views built from ``build/eunice_arq/final.odb``. Every table names its run.

Changes in release 2.2
======================

The abstract, the power straps and the pins are those of release 2.1, so a
floorplan and power grid made for release 2.1 take release 2.2 as they are. What
changes for the top is the port timing, the transition limits in the
constraints and the scan chains. The mean clock arrival at the registers is
held to release 2.1's.

The ``clk_core`` tree is new. An H-tree brings the clock to eight regional taps,
each clock gate is copied for every further compact group of eight registers,
and the tree is finished on a global route, where its last slew repair and its
balancing take place (Eunice-ARQ specification, section Clock distribution).

.. list-table:: Release 2.2 against release 2.1 (runs R12 and R6)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.1 (R6)
     - release 2.2 (R12)
   * - abstract, die, core, pins and pin order
     -
     - unchanged
   * - ``clk_core`` mean register arrival, slow corner (views)
     - 2.068 ns
     - 2.061 ns
   * - ``clk_core`` model clock paths, slow corner
     - 1.801 to 2.374 ns
     - 1.763 to 2.367 ns
   * - smallest port margin of the models
     - 0.145 ns (``ring_in*`` hold, fast)
     - 0.167 ns (``igr_*`` hold, fast)
   * - transition limits in both SDCs
     - none
     - 1.5 ns on data, 0.15 ns on the clock network
   * - scan chains
     - 1,098 to 1,102 flops
     - 1,099 flops each
   * - total power, typical corner, workload run
     - 39.88 mW
     - 36.40 mW
   * - standard-cell area
     - 1,066,381 um2
     - 1,054,070 um2
   * - static IR drop inside the block, worst rail
     - 0.879 mV (``VSS``)
     - 1.400 mV (``VDD``)

Changes in release 2.4
======================

The abstract, the power straps and the pins are those of release 2.1. The new
clock gates sit in the planned clock distribution, each copied for every group
of eight registers. The mean clock arrival at the registers stays within
0.05 ns of release 2.1's at every corner, but the spread of the clock paths is
narrower, so the models' latest ``clk_core`` path is 0.10 ns earlier than in
release 2.3. Ports whose registers now sit behind a gate need more setup time:
``sts*_rate`` feeds the compare that enables ``sts_rate_q``, and its setup from
the mean clock arrival grows from 1.388 to 3.284 ns at the slow corner, still
0.693 ns inside its budget.

.. list-table:: Release 2.4 against release 2.3, models without derates (runs R16 and R13, release 2.3's views written with release 2.4's views flow on R13's database)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.3 (R13)
     - release 2.4 (R16)
   * - abstract, die, core, pins and pin order
     -
     - unchanged
   * - ``clk_core`` model clock paths, slow / typical / fast
     - 1.763 to 2.367 / 1.149 to 1.550 / 0.807 to 1.075 ns
     - 1.737 to 2.266 / 1.128 to 1.498 / 0.790 to 1.053 ns
   * - ``clk_core`` mean register arrival, slow / typical / fast (views)
     - 2.061 / 1.342 / 0.937 ns
     - 2.029 / 1.321 / 0.923 ns
   * - ``clk_ring`` model clock paths, slow / typical / fast
     - 1.968 to 2.366 / 1.251 to 1.529 / 0.868 to 1.044 ns
     - 2.053 to 2.439 / 1.300 to 1.586 / 0.899 to 1.093 ns
   * - ``sts*`` setup from the mean arrival, slow (margin to the budget)
     - 1.388 ns (2.589 ns)
     - 3.284 ns (0.693 ns)
   * - ``igr_*`` setup from the mean arrival, slow (margin)
     - 2.985 ns (1.892 ns)
     - 3.739 ns (1.138 ns)
   * - ``egr*`` clock-to-output from the mean arrival, slow (margin)
     - 1.396 ns (3.081 ns)
     - 1.263 ns (3.214 ns)
   * - smallest port margin of the models
     - 0.167 ns (``igr_*`` hold, fast)
     - 0.151 ns (``sts*`` hold, fast)
   * - total power, typical corner, workload run
     - 36.40 mW
     - 27.72 mW
   * - standard-cell area
     - 1,054,070 um2
     - 1,072,183 um2


Changes in release 2.4.1
========================

Release 2.4.1 changes only the two clock roots of release 2.4's routed block. Two
``sg13g2_inv_8`` stand between the ``clk_core`` port and its first root buffer,
and the ``clk_ring`` root has one delay buffer fewer and one sized down to
``sg13g2_buf_4`` (Eunice-ARQ specification, section Clock distribution). Each
tree moves as a whole, so the port timing counted from the mean clock arrival is
within 0.004 ns of release 2.4's, and only the figures counted from the clock
pin move with the tree.

.. list-table:: Release 2.4.1 against release 2.4 and release 2.1, models without derates (runs R18, R16 and R6)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 2.1 (R6)
     - release 2.4 (R16)
     - release 2.4.1 (R18)
   * - ``clk_core`` model clock paths, slow / typical / fast
     - 1.801 to 2.374 / 1.176 to 1.579 / 0.808 to 1.108 ns
     - 1.737 to 2.266 / 1.128 to 1.498 / 0.790 to 1.053 ns
     - 1.806 to 2.342 / 1.175 to 1.550 / 0.825 to 1.090 ns
   * - ``clk_core`` mean register arrival, slow / typical / fast (views)
     - 2.068 / 1.347 / 0.932 ns
     - 2.029 / 1.321 / 0.923 ns
     - 2.101 / 1.370 / 0.959 ns
   * - ``clk_ring`` model clock paths, slow / typical / fast
     - 2.000 to 2.375 / 1.274 to 1.542 / 0.889 to 1.054 ns
     - 2.053 to 2.439 / 1.300 to 1.586 / 0.899 to 1.093 ns
     - 2.009 to 2.351 / 1.270 to 1.528 / 0.874 to 1.052 ns
   * - ``clk_ring`` mean register arrival, slow / typical / fast (views)
     - 2.202 / 1.409 / 0.977 ns
     - 2.238 / 1.426 / 0.990 ns
     - 2.194 / 1.396 / 0.965 ns
   * - ``sts*`` setup from the mean arrival, slow (margin to the budget)
     -
     - 3.284 ns (0.693 ns)
     - 3.288 ns (0.689 ns)
   * - ``igr_*`` setup from the mean arrival, slow (margin)
     -
     - 3.739 ns (1.138 ns)
     - 3.743 ns (1.134 ns)
   * - ``egr*`` clock-to-output from the mean arrival, slow (margin)
     -
     - 1.263 ns (3.214 ns)
     - 1.266 ns (3.211 ns)
   * - ``rst_core_n`` / ``rst_ring_n`` recovery at the port, slow (margin)
     -
     - -0.997 / -1.092 ns (9.530 / 9.625 ns)
     - -1.066 / -1.048 ns (9.599 / 9.581 ns)
   * - smallest port margin of the models
     -
     - 0.151 ns (``sts*`` hold, fast)
     - 0.149 ns (``sts*`` hold, fast)

The reset ports are bounded by a maximum delay from the port rather than from the
mean arrival, so their recovery moves with the tree: 0.069 ns more margin on
``rst_core_n`` and 0.044 ns less on ``rst_ring_n`` at the slow corner, both over
9.5 ns.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - what the chip provides
   * - ``clk_core``
     - 8.533 ns in functional mode, the framer's word clock, 40 ns in scan shift
   * - ``clk_ring``
     - 40 ns, asynchronous to ``clk_core`` in functional mode, timed together with
       it in scan shift
   * - ``rst_core_n``, ``rst_ring_n``
     - active low, asserted asynchronously, each held low for at least 160 ns
   * - ``scan_en``, ``test_mode``
     - both low in functional mode, both high in scan shift

The resets are synchronized inside the block, so the chip needs no reset
synchronizer of its own. Each reset is released through a synchronizer of two
flops in its own domain (``u_core_reset`` on ``clk_core`` and ``u_ring_reset`` on
``clk_ring`` in runs R6 and R12). The minimum length of 160 ns is four ``clk_ring``
periods, which lets the other domain's synchronizer see the reset. It holds in
both modes.

A reset of one domain alone keeps the other running. A core reset that overlaps
a ring reset is a joint reset, after which ingress and acks are held off for 4096
``clk_core`` cycles (35.0 us). A core reset that begins within 16 ``clk_ring``
cycles after a ring reset ends may be handled either way. A core reset alone
during the hold-off starts it again, and so can one that begins within 16
``clk_ring`` cycles after it ends. The chip's reset sequence must allow for this
hold-off before it expects ``igr_tready``. A core reset alone needs ``clk_ring``
running for the 16 ``clk_ring`` cycles before ``rst_core_n`` falls, and both
resets are applied where that cannot be assured.

Outline and pins
================

The die is 2,391.36 x 1,493.10 um. The outline was frozen at RTL freeze and does
not change.

All signal pins are on the west and east edges, on Metal3, 1.0 x 0.2 um, evenly
spaced over the core height. None is on the north or south edge, so the block can
abut other blocks there. The order below runs from south to north, and the
pitches are those of runs R6 and R12.

.. list-table::
   :header-rows: 1
   :widths: 10 60 14 16

   * - edge
     - ports, south to north
     - pins
     - pitch
   * - west
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_core_n``,
       ``igr_tdata[31:0]``, ``clk_core``, ``igr_tdata[63:32]``, ``igr_tvalid``,
       ``igr_tready``, ``clk_ring``, ``rst_ring_n``, ``ring_in_valid``,
       ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - 106
     - 13.78 um
   * - east
     - for each carrier from 0 to 3: ``egrN_tdata``, ``egrN_tvalid``,
       ``egrN_tlast``, ``egrN_tready``, ``ackN_valid``, ``ackN_data``,
       ``stsN_valid``, ``stsN_rate``
     - 500
     - 2.92 um

Port budgets
============

These are the specification's port budgets, against which the block is timed at
the slow and fast corners. The chip must keep its own share of every path within the rest
of the period. Every input is assumed to be driven by ``sg13g2_buf_4`` and every
output to drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - ports
     - mode
     - input delay
     - output delay
     - share
   * - ``igr_*``
     - func
     - 3.4 ns
     - 3.4 ns
     - 40%
   * - ``egr*``
     - func
     - 3.8 ns
     - 3.8 ns
     - 45%
   * - ``ack*``, ``sts*``
     - func
     - 4.3 ns
     -
     - 50%
   * - ``ring_*``
     - func
     - 16 ns
     - 16 ns
     - 40%
   * - ``scan_*``
     - func
     - 40% of the period
     - 40% of the period
     - 40%
   * - all ports
     - shift
     - 40% of the period
     - 40% of the period
     - 40%

Every external delay counts from the mean clock arrival at the block's
registers, not from the clock pin. The chip meets the budgets when the clocks of
its own registers on these paths arrive with the block's mean register arrival,
which is given for each corner in `Clock insertion delay`_. The minimum input
delay is 0 ns, and the uncertainties are 0.256 ns for setup and 0.05 ns for hold.

The asynchronous reset inputs and every crossing between the two clocks are
bounded by a maximum delay of 8.533 ns.

In release 2.2 both modes' constraints also limit the transition at every data
pin to 1.5 ns and at every pin of the clock network to 0.15 ns. The limits apply
to the block's ports too, so when the chip is timed flat with these constraints
its drivers must bring ``clk_core`` and ``clk_ring`` to the block within 0.15 ns
and every other input within 1.5 ns. Release 2.1's constraints carry no
transition limit, and the timing models of neither release carry one.

Power
=====

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its vertical
TopMetal1 straps, which run the full height of the die and which the top level
contacts from TopMetal2. The nets alternate every 37.8 um.

.. list-table:: Supply pins (runs R6 and R12, equal in both, views built from each run's final database)
   :header-rows: 1
   :widths: 14 22 14 16 18 16

   * - net
     - layer
     - straps
     - width
     - first strap at x
     - pitch
   * - ``VDD``
     - TopMetal1
     - 31
     - 2.20 um
     - 60.38 um
     - 75.60 um
   * - ``VSS``
     - TopMetal1
     - 32
     - 2.20 um
     - 22.58 um
     - 75.60 um

The block draws nothing on TopMetal2, which is left to the top, and the abstract
has neither pins nor obstructions there. It obstructs Metal1 to TopMetal1 over the
whole die, so the top routes across the block on TopMetal2 only. Signals stay on
Metal1 to Metal5.

The block's total power at the typical corner, with the activity of the workload
run, is 36.40 mW in run R12 and 39.88 mW in run R6, as measured by the sign-off
command's power check.

The static IR drop is limited to 30 mV (2.5% of 1.2 V) on each rail, from the
chip's supply to the block's cells, and the drops of the two levels add. The
block's own share was measured by the sign-off command's ir check at the typical
corner, with the activity of the workload run and an ideal supply on every
TopMetal1 pin shape. The figure therefore holds only where the top contacts every
strap. Release 2.2's worst ``VDD`` drop lies at a driver of the ``clk_core``
H-tree (``clk_core_htree_1_0_driver`` in run R12).

.. list-table:: Static IR drop (runs R6, commit 53d12d7, and R12, commit 6750885, sign-off ir check)
   :header-rows: 1
   :widths: 12 12 26 24 26

   * - rail
     - release
     - inside the block
     - limit
     - left to the top
   * - ``VDD``
     - 2.1
     - 0.854 mV (0.071%)
     - 30 mV (2.5%)
     - 29.15 mV (2.429%)
   * - ``VDD``
     - 2.2
     - 1.400 mV (0.117%)
     - 30 mV (2.5%)
     - 28.60 mV (2.383%)
   * - ``VSS``
     - 2.1
     - 0.879 mV (0.073%)
     - 30 mV (2.5%)
     - 29.12 mV (2.427%)
   * - ``VSS``
     - 2.2
     - 0.912 mV (0.076%)
     - 30 mV (2.5%)
     - 29.09 mV (2.424%)

Scan
====

The block holds eight scan chains, each from ``scan_in[N]`` to ``scan_out[N]``.
Chain 0 starts and ends on ``clk_core`` flops, and its ``clk_ring`` flops sit
between two lockup latches. The other chains are on ``clk_core`` alone. In shift,
``scan_en`` and ``test_mode`` are high and both clocks run at 40 ns from one
tester edge.

.. list-table:: Scan chains, traced in the final databases of runs R6 and R12
   :header-rows: 1
   :widths: 16 21 21 18 24

   * - chains
     - flops, release 2.1
     - flops, release 2.2
     - lockup latches
     - clocks
   * - 0
     - 1,099
     - 1,099
     - 2
     - ``clk_core``, ``clk_ring``
   * - 1
     - 1,102
     - 1,099
     - 0
     - ``clk_core``
   * - 2 to 4
     - 1,099 each
     - 1,099 each
     - 0
     - ``clk_core``
   * - 5 to 7
     - 1,098 each
     - 1,099 each
     - 0
     - ``clk_core``

Release 2.2 stitches its chains anew on its own placement, so every chain holds
1,099 flops, 8,792 in all as in release 2.1, and the chip's scan patterns must be
generated on release 2.2's netlist. ``make check-scan-shift`` shifted a pattern
through all eight chains of run R12's final database and compared every chain
after 1,099 shifts.
In release 2.1, chain 1 was three flops longer than in release 2.0, because the
ECO stitched the added registers ``stat_pair_index[0]`` to
``stat_pair_index[2]`` into it after ``stat_pair[9]``.

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so their
nets are checked by ``make check-final`` with that case analysis lifted. In run
R12 the worst transition at the slow corner was 1.053 ns on the ``scan_en`` tree
and 0.170 ns on ``test_mode``, against the 1.5 ns limit.

Hand-off views
==============

``make views`` builds the views from the final database
(``build/eunice_arq/final.odb``) into ``build/eunice_arq/views`` and then runs
``make check-views`` on them. Release 2.1's views were built the same way from
``build/eunice_arq/fix/final.odb`` into ``build/eunice_arq/fix/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - file
     - corner or mode
     - use at the top
   * - ``eunice_arq.gds``
     -
     - the block's layout in the chip GDS, for the chip's DRC and LVS
   * - ``eunice_arq.lef``
     -
     - abstract for floorplan, power grid, placement and routing
   * - ``eunice_arq_slow.lib``, ``eunice_arq_typical.lib``, ``eunice_arq_fast.lib``
     - ``func``, slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
     - timing model of the block as one cell, without derates
   * - ``eunice_arq_shift_slow.lib``, ``eunice_arq_shift_typical.lib``,
       ``eunice_arq_shift_fast.lib``
     - ``shift``, the same corners
     - timing model in scan shift, without derates
   * - ``eunice_arq_slow_derated.lib``, ``eunice_arq_typical_derated.lib``,
       ``eunice_arq_fast_derated.lib``
     - ``func``, the same corners
     - timing model with the constraints' derates
   * - ``eunice_arq_shift_slow_derated.lib``, ``eunice_arq_shift_typical_derated.lib``,
       ``eunice_arq_shift_fast_derated.lib``
     - ``shift``, the same corners
     - timing model in scan shift with the constraints' derates
   * - ``eunice_arq.v``
     -
     - netlist without supply pins, for flat timing and gate-level simulation
   * - ``eunice_arq_pg.v``
     -
     - netlist with ``VDD`` and ``VSS``, for the chip's LVS
   * - ``eunice_arq_slow.spef``, ``eunice_arq_typical.spef``, ``eunice_arq_fast.spef``
     - slow (12% more capacitance), typical, fast (12% less)
     - parasitics of the block for flat timing with its netlist
   * - ``eunice_arq_func.sdc``, ``eunice_arq_shift.sdc``
     - ``func``, ``shift``
     - the block's own constraints, for flat timing of the block inside the chip
   * - ``summary.rpt``
     -
     - the figures of these notes

In run R12 ``make check-views`` passed on every item, the clock paths included
(see `Clock insertion delay`_), so ``summary.rpt`` is kept with the views. Its
parts are also left in ``build/eunice_arq/views_parts``, in ``design.rpt`` and
one report for each mode and corner, from ``func_slow.rpt`` to ``shift_fast.rpt``
(``slow.rpt``, ``typical.rpt`` and ``fast.rpt`` in runs R6 and R12).

Each corner's parasitics, and the timing models of each mode and corner, are
written in an OpenROAD session that has only that corner loaded. With several
corners in one session, every model would take the slow corner's
clock-to-output, which hides hold misses at the top. The models are written
without a driving cell on any input, because a driving cell on the clock pin
enters every arc of the model and one on a data input enters its checks, while
the top times its own drivers. The ``clk_core`` pin loads its driver with
0.0195 pF in release 2.2's slow model (0.0196 pF in release 2.1's). The effect of an
``sg13g2_buf_4`` driver there was last measured in run R1, whose pin presented
0.191 pF. In that run the driver added about 0.30 ns, and ``make check-final``
measured a mean register arrival of 3.453 ns with it against 3.151 ns in the
views. The models give no minimum clock-to-output, and they list ``VDD`` and
``VSS`` as inputs without arcs.

Since release 2.4 the views hold two sets of timing models, each in both modes
at all three corners. The shift models time both clocks at 40 ns with the scan
ports constrained as in ``eunice_arq_shift.sdc``, where ``scan_en`` and
``test_mode`` are held high, so these two ports have no arc. The set without
derates is written as before and carries no on-chip variation, since
``write_timing_model`` leaves the derates aside. The derated set carries the
constraints' derates, 0.95 early and 1.05 late on cell and net delays. It is
written in the same session, after the timer's delays have been written to SDF,
scaled by these derates and annotated back, so its clock tree paths are those
of the block timed flat with the derates. Register setup and hold times are not
derated, as in the constraints, nor is the change of a clock-to-output with the
load, which the table takes from the output cell's library. The top reads the
set without derates when it applies OCV derates of its own to the block's arcs,
and the derated set when it does not. A derated set must never be derated again
by the top, since the block's paths would then carry the derates twice.

The two SDC files stand alone. They are written out by the timer after the
project's constraints have been read on the final database with every corner
loaded, so that each port delay names the register whose clock arrival is
nearest the mean at all three corners. ``make check-views`` reads each of them
back alone on ``eunice_arq.v`` and the typical Liberty files, and fails on any
error or unmatched object. It also fails on a missing or empty view, a pin or
obstruction on TopMetal2, a supply pin off TopMetal1, a signal pin on another
edge than its interface's, an SDC that sources a file or names a variable or an
absolute path, and models that give the same clock-to-output at two corners.
Since release 2.2 it also fails when a model's minimum or maximum clock path or
the views' mean register arrival lies more than 0.05 ns from release 2.1's.
This holds the functional models without derates only. Since release 2.4 every
set must be present and parsable, differ at each corner, and each derated
model must have clock tree paths within 0.005 of the early and late derates
times those of the matching model without derates, and no check or delay below
it. A model without derates given as a derated one therefore fails.
``make check-views-fails`` shows it rejecting such inputs, and a set that lacks
one shift model.

Timing of the views
===================

Clock insertion delay
---------------------

The model's figures are its minimum and maximum clock tree paths. The register
figures are taken in the final database over every register clock pin of the
clock, midway between the early and late arrival, with the clock gates and SRAM
clock pins left out. Both count from the clock pin with an ideal edge.

.. list-table:: Clock insertion delay in ns (runs R6, commit 53d12d7, and R12, commit 6750885, views built from each run's final database)
   :header-rows: 1
   :widths: 14 12 10 12 12 14 14 12

   * - clock
     - corner
     - release
     - model min
     - model max
     - registers min
     - registers mean
     - registers max
   * - ``clk_core``
     - slow
     - 2.1
     - 1.801
     - 2.374
     - 1.835
     - 2.068
     - 2.349
   * - ``clk_core``
     - slow
     - 2.2
     - 1.763
     - 2.367
     - 1.782
     - 2.061
     - 2.343
   * - ``clk_core``
     - typical
     - 2.1
     - 1.176
     - 1.579
     - 1.194
     - 1.347
     - 1.559
   * - ``clk_core``
     - typical
     - 2.2
     - 1.149
     - 1.550
     - 1.165
     - 1.342
     - 1.513
   * - ``clk_core``
     - fast
     - 2.1
     - 0.808
     - 1.108
     - 0.826
     - 0.932
     - 1.093
   * - ``clk_core``
     - fast
     - 2.2
     - 0.807
     - 1.075
     - 0.822
     - 0.937
     - 1.048
   * - ``clk_ring``
     - slow
     - 2.1
     - 2.000
     - 2.375
     - 2.019
     - 2.202
     - 2.274
   * - ``clk_ring``
     - slow
     - 2.2
     - 1.968
     - 2.366
     - 1.990
     - 2.189
     - 2.296
   * - ``clk_ring``
     - typical
     - 2.1
     - 1.274
     - 1.542
     - 1.288
     - 1.409
     - 1.460
   * - ``clk_ring``
     - typical
     - 2.2
     - 1.251
     - 1.529
     - 1.268
     - 1.393
     - 1.462
   * - ``clk_ring``
     - fast
     - 2.1
     - 0.889
     - 1.054
     - 0.901
     - 0.977
     - 1.012
   * - ``clk_ring``
     - fast
     - 2.2
     - 0.868
     - 1.044
     - 0.881
     - 0.963
     - 1.010

Release 2.2's clock trees arrive slightly earlier than release 2.1's. At the
slow corner the ``clk_core`` model paths start 0.038 ns earlier and end 0.007 ns
earlier, and its mean register arrival is 0.007 ns earlier. ``clk_ring`` moved
by at most 0.032 ns (model minimum, slow corner). The specification holds each
clock's mean register arrival and the views' minimum and maximum clock paths
within 0.05 ns of release 2.1's, because the top counts every port budget from
that arrival (Eunice-ARQ specification, section Clock arrival held for the top
level). ``make check-views`` finds both clocks of release 2.2 within that range
at every corner, with a largest move of 0.038 ns (``clk_core`` model minimum,
slow corner).

``make check-final`` measures the mean register arrival on the final layout's
own parasitics. At the slow corner it reads 0.054 ns later than the views in both
run R6 and run R12.

.. list-table:: Mean register arrival in ns, ``make check-final`` (runs R6 and R12)
   :header-rows: 1
   :widths: 18 16 18 18 16 14

   * - clock
     - corner
     - release 2.1 (R6)
     - release 2.2 (R12)
     - moved
     - limit
   * - ``clk_core``
     - slow
     - 2.122
     - 2.115
     - -0.007
     - 0.050
   * - ``clk_core``
     - typical
     - 1.379
     - 1.374
     - -0.005
     - 0.050
   * - ``clk_core``
     - fast
     - 0.952
     - 0.957
     - +0.005
     - 0.050
   * - ``clk_ring``
     - slow
     - 2.262
     - 2.246
     - -0.016
     - 0.050
   * - ``clk_ring``
     - typical
     - 1.444
     - 1.427
     - -0.017
     - 0.050
   * - ``clk_ring``
     - fast
     - 0.998
     - 0.983
     - -0.015
     - 0.050

In release 2.1 the spread of ``clk_core`` over its registers (0.515 ns at the
slow corner) and its latest arrival were within the specification's clock tree
budget, as measured by ``make check-final`` on the same database. In run R12
the spread is 0.561 ns at the slow corner (0.226 ns at the fast one), the latest
arrival 2.397 ns against 2.56 ns, and no pin of the clock network is over the
0.15 ns transition limit (worst 0.137 ns at the slow corner). Run R7, the first
layout of release 2.2, had failed the spread (0.768 ns), the mean arrival at the
slow corner (+0.058 ns) and the transition limit at two pins (0.265 ns).

Port timing of the models
-------------------------

Each model gives a setup and a hold requirement at every clocked input and a
clock-to-output at every clocked output, all counted from the clock pin. The
budgets count from the mean register arrival, so a port meets its budget when:

* setup requirement + mean arrival is at most the period less the input delay
  and the setup uncertainty,
* hold requirement - mean arrival is at most the minimum input delay less the
  hold uncertainty (-0.05 ns),
* clock-to-output at 10 fF - mean arrival is at most the period less the output
  delay and the setup uncertainty,
* and, for the resets, the recovery requirement is at most the 8.533 ns bound.

The table gives the worst port of each group as the model's figure and the
margin to the budget, for both releases. Every margin is positive at every
corner in both.

.. list-table:: Port timing of the models in ns, model / margin (runs R6, commit 53d12d7, and R12, commit 6750885, views built from each run's final database)
   :header-rows: 1
   :widths: 14 14 10 10 18 17 17

   * - ports
     - check
     - budget
     - release
     - slow
     - typical
     - fast
   * - ``igr_*``
     - setup
     - 4.877
     - 2.1
     - 1.919 / 0.891
     - 1.034 / 2.497
     - 0.612 / 3.333
   * - ``igr_*``
     - setup
     - 4.877
     - 2.2
     - 0.924 / 1.892
     - 0.507 / 3.028
     - 0.322 / 3.618
   * - ``igr_*``
     - hold
     - -0.050
     - 2.1
     - 1.215 / 0.803
     - 0.874 / 0.423
     - 0.652 / 0.230
   * - ``igr_*``
     - hold
     - -0.050
     - 2.2
     - 1.361 / 0.650
     - 0.964 / 0.327
     - 0.720 / 0.167
   * - ``igr_tready``
     - clock-to-out
     - 4.877
     - 2.1
     - 2.752 / 4.193
     - 1.730 / 4.494
     - 1.158 / 4.651
   * - ``igr_tready``
     - clock-to-out
     - 4.877
     - 2.2
     - 2.728 / 4.210
     - 1.745 / 4.473
     - 1.197 / 4.617
   * - ``egr*_tready``
     - setup
     - 4.477
     - 2.1
     - 0.660 / 1.750
     - 0.314 / 2.816
     - 0.139 / 3.406
   * - ``egr*_tready``
     - setup
     - 4.477
     - 2.2
     - 1.071 / 1.345
     - 0.488 / 2.647
     - 0.186 / 3.354
   * - ``egr*_tready``
     - hold
     - -0.050
     - 2.1
     - 1.374 / 0.644
     - 0.892 / 0.405
     - 0.625 / 0.257
   * - ``egr*_tready``
     - hold
     - -0.050
     - 2.2
     - 1.203 / 0.807
     - 0.818 / 0.474
     - 0.608 / 0.279
   * - ``egr*``
     - clock-to-out
     - 4.477
     - 2.1
     - 3.759 / 2.786
     - 2.373 / 3.451
     - 1.587 / 3.822
   * - ``egr*``
     - clock-to-out
     - 4.477
     - 2.2
     - 3.456 / 3.081
     - 2.186 / 3.633
     - 1.476 / 3.938
   * - ``ack*``
     - setup
     - 3.977
     - 2.1
     - -0.778 / 2.687
     - -0.537 / 3.168
     - -0.396 / 3.441
   * - ``ack*``
     - setup
     - 3.977
     - 2.2
     - -0.592 / 2.508
     - -0.460 / 3.095
     - -0.376 / 3.416
   * - ``ack*``
     - hold
     - -0.050
     - 2.1
     - 1.440 / 0.578
     - 0.949 / 0.348
     - 0.672 / 0.210
   * - ``ack*``
     - hold
     - -0.050
     - 2.2
     - 1.387 / 0.624
     - 0.937 / 0.355
     - 0.691 / 0.196
   * - ``sts*``
     - setup
     - 3.977
     - 2.1
     - -0.818 / 2.728
     - -0.558 / 3.188
     - -0.407 / 3.452
   * - ``sts*``
     - setup
     - 3.977
     - 2.2
     - -0.673 / 2.589
     - -0.476 / 3.112
     - -0.368 / 3.407
   * - ``sts*``
     - hold
     - -0.050
     - 2.1
     - 1.087 / 0.931
     - 0.728 / 0.569
     - 0.508 / 0.374
   * - ``sts*``
     - hold
     - -0.050
     - 2.2
     - 1.081 / 0.930
     - 0.729 / 0.563
     - 0.532 / 0.355
   * - ``ring_in*``
     - setup
     - 23.744
     - 2.1
     - -0.289 / 21.830
     - -0.229 / 22.564
     - -0.215 / 22.982
   * - ``ring_in*``
     - setup
     - 23.744
     - 2.2
     - -0.135 / 21.691
     - -0.120 / 22.471
     - -0.129 / 22.911
   * - ``ring_in*``
     - hold
     - -0.050
     - 2.1
     - 1.697 / 0.455
     - 1.094 / 0.265
     - 0.782 / 0.145
   * - ``ring_in*``
     - hold
     - -0.050
     - 2.2
     - 1.176 / 0.963
     - 0.763 / 0.580
     - 0.535 / 0.378
   * - ``ring_out*``
     - clock-to-out
     - 23.744
     - 2.1
     - 2.871 / 23.075
     - 1.812 / 23.340
     - 1.243 / 23.478
   * - ``ring_out*``
     - clock-to-out
     - 23.744
     - 2.2
     - 2.803 / 23.130
     - 1.764 / 23.373
     - 1.208 / 23.499
   * - ``scan_in``
     - setup
     - 4.864
     - 2.1
     - -0.364 / 3.160
     - -0.194 / 3.711
     - -0.105 / 4.036
   * - ``scan_in``
     - setup
     - 4.864
     - 2.2
     - -0.463 / 3.266
     - -0.334 / 3.856
     - -0.260 / 4.187
   * - ``scan_in``
     - hold
     - -0.050
     - 2.1
     - 1.228 / 0.790
     - 0.868 / 0.429
     - 0.638 / 0.244
   * - ``scan_in``
     - hold
     - -0.050
     - 2.2
     - 1.239 / 0.771
     - 0.799 / 0.493
     - 0.562 / 0.325
   * - ``scan_out``
     - clock-to-out
     - 4.864
     - 2.1
     - 4.602 / 2.330
     - 2.885 / 3.325
     - 1.897 / 3.899
   * - ``scan_out``
     - clock-to-out
     - 4.864
     - 2.2
     - 3.958 / 2.966
     - 2.489 / 3.717
     - 1.727 / 4.074
   * - ``rst_core_n``
     - recovery
     - 8.533
     - 2.1
     - -1.258 / 9.791
     - -0.879 / 9.412
     - -0.635 / 9.168
   * - ``rst_core_n``
     - recovery
     - 8.533
     - 2.2
     - -0.990 / 9.523
     - -0.682 / 9.215
     - -0.495 / 9.028
   * - ``rst_ring_n``
     - recovery
     - 8.533
     - 2.1
     - -1.668 / 10.201
     - -1.081 / 9.614
     - -0.769 / 9.302
   * - ``rst_ring_n``
     - recovery
     - 8.533
     - 2.2
     - -1.659 / 10.192
     - -1.070 / 9.603
     - -0.761 / 9.294

Against release 2.1, the margins of release 2.2 moved by -0.405 to +1.001 ns.
The setup margins of ``egr*_tready``, ``ack*``, ``sts*`` and ``ring_in*`` shrank
by up to 0.405 ns and the recovery margin of ``rst_core_n`` by up to 0.268 ns,
the most at the slow corner. The hold margin of ``igr_*`` shrank by up to
0.153 ns, and no other hold margin by more than 0.019 ns. The setup margin of
``igr_*``, the clock-to-output margins of ``scan_out`` and ``egr*`` and the hold
margin of ``ring_in*`` grew. The smallest margin is 0.167 ns (``igr_*`` hold,
fast corner), against 0.145 ns (``ring_in*`` hold, fast corner) in release 2.1.

The table gives the functional models without derates, in which ``scan_en`` and
``test_mode`` have no arc, nor do the reserved ack bits ``ackN_data[47:45]``.
Releases 2.1 and 2.2 have no shift model, and flat timing of the chip in shift
uses the netlist, the SPEF and ``eunice_arq_shift.sdc``.

Because these models leave out the 5% derates, their margins are mostly larger
than the block's own slack on the same ports. The views' report gives that slack
as well, timed flat in the session that writes each model, with the derates and
without driving cells. It is positive for every group at every corner in both
releases and lies up to 0.40 ns below the model's margin (``rst_core_n``
recovery, slow corner). Only the clock-to-output slack of ``igr_tready`` and
``ring_out_data`` exceeds the margin. In release 2.1 that is ``igr_tready`` at the
typical and fast corners and ``ring_out_data[7]`` at every corner, by at most
0.016 ns, and in release 2.2 ``igr_tready`` at the typical and fast corners and
``ring_out_data[4]`` at every corner, by at most 0.038 ns. The chip should
therefore time these models with derates of its own, or read the derated set.

Derivative at the planned window
================================

The derivative ``eunice_arq_w128`` is the same RTL at a block window of 128,
with eight buffer macros and the descriptor macro, hardened as a flat block of
its own on a die of 2,631.84 x 1,644.30 um (Eunice-ARQ specification, section
Derivative at the planned window). A chip carries either the derivative or the
default block. No views of the derivative have been delivered yet.

Its views keep the default block's names. The module, the GDS top cell, the LEF
macro, the Liberty cell and the netlist's module are all ``eunice_arq``, since
that is the module name of the derivative's RTL top. The chip's design file
reads ``designs/eunice_arq_w128/eunice_arq.sv`` in place of
``rtl/eunice_arq.sv`` and instantiates ``eunice_arq`` without a parameter, which
gives the window of 128. The two files define the same module, so a chip's file
list holds only one of them.

The two blocks are told apart by their release, by the library folder that each
is delivered in, and by the ``ID`` register. Its field ``ID[7:0]`` carries the
block window, so the register reads 0x45410180 in the derivative and 0x45410160
in the default block (Eunice-ARQ interface, section Register map).

The ports, their sides, layer and order, the port budgets and both modes'
constraints are the default block's, with the pins spread over the derivative's
longer edges. Its clock arrival is not held to release 2.1's, so the top takes
the mean register arrival and clock paths from the derivative's own views.
