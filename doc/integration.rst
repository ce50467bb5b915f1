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
in the Eunice-ARQ specification.

The block is signed off on run R5 (commit 5fa2bc9), whose sign-off run ended
SIGNOFF PASS. The figures in these notes come from that run, with the views built
from its final database.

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
``clk_ring`` in run R5). The minimum length of 160 ns is four ``clk_ring``
periods, which lets the other domain's synchronizer see the reset. It holds in
both modes.

A reset of one domain alone keeps the other running. A core reset that overlaps
a ring reset is a joint reset, after which ingress and acks are held off for 4096
``clk_core`` cycles (35.0 us). A core reset that begins within 16 ``clk_ring``
cycles after a ring reset ends may be handled either way. The chip's reset
sequence must allow for this hold-off before it expects ``igr_tready``.

Outline and pins
================

The die is 2,391.36 x 1,493.10 um. The outline was frozen at RTL freeze and does
not change.

All signal pins are on the west and east edges, on Metal3, 1.0 x 0.2 um, evenly
spaced over the core height. None is on the north or south edge, so the block can
abut other blocks there. The order below runs from south to north, and the
pitches are those of run R5.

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

Power
=====

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its vertical
TopMetal1 straps, which run the full height of the die and which the top level
contacts from TopMetal2. The nets alternate every 37.8 um.

.. list-table:: Supply pins (run R5, commit 5fa2bc9, views built from its final database)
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

The static IR drop is limited to 30 mV (2.5% of 1.2 V) on each rail, from the
chip's supply to the block's cells, and the drops of the two levels add. The
block's own share was measured by the sign-off command's ir check at the typical
corner, with the activity of the workload run (39.91 mW in run R5) and an ideal
supply on every TopMetal1 pin shape. The figure therefore holds only where the
top contacts every strap.

.. list-table:: Static IR drop (run R5, commit 5fa2bc9, sign-off ir check)
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - inside the block
     - limit
     - left to the top
   * - ``VDD``
     - 0.735 mV (0.061%)
     - 30 mV (2.5%)
     - 29.27 mV (2.439%)
   * - ``VSS``
     - 0.854 mV (0.071%)
     - 30 mV (2.5%)
     - 29.15 mV (2.429%)

Scan
====

The block holds eight scan chains, each from ``scan_in[N]`` to ``scan_out[N]``.
Chain 0 starts and ends on ``clk_core`` flops, and its ``clk_ring`` flops sit
between two lockup latches. The other chains are on ``clk_core`` alone. In shift,
``scan_en`` and ``test_mode`` are high and both clocks run at 40 ns from one
tester edge.

.. list-table:: Scan chains, traced in the final database (run R5, commit 5fa2bc9)
   :header-rows: 1
   :widths: 16 28 28 28

   * - chains
     - flops
     - lockup latches
     - clocks
   * - 0
     - 1,099
     - 2
     - ``clk_core``, ``clk_ring``
   * - 1 to 4
     - 1,099 each
     - 0
     - ``clk_core``
   * - 5 to 7
     - 1,098 each
     - 0
     - ``clk_core``

Hand-off views
==============

``make views`` builds the views from the final database into
``build/eunice_arq/views`` and then runs ``make check-views`` on them.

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
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
     - timing model of the block as one cell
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

Each corner's parasitics and timing model are written in an OpenROAD session
that has only that corner loaded. With several corners in one session, every
model would take the slow corner's clock-to-output, which hides hold misses at
the top. The models are written without a driving cell on any input, because a
driving cell on the clock pin enters every arc of the model and one on a data
input enters its checks, while the top times its own drivers. The ``clk_core``
pin loads its driver with 0.0197 pF in the slow model. The effect of an
``sg13g2_buf_4`` driver there was last measured in run R1, whose pin presented
0.191 pF. In that run the driver added about 0.30 ns, and ``make check-final``
measured a mean register arrival of 3.453 ns with it against 3.151 ns in the
views. The models carry no on-chip variation, since ``write_timing_model``
leaves the derates aside, and give no minimum clock-to-output. They list ``VDD``
and ``VSS`` as inputs without arcs.

The two SDC files stand alone. They are written out by the timer after the
project's constraints have been read on the final database with every corner
loaded, so that each port delay names the register whose clock arrival is
nearest the mean at all three corners. ``make check-views`` reads each of them
back alone on ``eunice_arq.v`` and the typical Liberty files, and fails on any
error or unmatched object. It also fails on a missing or empty view, a pin or
obstruction on TopMetal2, a supply pin off TopMetal1, a signal pin on another
edge than its interface's, an SDC that sources a file or names a variable or an
absolute path, and models that give the same clock-to-output at two corners.
``make check-views-fails`` shows it rejecting such inputs.

Timing of the views
===================

Clock insertion delay
---------------------

The model's figures are its minimum and maximum clock tree paths. The register
figures are taken in the final database over every register clock pin of the
clock, midway between the early and late arrival, with the clock gates and SRAM
clock pins left out. Both count from the clock pin with an ideal edge.

.. list-table:: Clock insertion delay in ns (run R5, commit 5fa2bc9, views built from its final database)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - clock
     - corner
     - model min
     - model max
     - registers min
     - registers mean
     - registers max
   * - ``clk_core``
     - slow
     - 1.789
     - 2.373
     - 1.841
     - 2.065
     - 2.348
   * - ``clk_core``
     - typical
     - 1.156
     - 1.572
     - 1.181
     - 1.339
     - 1.552
   * - ``clk_core``
     - fast
     - 0.791
     - 1.099
     - 0.809
     - 0.924
     - 1.084
   * - ``clk_ring``
     - slow
     - 1.998
     - 2.372
     - 2.017
     - 2.202
     - 2.270
   * - ``clk_ring``
     - typical
     - 1.272
     - 1.541
     - 1.286
     - 1.408
     - 1.458
   * - ``clk_ring``
     - fast
     - 0.888
     - 1.054
     - 0.900
     - 0.976
     - 1.011

The spread of ``clk_core`` over its registers (0.51 ns at the slow corner) and
its latest arrival are within the specification's clock tree budget, as
measured by ``make check-final`` on the same database.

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
margin to the budget. Every margin is positive at every corner.

.. list-table:: Port timing of the models in ns, model / margin (run R5, commit 5fa2bc9, views built from its final database)
   :header-rows: 1
   :widths: 14 16 10 20 20 20

   * - ports
     - check
     - budget
     - slow
     - typical
     - fast
   * - ``igr_*``
     - setup
     - 4.877
     - 2.017 / 0.795
     - 1.142 / 2.397
     - 0.750 / 3.203
   * - ``igr_*``
     - hold
     - -0.050
     - 1.263 / 0.752
     - 0.894 / 0.395
     - 0.658 / 0.216
   * - ``igr_tready``
     - clock-to-out
     - 4.877
     - 2.729 / 4.214
     - 1.708 / 4.508
     - 1.139 / 4.662
   * - ``egr*_tready``
     - setup
     - 4.477
     - 0.661 / 1.751
     - 0.324 / 2.814
     - 0.128 / 3.425
   * - ``egr*_tready``
     - hold
     - -0.050
     - 1.396 / 0.620
     - 0.898 / 0.391
     - 0.624 / 0.250
   * - ``egr*``
     - clock-to-out
     - 4.477
     - 3.897 / 2.645
     - 2.442 / 3.373
     - 1.618 / 3.783
   * - ``ack*``
     - setup
     - 3.977
     - -0.775 / 2.687
     - -0.527 / 3.165
     - -0.385 / 3.438
   * - ``ack*``
     - hold
     - -0.050
     - 1.437 / 0.578
     - 0.944 / 0.345
     - 0.669 / 0.205
   * - ``sts*``
     - setup
     - 3.977
     - -0.812 / 2.724
     - -0.550 / 3.188
     - -0.399 / 3.452
   * - ``sts*``
     - hold
     - -0.050
     - 1.596 / 0.420
     - 1.032 / 0.256
     - 0.717 / 0.157
   * - ``ring_in*``
     - setup
     - 23.744
     - -0.279 / 21.821
     - -0.223 / 22.559
     - -0.211 / 22.978
   * - ``ring_in*``
     - hold
     - -0.050
     - 1.690 / 0.461
     - 1.090 / 0.268
     - 0.779 / 0.147
   * - ``ring_out*``
     - clock-to-out
     - 23.744
     - 2.866 / 23.080
     - 1.808 / 23.344
     - 1.240 / 23.481
   * - ``scan_in``
     - setup
     - 4.864
     - -0.219 / 3.017
     - -0.080 / 3.605
     - -0.020 / 3.960
   * - ``scan_in``
     - hold
     - -0.050
     - 1.218 / 0.797
     - 0.852 / 0.437
     - 0.622 / 0.252
   * - ``scan_out``
     - clock-to-out
     - 4.864
     - 4.674 / 2.255
     - 2.896 / 3.307
     - 1.877 / 3.911
   * - ``rst_core_n``
     - recovery
     - 8.533
     - -1.248 / 9.781
     - -0.862 / 9.395
     - -0.619 / 9.152
   * - ``rst_ring_n``
     - recovery
     - 8.533
     - -1.670 / 10.203
     - -1.082 / 9.615
     - -0.769 / 9.302

The models are written in functional mode, so ``scan_en`` and ``test_mode`` have
no arc, nor do the reserved ack bits ``ackN_data[47:45]``. The shift mode is not
modelled, and flat timing of the chip in shift uses the netlist, the
SPEF and ``eunice_arq_shift.sdc``.

Because the models leave out the 5% derates, their margins are mostly larger
than the block's own slack on the same ports. ``summary.rpt`` gives that slack as
well, timed flat in the session that writes each model, with the derates and
without driving cells. It is positive for every group at every corner and lies up
to 0.41 ns below the model's margin (``igr_tvalid`` setup, slow corner). Only
the clock-to-output slack of ``igr_tready`` at the typical and fast corners and
of ``ring_out_data[6]`` and ``ring_out_data[7]`` exceeds the margin, by at most
0.013 ns. The chip should therefore time the models with derates of its own.
