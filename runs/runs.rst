Eunice-ARQ runs
===============

Every run that decided something is listed here, failed ones too. Timing is at
the slow corner (1.08 V, 125 C) in ``func`` with 5% OCV and 0.256 ns setup
uncertainty. Placement timing uses ideal clocks. Overflow is the global router's
total overflow. "Estimate" marks an unfinished route with ``-allow_congestion``.
Runs used 8 threads unless the record says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 16 10 10 10 10 8 14

   * - run
     - RTL
     - W
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - S1
     - before c4f2c4c
     - 128
     - synthesis, placement
     - -0.441
     - -263.7
     - -0.702 ideal
     - 22,411 estimate
     - not run
     - 863,188
   * - S2
     - c4f2c4c and edits
     - 96, 112, 128
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - P1
     - working tree 00:45
     - 96
     - global route
     - -0.107
     - -0.425
     - not timed
     - 59
     - not run
     - not recorded
   * - P2
     - working tree 01:00
     - 96
     - global route
     - -0.032
     - -0.059
     - not timed
     - 11
     - not run
     - not recorded
   * - P3
     - working tree 01:28
     - 96
     - global route
     - +0.011
     - 0
     - not timed
     - 0
     - not run
     - not recorded
   * - M2
     - working tree 01:55
     - 96
     - clock tree, global route
     - +0.031
     - 0
     - +0.027 slow, +0.024 fast
     - 116
     - not run
     - 2,010,043 incl. macros
   * - M3
     - dc7e275
     - 96
     - routed, GDS, sign-off groups
     - -1.502
     - -70.72
     - -0.078 func, -1.689 shift
     - 0
     - 0 router markers
     - 1,148,753
   * - M4
     - dc7e275
     - 96
     - global route
     - -0.958
     - -10.346
     - +0.099 slow, -0.119 fast
     - 0
     - not run
     - 1,155,622
   * - M10
     - dc7e275
     - 96
     - routed, GDS, full sign-off
     - -3.141 sign-off
     - -84.37 sign-off
     - -0.014 func, -2.551 shift
     - 0
     - 0 markers, drc and lvs pass
     - 1,157,100
   * - C5
     - dc7e275
     - 96
     - clock tree, global route (trial on M10's placement)
     - -0.466
     - -18.944
     - -0.244 func, -0.244 shift
     - 0
     - not run
     - not recorded
   * - E1
     - dc7e275
     - 96
     - ECO on M10's routed database
     - -0.432
     - -4.912
     - -0.072 slow, -0.092 fast
     - 0
     - 0 router markers
     - not recorded
   * - M11
     - 4bce66d
     - 96
     - routed, ECO, GDS, full sign-off
     - -0.933 sign-off
     - -2.184 sign-off
     - 0 (passes)
     - 0
     - 0 markers, drc not recorded
     - 1,154,474
   * - R1
     - a1b80e4 (RTL 4bce66d)
     - 96
     - make signoff from a clean checkout: GDS, full sign-off, own checks
     - -0.883 sign-off
     - -9.835 sign-off
     - func met, -0.201 shift
     - 0
     - 0 markers; drc and lvs pass
     - 1,145,549
   * - M12
     - 96d65c9 (RTL 4bce66d)
     - 96
     - global route, stopped (trial)
     - -0.069 at the clock tree
     - -0.133 at the clock tree
     - -1.18 at global route, repair unfinished
     - not reached
     - not run
     - not recorded
   * - E2
     - 4fb6029 eco stage on R1's route
     - 96
     - two ECO rounds, final; sign-off timing groups only
     - -0.182 sign-off
     - -0.355 sign-off
     - func met, -0.186 shift
     - 0
     - 0 router markers; drc and lvs not run
     - not recorded
   * - T1
     - 4b2ff95 before the far-load buffers
     - 96
     - global route; detailed route and two ECO rounds by hand (trial)
     - -0.136 after two ECO rounds
     - -0.74 after two ECO rounds
     - met after the ECO rounds
     - 0
     - 0 router markers; drc not run
     - 1,121,089
   * - T1c
     - T1's route, ECO setup margin 0.25 ns
     - 96
     - ECO round 2 crashed (trial)
     - -0.127 after round 1
     - -0.157 after round 1
     - met after round 1
     - not run
     - not run
     - not recorded
   * - R2
     - 4b2ff95 (RTL 4bce66d)
     - 96
     - make signoff from a clean checkout: GDS, full sign-off, own checks
     - -0.059 sign-off
     - -0.059 sign-off
     - met in both modes
     - 0
     - 0 markers; drc and lvs pass
     - 1,120,965
   * - R3
     - ee164be on R2's checkout (RTL 4bce66d)
     - 96
     - ECO rounds, final and GDS again, full sign-off, own checks, views
     - -0.060 sign-off
     - -0.060 sign-off
     - met in both modes
     - 0
     - 0 markers; drc and lvs pass
     - 1,121,031
   * - T2
     - R3's route, late clock gates tapped earlier in the ECO
     - 96
     - ECO round 1, round 2 stopped (trial)
     - -0.328 after round 1
     - -0.424 after round 1
     - -0.020 fast after round 1
     - not run
     - 0 router markers
     - not recorded
   * - v1.0
     - 382bed1 on R3's database
     - 96
     - release run (``--release``)
     - -0.060 sign-off
     - -0.060 sign-off
     - met in both modes
     - 0
     - 0 markers; drc and lvs pass
     - 1,121,031
   * - T3
     - e8d0646 on R3's checkout (own clock distribution)
     - 96
     - tree to ECO (trial)
     - -0.015 at global route; -1.217 after ECO round 2
     - -0.015 at global route
     - met at the slow corner; -0.002 fast at global route
     - 0
     - 0 router markers
     - 1,065,998
   * - T4
     - R3's route, ECO setup repair by sizing only
     - 96
     - ECO rounds, final, sign-off slack and electrical (trial, 4 threads)
     - +0.203 sign-off
     - 0 sign-off
     - met in both modes
     - 0
     - 0 router markers
     - not recorded
   * - R4
     - clean checkout of 8a782eb, ECO from 95598c5 (RTL 4bce66d)
     - 96
     - full flow, full sign-off (SIGNOFF FAIL on slack), own checks
     - -0.061 sign-off
     - -0.061 sign-off
     - met in both modes
     - 0
     - 0 markers; drc and lvs pass
     - 1,065,296
   * - R5
     - 5fa2bc9 on R4's checkout (RTL 4bce66d)
     - 96
     - ECO rounds, final and GDS again, full sign-off (SIGNOFF PASS), own checks, views
     - +0.219 sign-off
     - 0 sign-off
     - met in both modes
     - 0
     - 0 markers; drc and lvs pass
     - 1,065,193
   * - v2.0
     - 0fada57 on R5's database
     - 96
     - release run (``--release``), SIGNOFF PASS
     - +0.219 sign-off
     - 0 sign-off
     - met in both modes
     - 0
     - 0 markers; drc and lvs pass
     - 1,065,193
   * - F1
     - 0fada57 and eco/rtl.patch
     - 96
     - functional patch on R5's database, routed and extracted
     - -2.303
     - not recorded
     - +0.031
     - 0
     - 0 markers
     - not recorded
   * - F2
     - 0fada57 and eco/rtl.patch
     - 96
     - functional patch on a rebuild of release 2.0, routed and extracted
     - -0.267
     - -0.709
     - +0.031
     - 0
     - 0 markers
     - not recorded
   * - F3
     - 0fada57 and eco/rtl.patch
     - 96
     - as F2 with more buffers, then sizing in place; sign-off groups by --only
     - -0.142, then +0.075 (+0.250 sign-off)
     - -0.142, then 0
     - +0.031 (+0.022 sign-off)
     - 0
     - 0 markers
     - 1,066,361
   * - R6
     - 0fada57 and eco/rtl.patch, flow 53d12d7
     - 96
     - release 2.0 rebuilt from an empty folder, functional patch, sizing in place, full sign-off (SIGNOFF PASS), own checks, views
     - +0.222 sign-off
     - 0 sign-off
     - met in both modes
     - 0
     - 0 markers; drc and lvs pass
     - 1,066,381
   * - v2.1
     - 53d12d7 on R6's database
     - 96
     - release run (``--release``), SIGNOFF PASS
     - +0.222 sign-off
     - 0 sign-off
     - met in both modes
     - 0
     - 0 markers; drc and lvs pass
     - 1,066,381

   * - A0
     - release 2.1, fba6f0a and edits
     - 96
     - global route
     - -0.091
     - -0.091
     - -0.070 fast
     - 0
     - not run
     - 1,042,130
   * - A1
     - release 2.1, fba6f0a and edits
     - 96
     - global route
     - -0.203
     - -1.181
     - -0.026 fast
     - 0
     - not run
     - 1,051,779
   * - A2
     - release 2.1, fba6f0a and edits
     - 96
     - global route, stopped (EST-0104)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - A3
     - release 2.1, 22aced6
     - 96
     - global route, stopped (EST-0104)
     - +0.023 at the clock tree
     - 0 at the clock tree
     - +0.029 fast, at the clock tree
     - not run
     - not run
     - 1,023,294 at the clock tree
   * - A4
     - release 2.1, 96f605a
     - 96
     - global route
     - -0.019
     - -0.019
     - -0.028 fast
     - 0
     - not run
     - 1,047,313

   * - R7
     - release 2.1, d27f98d
     - 96
     - record run (``make signoff --record``), SIGNOFF FAIL on the power and area goals, frozen open
     - +0.255 sign-off
     - 0 sign-off
     - +0.045
     - 0
     - 0 markers; drc and lvs pass
     - 1,055,912
   * - R7b
     - release 2.1, bbee005
     - 96
     - sign-off, stopped during drc and mutants
     - +0.169 flow
     - 0 flow
     - +0.030 flow
     - 0
     - not run
     - 1,056,257
   * - T9
     - release 2.1, 1fa594b
     - 96
     - trial to the final database and partial sign-off (power, clocks, slack, electrical)
     - +0.372 sign-off
     - 0 sign-off
     - +0.033
     - 0
     - not run
     - 1,053,822
   * - T11
     - release 2.1, 8b0dcd4
     - 96
     - global route from T9's clock tree, 4 threads
     - +0.038
     - 0
     - +0.026
     - 0
     - not run
     - not recorded
   * - R8
     - release 2.1, fb051e1
     - 96
     - record run, stopped at the clock tree
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - R9
     - release 2.1, 8b0dcd4
     - 96
     - record run, stopped at global route (``macro_keepouts`` unknown)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - R10
     - release 2.1, 3a5f3c8
     - 96
     - record run, SIGNOFF OPEN (frozen and the goals on their rows); check-final failed at one clock pin (0.154 ns)
     - +0.310 sign-off
     - 0 sign-off
     - +0.048
     - 0
     - 0 markers; drc and lvs pass
     - 1,053,985
   * - R12
     - release 2.1, 6750885
     - 96
     - record run (``make signoff --record``), SIGNOFF OPEN (frozen and the goals on their rows); every own check passed; release 2.2
     - +0.299 sign-off
     - 0 sign-off
     - +0.048
     - 0
     - 0 markers; drc and lvs pass
     - 1,054,070
   * - R13
     - release 2.1, 2838953
     - 96
     - record run (``make signoff --record``), SIGNOFF OPEN (frozen and the goals on their rows), faults 4 of 4; every own check passed; release 2.3, R12's layout rebuilt byte for byte
     - +0.299 sign-off
     - 0 sign-off
     - +0.048
     - 0
     - 0 markers; drc and lvs pass
     - 1,054,070
   * - R13 release
     - 2838953 on R13's database
     - 96
     - release run (``--release``), SIGNOFF FAIL on frozen and the goals, record 19 of 19, faults 4 of 4
     - +0.299 sign-off
     - 0 sign-off
     - +0.048
     - 0
     - 0 markers; drc and lvs pass
     - 1,054,070
   * - R14
     - release 2.4 trial, ceb2da4
     - 96
     - final database (trial, G1's ten groups gated); sign-off power and slack groups alone: 29.04 mW; ``check-final`` passed
     - +0.182 sign-off
     - 0 sign-off
     - +0.016
     - 0
     - 0 markers
     - 1,063,759
   * - R15
     - release 2.4, 3ff8e9f
     - 96
     - final database (trial, every planned group gated), byte-identical to R16's from ``synth.v`` to ``final.odb``; global route -0.487 ns at 3 endpoints, closed by the first ECO round; sign-off power, electrical, slack and clocks groups passed, 27.72 mW
     - +0.203 sign-off
     - 0 sign-off
     - +0.022
     - 0
     - 0 markers
     - 1,072,183
   * - R16
     - release 2.4, 9e03cf2
     - 96
     - record run (``make signoff --record``), SIGNOFF OPEN (frozen and the area goal on their rows), power 27.72 mW, faults 4 of 4; every own check passed; check-views failed on the views' clock paths
     - +0.203 sign-off
     - 0 sign-off
     - +0.022
     - 0
     - 0 markers; drc and lvs pass
     - 1,072,183
   * - R17
     - release 2.4, 9e03cf2
     - 96
     - route (``make route``, second clean clone), byte-identical to R16 from ``synth.v`` to ``route.odb``
     - -0.487 estimate
     - -0.552 estimate
     - +0.072
     - 0
     - 0
     - 1,072,183 at R16's final stage
   * - R16 release
     - 9e03cf2 on R16's database
     - 96
     - release run (``--release``), SIGNOFF FAIL on frozen and the area goal, record 19 of 19, faults 4 of 4
     - +0.203 sign-off
     - 0 sign-off
     - +0.022
     - 0
     - 0 markers; drc and lvs pass
     - 1,072,183
   * - C1 (2.4.1)
     - 8fdc109's stage with ``sg13g2_inv_8`` then ``sg13g2_inv_16``, on R16's ``eco.odb``
     - 96
     - final database (root-shift trial), check-final and check-views passed, 0.007 ns left on the slow-corner mean
     - +0.203 sign-off
     - 0 sign-off
     - +0.039
     - 0
     - 0 markers
     - 1,072,160
   * - C2 (2.4.1)
     - 8fdc109's stage on R16's ``eco.odb``, 4 threads
     - 96
     - final database (root-shift trial), byte-identical to R18's ``clock_shift.odb`` and ``final.odb``; check-final, check-views and the timing groups passed
     - +0.203 sign-off
     - 0 sign-off
     - +0.039
     - 0
     - 0 markers
     - 1,072,143
   * - R18
     - release 2.4.1, 8fdc109
     - 96
     - record run (``make signoff --record``), SIGNOFF OPEN (frozen and the area goal on their rows), power 27.72 mW, faults 4 of 4; every own check passed; check-views passed
     - +0.203 sign-off
     - 0 sign-off
     - +0.039
     - 0
     - 0 markers; drc and lvs pass
     - 1,072,143
   * - R19
     - release 2.4.1, 8fdc109
     - 96
     - final (``make final``, second clean clone), byte-identical to R18 from ``synth.v`` to ``final.odb``
     - -0.487 estimate
     - -0.552 estimate
     - +0.072
     - 0
     - 0
     - 1,072,143 at R18's final stage
   * - R18 release
     - 8fdc109 on R18's database
     - 96
     - release run (``--release``), SIGNOFF FAIL on frozen and the area goal, record 19 of 19, faults 4 of 4
     - +0.203 sign-off
     - 0 sign-off
     - +0.039
     - 0
     - 0 markers; drc and lvs pass
     - 1,072,143
   * - R20
     - 6b48471 (release 2.4.1's RTL with the derivative's level settings)
     - 96
     - final (``make final``, clean clone), byte-identical to R18 from ``synth.v`` to ``final.odb``
     - -0.487 estimate
     - -0.552 estimate
     - +0.072
     - 0
     - 0
     - 1,072,143 at R18's final stage
   * - D1
     - 6b48471, derivative ``eunice_arq_w128``
     - 128
     - function groups (lock, design, bench, coverage, mutants) and faults, 26 of 30 and 18 of 20, faults 4 of 4
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 812,444 at synthesis
   * - D2
     - 4832540 and the crossbar per channel, derivative and default block
     - 96, 128
     - function groups at both windows, 26 of 30 and 19 of 20 (96), 26 of 30 and 18 of 20 (128); ``equiv-gating`` 8 proofs passed; default ``synth.v`` byte-identical to R18's
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 731,610 at synthesis (W = 96)
   * - W1
     - ebe135b, derivative
     - 128
     - clock tree; ``grt_clock`` stopped on GRT-0116 after 51 minutes
     - -0.286 placed, -0.010 after the tree
     - -2.846 placed
     - +0.030
     - 27,858 estimate; 18,538 and 21,633 at 30 iterations (placed, after the tree)
     - not run
     - 1,204,876 after the tree
   * - W2
     - W1 and the lane read-data registers anchored
     - 128
     - placement
     - -0.109
     - -0.368
     - not timed
     - 33,781 estimate
     - not run
     - not recorded
   * - W3
     - W2 and a fence round the crossbar
     - 128
     - placement, every other cell spread over the die
     - -8.471
     - -12,710.8
     - not timed
     - 934,516 estimate
     - not run
     - not recorded
   * - W4
     - W2 and the descriptor macro in the middle of the east region
     - 128
     - clock tree; stopped in ``grt_clock``
     - -0.544 placed, -0.024 after the tree
     - -12.672 placed
     - +0.030
     - 31,444 estimate
     - not run
     - 1,207,458 after the tree
   * - W5
     - W4 with a 120 um corridor
     - 128
     - clock tree; stopped in ``grt_clock``
     - -0.441 placed, -1.012 after the tree
     - -7.438 placed
     - +0.030
     - 44,598 estimate
     - not run
     - 1,202,922 after the tree
   * - W6
     - W2 and the crossbar's cells anchored
     - 128
     - clock tree
     - -0.528 placed, -0.777 after the tree
     - -10.125 placed
     - +0.030
     - 32,563 and 35,327 at 30 iterations (placed, after the tree)
     - not run
     - 1,212,876 after the tree
   * - W7
     - W6 and partial blockages over the channels
     - 128
     - legalization failed (DPL-0036, 331 cells)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - W8
     - W6 and soft blockages over the channels
     - 128
     - clock tree
     - -0.126 placed, -0.131 after the tree
     - -0.367 placed
     - +0.029
     - 37,569 at 30 iterations (placed)
     - not run
     - 1,215,904 after the tree
   * - W9
     - W1 with a 150 um corridor without rows
     - 128
     - placement
     - -0.417
     - -3.803
     - not timed
     - 43,773 estimate; 40,039 at 30 iterations
     - not run
     - not recorded
   * - W10
     - W1 with the crossbar per channel in the RTL (not kept)
     - 128
     - clock tree
     - -0.396 placed, +0.036 after the tree
     - -7.122 placed
     - +0.030
     - 25,553 estimate; 14,439 and 17,792 at 30 iterations (placed, after the tree)
     - not run
     - 1,200,970 after the tree
   * - W11
     - W10 and the lane registers anchored
     - 128
     - placement
     - -0.403
     - -6.900
     - not timed
     - 41,678 estimate; 38,365 at 30 iterations
     - not run
     - not recorded
   * - W12
     - W10 and hard blockages over the middle of both channels
     - 128
     - clock tree
     - -0.453 placed, -1.109 after the tree
     - -3.944 placed
     - +0.029
     - 28,656 estimate; 486 at 50 iterations with W16's adjustments (after the tree)
     - not run
     - 1,203,435 after the tree
   * - W13
     - W12 and the lane registers anchored
     - 128
     - clock tree
     - -0.231 placed, +0.035 after the tree
     - -1.655 placed
     - +0.031
     - 35,320 estimate; 9,670 at 50 iterations with W16's adjustments (after the tree)
     - not run
     - 1,206,064 after the tree
   * - W14
     - W10 at a placement density of 0.60
     - 128
     - clock tree
     - -0.261 placed, -0.221 after the tree
     - -1.647 placed
     - +0.034
     - 13,925 estimate; after the tree at 50 iterations 9,218 (default block's adjustments), 2,916 (0.55/0.45/0.15), 0 (0.45/0.40/0.10 and 0.30/0.30/0.05)
     - not run
     - 1,187,469 after the tree
   * - W15
     - W10's database after the tree, global-route adjustments 0.30/0.30/0.05
     - 128
     - ``grt_clock`` stopped on GRT-0116 (187 congested edges)
     - not timed
     - not timed
     - not timed
     - 103 at 30 iterations (probe)
     - not run
     - 1,200,970 after the tree
   * - W16
     - fcb8d0b, derivative
     - 128
     - ``grt`` (both global routes without overflow); detailed route, 0 router markers; ``eco_first`` stopped on one antenna net after its repairs (extracted before them: -0.468 setup, -0.163 and -0.115 hold)
     - -0.261 placed, -0.221 after the tree, -0.130 at the end of ``grt``
     - -0.175 at the end of ``grt``
     - -0.200 (fast, 31 endpoints) at the end of ``grt``
     - 0
     - 0 router markers, 8 antenna nets at the route stage
     - 1,204,252 at the end of ``grt``
   * - W17
     - W16 with clock runs through the corridor (left out at first, in the flow since b9e2987)
     - 128
     - ``grt`` (without overflow)
     - -0.183 after the tree, -0.132 at the end of ``grt``
     - -0.221 at the end of ``grt``
     - -0.069 (fast, 26 endpoints) at the end of ``grt``
     - 0
     - not run
     - not recorded
   * - W18
     - W16's ``eco_first`` database at its stop, one buffer split
     - 128
     - incremental route of the split net, 0 router markers, 0 antenna nets (``repair_antennas -jumper_only`` on the same database: 1)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not recorded
   * - W19
     - W17 with the tree stage's clock-slew repairs at 0.110 ns in place of 0.130 ns (not kept)
     - 128
     - ``grt_clock``; stopped in ``grt`` to free the cores
     - not read
     - not read
     - not read
     - not read
     - not run
     - not recorded
   * - R21
     - fcb8d0b, default block
     - 96
     - ``make final`` from a clean clone, byte-identical to R18's databases from ``synth.v`` to ``final.odb``
     - as R18
     - as R18
     - as R18
     - as R18
     - as R18
     - as R18
   * - R22
     - b9e2987, default block
     - 96
     - ``make final`` from a clean clone (66 minutes, beside run R23), byte-identical to R18's databases from ``synth.v`` to ``final.odb`` (``final.def`` and ``final.v`` too; the GDS differs in its BGNLIB record and 272 BGNSTR date records alone)
     - as R18
     - as R18
     - as R18
     - as R18
     - as R18
     - as R18
   * - R23
     - b9e2987, derivative
     - 128
     - record run (``make LEVEL=eunice_arq_w128 signoff SIGNOFF_ARGS=--record``) from a clean clone, 2 h 32 min: SIGNOFF PASS; ``make signoff`` FAIL on ``check-final`` (clock skew 0.696 ns, insertion 2.733 ns, two SRAM clocks), every other own check and bad input passed; power 31.07 mW
     - +0.216 sign-off (+0.045 in the flow's final report); -0.132 at the end of ``grt``
     - 0.000
     - +0.045 sign-off (fast, both modes)
     - 0
     - 0 (sign-off DRC and LVS passed)
     - 1,207,538
   * - R24
     - b9e2987, derivative
     - 128
     - ``make LEVEL=eunice_arq_w128 final`` from a second clean clone (96 minutes), byte-identical to R23's databases from ``synth.v`` to ``final.odb`` (``final.def`` and ``final.v`` too; the GDS differs in its BGNLIB record and 273 BGNSTR date records alone)
     - as R23
     - as R23
     - as R23
     - as R23
     - as R23
     - as R23
   * - X1
     - b9e2987 with region taps joined into one tree (not kept)
     - 128
     - ``grt``; clock tree 0.37 ns later than R23's on the global route
     - +0.017 at the end of ``grt``
     - 0.000
     - -0.053 (fast)
     - 0
     - not run
     - not recorded
   * - X3
     - b9e2987 with a run from the port for each region's tree; the platform's library and a 0.10 ns margin
     - 128
     - ``grt``; ``clk_core`` 1.931 to 2.473 ns, ``clk_ring`` 2.247 to 3.073 ns (``make clock-estimate``)
     - +0.101 at the end of ``grt``
     - 0.000
     - -0.049 (fast)
     - 0
     - not run
     - not recorded
   * - X4
     - X3 with middle cuts of wide tap parts (not kept)
     - 128
     - ``grt``; ``clk_core`` to 2.552 ns, bank 7's SRAM clock at 2.761 ns
     - +0.090 at the end of ``grt``
     - 0.000
     - -0.049 (fast)
     - 0
     - not run
     - not recorded
   * - X5
     - X4 with taps of 150 units and 600 um (not kept)
     - 128
     - ``cts``; stopped, the tree 0.20 ns later than X3's
     - not read
     - not read
     - not read
     - not run
     - not run
     - not recorded
   * - X6
     - X3 with ``clk_ring`` balanced on the global route
     - 128
     - ``grt``; ``clk_ring`` 2.172 to 2.855 ns
     - +0.086 at the end of ``grt``
     - 0.000
     - -0.015 (fast)
     - 0
     - not run
     - not recorded
   * - X7
     - X6 with both trees balanced again in ``grt``
     - 128
     - ``grt``; ``clk_ring`` 2.336 to 2.857 ns
     - +0.102 at the end of ``grt``
     - 0.000
     - +0.015 (fast)
     - 0
     - not run
     - not recorded
   * - X8
     - X7 with ``clk_ring``'s lockup latch beside its launching flop (the flow of commit 241ad30)
     - 128
     - ``grt``; ``clk_core`` 1.970 to 2.457 ns, ``clk_ring`` 2.026 to 2.390 ns
     - +0.095 at the end of ``grt``
     - 0.000
     - +0.015 (fast)
     - 0
     - not run
     - not recorded
   * - R25
     - 241ad30, derivative
     - 128
     - record run (``make LEVEL=eunice_arq_w128 signoff SIGNOFF_ARGS=--record``) from a clean clone, 2 h 15 min: SIGNOFF FAIL on slack (hold -0.019 ns, fast, 2 endpoints in ``func`` and 20 in ``shift``); ``make signoff`` FAIL on ``check-final`` (``clk_core`` skew 0.799 ns, two clock pins at 0.171 ns), every other own check and bad input passed; power 29.92 mW
     - +0.045 sign-off and flow; +0.095 at the end of ``grt``
     - 0.000
     - -0.019 sign-off (fast, ``shift``)
     - 0
     - 0 (sign-off DRC and LVS passed)
     - 1,200,307
   * - R26
     - 241ad30, default block
     - 96
     - ``make final`` from a clean clone (62 minutes, beside run R25), byte-identical to R18's databases from ``synth.v`` to ``final.odb`` (``final.def`` and ``final.v`` too; the GDS differs in its BGNLIB record and 272 BGNSTR date records alone)
     - as R18
     - as R18
     - as R18
     - as R18
     - as R18
     - as R18
   * - R28
     - c9254ae, default block
     - 96
     - ``make final`` from a clean clone (65 minutes, beside run R27 and CI), byte-identical to R18's databases from ``synth.v`` to ``final.odb`` (``final.def`` and ``final.v`` too; the GDS differs in its BGNLIB record and 272 BGNSTR date records alone); commit ca714ce after it changes only the derivative's ECO recipe
     - as R18
     - as R18
     - as R18
     - as R18
     - as R18
     - as R18
   * - E3
     - R25's ``eco.odb``, a third ECO round
     - 128
     - ECO round: hold repaired (-0.017 to +0.024 ns, fast), setup +0.045 to +0.082 ns
     - +0.082
     - 0.000
     - +0.024 (fast)
     - 0
     - 0 markers
     - not recorded
   * - E4
     - E3's database, a fourth ECO round
     - 128
     - ECO round: setup +0.082 to +0.103 ns
     - +0.103
     - 0.000
     - +0.032 (fast)
     - 0
     - 0 markers
     - not recorded
   * - E5, E6
     - E3's database, a shift-mode ECO round and a functional round
     - 128
     - ECO rounds: shift hold -0.019 ns at 18 endpoints to +0.030 ns with 188 delay cells, then setup +0.103 ns
     - +0.103
     - 0.000
     - +0.032 (fast)
     - 0
     - 0 markers
     - not recorded
   * - E7, E8
     - E6's database, a balancing round (36 pads on ``clk_core``) and a functional round, then ``final``
     - 128
     - ECO rounds and ``check-final``'s clocks: ``clk_core`` 1.990 to 2.489 ns, ``clk_ring`` 1.931 to 2.310 ns, clock pins 0.135 ns; sign-off's slack group passed
     - +0.087 sign-off
     - 0.000
     - +0.032 sign-off (fast)
     - 0
     - 0 markers
     - not recorded
   * - E9
     - E8's database, a functional round at 4 threads
     - 128
     - ECO round: setup +0.087 to +0.113 ns
     - +0.113
     - 0.000
     - +0.032 (fast)
     - 0
     - 0 markers
     - not recorded
   * - R7 release
     - d27f98d on R7's database
     - 96
     - release run (``--release``), SIGNOFF FAIL on frozen and the goals
     - +0.255 sign-off
     - 0 sign-off
     - +0.045
     - 0
     - 0 markers; drc and lvs pass
     - 1,055,912
   * - R29
     - abdb3b8 (layout), dd18f78 (sign-off), default block
     - 96
     - ``make final`` from a clean clone (92 minutes, beside R30), then ``make signoff SIGNOFF_ARGS=--record`` with that build (51 minutes): SIGNOFF FAIL on mutants (25 of 30, mutant 28's proof at the time limit), frozen and the area goal on their rows; ``check-final`` FAIL on ``clk_core``'s mean arrival (+0.094 ns on release 2.1's at slow, the clock root shift), every other own check passed; power 27.82 mW
     - +0.195 sign-off; +0.065 flow (kit library)
     - 0.000
     - +0.049 sign-off (fast)
     - 0
     - 0 (sign-off DRC and LVS passed)
     - 1,080,326
   * - R30
     - abdb3b8, derivative
     - 128
     - ``make final`` from a clean clone (193 minutes, beside R29)
     - +0.095 flow (final report)
     - 0.000
     - +0.030 flow (fast)
     - 0
     - 0 router markers
     - 1,211,858
   * - R31
     - eb64e3d, default block (R29's build, final stage from ``eco.odb``)
     - 96
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF FAIL on mutants alone (25 of 30; OPEN with the row of 5b3c924), frozen and the area goal on their rows; ``make signoff`` own checks and bad inputs all pass (``check-final``: ``clk_core`` mean 2.144 ns, +0.022 on release 2.1's); power 27.81 mW
     - +0.195 sign-off
     - 0.000
     - +0.049 sign-off (fast)
     - 0
     - 0 (sign-off DRC and LVS passed)
     - 1,080,366
   * - R32
     - eb64e3d, derivative (R30's build)
     - 128
     - ``make LEVEL=eunice_arq_w128 signoff SIGNOFF_ARGS=--record``: SIGNOFF FAIL on slack alone (setup -0.063 ns at 4 endpoints, input ports to a clock gate); own checks and bad inputs all pass (``check-final``: ``clk_core`` 1.842 to 2.339 ns, skew 0.497 ns; ``clk_ring`` skew 0.365 ns); power 29.66 mW
     - -0.063 sign-off; +0.095 flow
     - 0.000
     - +0.032 sign-off
     - 0
     - 0 (sign-off DRC and LVS passed)
     - 1,211,858
   * - R33
     - d5dfd6b, default block (R29's build from ``route.odb``)
     - 96
     - ``make final`` (the two ECO rounds and the final stage again, 39 minutes), then ``make signoff SIGNOFF_ARGS=--record`` with that build (60 minutes): SIGNOFF OPEN, mutants, frozen and the area goal on their rows; own checks and bad inputs all pass (``check-final``: ``clk_core`` mean 2.145 ns, +0.023 on release 2.1's); power 27.81 mW
     - +0.195 sign-off; +0.065 flow (kit library)
     - 0.000
     - +0.049 sign-off (fast)
     - 0
     - 0 (sign-off DRC and LVS passed)
     - 1,080,383
   * - R34
     - d5dfd6b, derivative (R30's build from ``route.odb``)
     - 128
     - ``make LEVEL=eunice_arq_w128 final`` (the eight ECO rounds and the final stage again, 112 minutes); a sign-off run on it, stopped after its slack group, passed all 42 timing items
     - +0.031 flow (final report, sign-off's order)
     - 0.000
     - +0.032 flow (fast)
     - 0
     - 0 router markers
     - 1,210,479
   * - R35
     - 8bf4057, derivative (R34's build)
     - 128
     - ``make LEVEL=eunice_arq_w128 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` (58 minutes): SIGNOFF PASS, 30 groups, slack 42 of 42, mutants 26 of 30 and 18 of 20; own checks and bad inputs all pass (``check-final``: ``clk_core`` skew 0.499 ns, insertion 2.329 ns); power 29.60 mW
     - +0.031 sign-off
     - 0.000
     - +0.032 sign-off (fast)
     - 0
     - 0 (sign-off DRC and LVS passed)
     - 1,210,479
   * - R36
     - 1dd5a1a, default block (a copy of R33's build)
     - 96
     - ``make final`` (the two ECO rounds and the final stage again with sign-off's library in the reference sessions, 35 minutes; ``eco_first.odb`` to ``final.odb`` byte-identical to R33's), then ``make signoff SIGNOFF_ARGS=--record`` with that build (54 minutes): SIGNOFF OPEN, mutants, frozen and the area goal on their rows, figures equal to R33's; own checks and bad inputs all pass; the final report now reads sign-off's setup and hold
     - +0.195 sign-off and flow
     - 0.000
     - +0.049 sign-off and flow (fast)
     - 0
     - 0 (sign-off DRC and LVS passed)
     - 1,080,383
   * - R37
     - 1dd5a1a, derivative (a copy of R34's build)
     - 128
     - ``make LEVEL=eunice_arq_w128 final`` (the eight ECO rounds and the final stage again, 101 minutes): ``eco_first.odb`` to ``final.odb`` byte-identical to R34's
     - +0.031 flow
     - 0.000
     - +0.032 flow (fast)
     - 0
     - 0 router markers
     - 1,210,479

Records: `Trial netlist and first placement`_ (S1, S2), `Six-bank floorplan`_
(P1 to P3, M2), `Mutants and coverage`_, `First routed layout`_ (M3 to M10),
`Timing pass and first full sign-off`_ (M10 sign-off, C5, E1, M11, R1, M12 and
E2) and `Closure by class`_ (clock probes C6, T1, T1c, R2, R3, T2, release 1.0, clock probes C7, T3, T4, R4, R5 and release 2.0), `Release 2.1 ECO`_ (F1 to F3, R6 and release 2.1), `Release 2.2: where the power and area go`_, `Release 2.2 recovery`_ (A0 to A4, Q1, R7, R7b, the release 2.2 clock-tree trials C1 to C7 and T1 to T11, which are not the clock probes C5 to C7 and trials T1 to T4 above, the RTL gating trials G1 and G2, and runs R8 to R12), `Estimate against extraction`_ `Release 2.3: the bench for the mutant draws`_ (R13), `Release 2.4: power by register group on release 2.3's layout`_, `Release 2.4: equivalence of the gated RTL with release 2.3`_ `Release 2.4: RTL clock gating for power`_ (R14 to R17) and `Release 2.4.1: clock root shift`_ (the root-shift trials C1 and C2 of release 2.4.1, which are not release 2.2's clock-tree trials C1 and C2, and runs R18 and R19), `Derivative eunice_arq_w128: function groups at W = 128`_ (D1, D2), `Derivative eunice_arq_w128: trial netlist, outline and floorplan`_ (W1 and later, and runs R20 and R21 of the default block), `Derivative eunice_arq_w128: first full pass and recorded sign-off run`_ (R23, R24, and run R22 of the default block) and `Derivative eunice_arq_w128: closure of the clock trees, the SRAM clocks and the flow's timing`_ (X1 to X8, R25, E3 to E9, and runs R26 and R28 of the default block) and `RTL mends: loss reports, aborts, the hold-off and the file crossing`_ (R29 to R32), `Mutant 28: the own equivalence proof`_ and `Port budgets from sign-off's reference register`_ (R33 to R37).

.. include:: trial_netlist.rst
.. include:: six_bank_floorplan.rst
.. include:: mutants.rst
.. include:: first_routed.rst
.. include:: timing_pass.rst
.. include:: closure.rst
.. include:: release_2_1.rst
.. include:: recovery.rst
.. include:: release_2_2.rst
.. include:: correlation.rst
.. include:: bench_2_3.rst
.. include:: power_2_4.rst
.. include:: equiv_2_4.rst
.. include:: release_2_4.rst
.. include:: release_2_4_1.rst
.. include:: w128_function.rst
.. include:: w128_floorplan.rst
.. include:: w128_first_pass.rst
.. include:: w128_closure.rst
.. include:: rtl_mends.rst
.. include:: proof_mutant28.rst
.. include:: port_reference.rst
