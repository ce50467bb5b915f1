# Eunice-ARQ

Eunice-ARQ is the cross-carrier ARQ retransmit scheduler of a four-carrier bonded backhaul modem. It takes the framer's 64-bit stream at one word per cycle, cuts it into 32-word blocks with a sequence header and a CRC-32 word, and keeps each block in a retransmit buffer of 512x64 SRAMs (six at the default block window of 96 blocks) until the far end acknowledges it. Every block is sent on the carrier that is expected to deliver it first, and blocks that are reported lost or that time out are resent on the carrier that is then the earliest. A 256x32 SRAM holds the per-block descriptors, and a register ring on its own clock holds the configuration and the counters. The block is built flat on IHP SG13G2 at 8.533 ns (clk_core, 117.19 MHz).

![Routed layout of release 2.2 (run R12): six bank macros in two columns of three on the southern half with their registers along the pin edges, the descriptor macro in the north-east corner, clock buffers in yellow](doc/images/layout.png)

The picture shows releases 2.2 and 2.3 (runs R12 and R13 built the same layout), routed, drawn by `flow/picture.py` from its final database (`build/eunice_arq/final.odb`).

## Release

Release 2.3 is commit 2838953 (tag v2.3), built by run R13, and it is **not signed off**. It is release 2.2's design (`rtl/`, `constraints/` and `flow/` as in commit 6750885) with a bench grown for the gaps that mutant draws at four seeds showed, as the start of the next design job, which will gate the clocks of the register groups that the new tests exercise. Run R13, one uninterrupted `make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=8` from a clean clone of 2838953 with an empty build folder (99 minutes), rebuilt run R12's layout byte for byte (every database from `synth.v` to `final.odb`, and `final.gds` but for the time stamps of its records) and ended SIGNOFF OPEN, as R12 did: every group passed but the power and area goals and the frozen group, which stand on their rows in `signoff/pending`. The grown bench passed on the RTL and on both netlists (gatesim, 24 of 24), the faults group caught the four planted design faults, and every own check and bad input passed. The release run on R13's database (`signoff run signoff/eunice_arq.toml --release`) ended SIGNOFF FAIL on frozen and the goals alone, with 30 groups passing and the record 19 of 19. The commits after 2838953 change records and documents only.

Release 2.2 (commit 6750885, tag v2.2, run R12) is the same design with release 2.1's bench. It is a new implementation of release 2.1's RTL at release 2.1's outline, rows and pins, since the top level has already integrated release 2.1's abstract, and it recovers power and area with transition limits in both modes' SDCs (1.5 ns on data pins, 0.15 ns on every pin of the clock network). Run R12 ended SIGNOFF OPEN on the same rows, `make views` and `check-views` passed on its database, and its release run (`signoff run signoff/eunice_arq.toml --release`), which allows nothing open, ended SIGNOFF FAIL on frozen and the goals, with 29 groups passing and the record of run R12 (19 of 19).

Release 2.1 (commit 53d12d7, run R6) stays the signed-off release. Its RTL is the one in `rtl/`, and its bench, once locked as files in `tb/`, is the start of release 2.3's. Releases 2.0 (0fada57, run R5) and 2.1 still build their databases and views from their own commits, and their sign-off stands on runs R5 and R6. The lock now holds the limits alone, so `signoff lock` passes again on commits 0fada57, 53d12d7 and 6750885 (checked on clean clones). Release 1.0 (382bed1, run R3) was handed over not signed off. Their records stay in `runs/`.

## Targets and results

Release 2.2's figures come from run R12 and release 2.1's from run R6, both measured by the sign-off command and the project's own checks on the final layouts. Run R13 (release 2.3) rebuilt R12's databases and gave the same layout figures. Power is sign-off's `power_mw` (typical corner, the bench workload) split by class of cell. The outline is frozen at a die of 2,391.36 x 1,493.10 um (core 2,371.20 x 1,470.42 um).

| figure | target | release 2.1 (R6) | releases 2.2 (R12) and 2.3 (R13) |
|---|---|---|---|
| total power | at most 35.9 mW | 39.88 mW | **36.40 mW** (8.7% less; missed) |
| sequential (flops, latches) | | 18.43 mW | 14.68 mW |
| clock network (clock buffers and gates) | | 15.16 mW | 15.10 mW |
| combinational (logic, buffers, hold cells, inverters) | | 3.47 mW | 3.81 mW |
| macros | | 2.82 mW | 2.82 mW |
| leakage, all cells | | 0.017 mW | 0.017 mW |
| standard-cell area | at most 1,013,000 um2 | 1,066,381 um2 | **1,054,070 um2** (1.2% less; missed) |
| standard cells in the final database, fill aside | at most 53,000 | 59,282 | **55,343** (missed) |
| flops | | 8,792, 558,363 um2 | 8,792, 558,639 um2 |
| logic | | 29,332, 278,605 um2 | 27,233, 261,874 um2 |
| data buffers | | 7,770, 77,186 um2 | 9,757, 98,845 um2 |
| clock buffers | | 1,932, 56,412 um2 | 1,734, 48,419 um2 |
| clock gates | | 323, 9,963 um2 | 977, 30,135 um2 |
| tie cells | | 5,402, 39,206 um2 | 1,409, 10,226 um2 |
| hold cells | | 1,387, 22,649 um2 | 1,453, 23,727 um2 |
| inverters | | 4,087, 22,551 um2 | 3,786, 21,058 um2 |
| worst data transition, slow corner | at most 1.5 ns | 2.352 ns, 927 pins over (R6's layout under the new SDC) | 1.325 ns, none over |
| worst clock-network transition, slow corner | at most 0.15 ns | 0.354 ns, 192 pins over (R6's layout) | 0.137 ns, none over |
| `scan_en` and `test_mode` nets, slow corner, case analysis lifted | 1.5 ns, Liberty capacitance | 1.538 ns at 2 pins | 1.053 ns, 0.319 of 0.6 pF |
| worst capacitance against its limit | Liberty | 295.8 of 300 fF | 33.94 of 64 fF (an SRAM output) |
| setup slack, slow corner, `func` | at least +0.10 ns | +0.222 ns | +0.299 ns |
| hold slack, every corner and mode | at least 0 | +0.016 ns (`shift`, fast) | +0.048 ns (`shift`, fast) |
| `clk_core` register skew, slow / fast | at most 0.60 ns | 0.515 / 0.267 ns | 0.561 / 0.226 ns |
| insertion delay, slow | at most 2.56 ns | 2.403 ns | 2.397 ns |
| `clk_core` mean register arrival, slow / typical / fast | within 0.05 ns of R6 | 2.122 / 1.379 / 0.952 ns | 2.115 / 1.374 / 0.957 ns |
| `clk_ring` mean register arrival, slow / typical / fast | within 0.05 ns of R6 | 2.262 / 1.444 / 0.998 ns | 2.246 / 1.427 / 0.983 ns |
| views' `clk_core` clock paths, slow: minimum / maximum / register mean | within 0.05 ns of R6 | 1.801 / 2.374 / 2.068 ns | 1.763 / 2.367 / 2.061 ns |
| views' `clk_ring` clock paths, slow: minimum / maximum / register mean | within 0.05 ns of R6 | 2.000 / 2.375 / 2.202 ns | 1.968 / 2.366 / 2.189 ns |
| clock-pin slew at typical, port registers to the mean | 150 ps, 0.5 ns | 116 ps, 0.281 ns | 74 ps, 0.160 ns |
| estimate against the routed extraction, worst slack | about 0.25 ns at the worst endpoints | -0.001 ns at global route, -1.296 ns routed (139 endpoints) | +0.037 ns at global route, -0.208 ns routed (1 endpoint) |
| repeatability, two builds at 8 threads | identical through global route | `cts.odb` and `grt.odb` differed in every rebuild | runs R10 and R12 byte-identical at every stage from `synth.v` to `route.odb`, the clock-tree and both global-route stages included |
| IR drop per rail | at most 2.5% | 0.071% / 0.073% | 0.117% / 0.076% |
| DRC, LVS, equiv, gate-level simulation | pass | pass | pass |
| mutants (default draw), coverage | 85% and 70%, every line and branch | 27 of 30, 17 of 20, 100% | R12: 27 of 30, 17 of 20, 100%; R13: 27 of 30, 19 of 20, 100% |
| mutant draws at seeds 1, 2 and 4 (outside sign-off) | 26 of 30 and 14 of 20 each | | before: 28/30 and 19/20, **23/30** and 17/20, **25/30** and 19/20; after: 30/30 and 20/20, 26/30 and 18/20, 29/30 and 19/20 |
| planted design faults caught by the bench (faults group) | every one | | R13: 4 of 4 |
| bench run time, sum of the twelve runs at one thread | under 40 s | | R12: 6.78 s; R13: 19.44 s (sign-off's `rtl_simulation_s`) |
| bench: throughput, latency, resends, stalls | 1.0 word a cycle, 8 cycles, 125 per thousand, 0 | 1.0, 7, 150, 0 | 1.0, 7, 150, 0 |
| outline and pins | release 2.1's | | die, core and 608 pins equal (`make check-frame`) |

Figures in bold miss their target. The estimate row compares the global-route stage's own report with the first ECO round's extraction of the routed block. `runs/` holds the measurement of release 2.1 (Release 2.2: where the power and area go), the trials (Release 2.2 recovery, with the clock-tree trials T1 to T11 and the RTL gating trials G1 and G2) and the correlation (Estimate against extraction).

## Status

Closed in release 2.3: the bench grown for the mutant draws (below), with four planted design faults that the sign-off faults group shows the bench catching, `make bench-windows` running every listed run and failing on a short list, run R13 with every own check passing, and `.ci/run` passing on a clean clone of commit 2838953 with an empty HOME (4 passed, 0 failed, about 21 minutes at 4 threads).

Closed in release 2.2: the specification with the transition limits and the clock arrival held for the top level, the RTL and bench of release 2.1 as files, the sign-off configuration of release 2.2 with the power and area goals and release 2.1's frame as frozen start, synthesis clock gates for shared load enables (169 gates for 1,374 registers), shared tie cells, a clock tree that goes round the macros, copies each clock gate for every eight registers, repairs its slew by copying drivers and is finished on the global route to release 2.1's clock arrival, an estimate corrected to the extraction, a repeatable flow, the own checks of the `scan_en` and `test_mode` nets, of the clock arrival and of the frame, each with its bad input, run R12 with every own check passing, `make views` with `check-views` passing, and the release run. `.ci/run` passed on a clean clone of commit 6750885 with an empty HOME (4 passed, 0 failed, about 20 minutes at 4 threads), which includes `make bench-windows`.

Open (the goals, the cell count and the frozen group stand in `signoff/pending` with their figures):

- the power goal, 36.40 mW against 35.9 mW, after four attempts (synthesis clock gates, clock drivers sized to the slew limit, the clock slew repair at 0.12 ns in run R7b, and RTL clock gating of the counters and ack merge vectors in trials G1 and G2, which was not kept because neither variant held the mutant score of 27 of 30 and 17 of 20 against the locked bench). The clock network stays near 15 mW, and about 2,000 registers that the RTL updates without a load enable take the clock every cycle;
- the area goal, 1,054,070 um2 against 1,013,000 um2, and the project's cell count (55,343 against 53,000), after three attempts (shared tie cells, enable multiplexers removed by the clock gates, sizing down on slack, which broke hold and was not kept). The repair buffers for the 1.5 ns data limit and the hold cells at the SRAM inputs and input ports limit it;
- the frozen group of the sign-off command, which cannot read a start without cells (`tool:` row, tried again with signoff 1.6d); `make check-frame` stands in and passed;
- mutants that survive the grown bench, each with its reason in `runs/` (Release 2.3: the bench for the mutant draws): 15, 21, 28 and control 97 of the default draw, 5, 22, 23, 24 and control 91 and 102 at seed 2, 22 and control 112 at seed 4;
- the mutant draw at seed 3, which the sign-off command cannot run: its mutated model of the design fails the clean bench's reset check (`igr_tready` 0.1 ns after `rst_core_n` falls), because a lost-reset mutant behind its select turns the reset synchronizer's asynchronous reset into `rst_core_n | select`; the RTL and both netlists pass that check. Seed 4 was drawn instead;
- weaknesses of the bench: the low timeout bits are measured against the scan's visit period of W + 1 cycles, which the specification states and the interface does not; two tests compare port times with latencies measured earlier in the same run; the `base_wrap` parts take up to 926 us of the 1 ms watchdog at W = 128; the interface does not say whether a rate replaced within 16 cycles must be followed; the ack merge's per-slot carrier tree and a timeout abort with the spare word empty are not covered;
- from before: no shift-mode Liberty, models without OCV.

The design has one level, so flat timing across levels does not apply.

## Bench

The bench (`tb/`) checks every port against a reference model of the Eunice-ARQ interface in twelve runs, each a list of tests that start from their own joint reset. Release 2.3 added tests for what the default mutant draw and the draws at seeds 1, 2 and 4 showed, in the register groups that the next design job will clock-gate: a loss report meeting its block's own timeout so that one slot is decided twice (`report_meets_timeout`), `TIMEOUT_BASE` and every carrier's timeout walked one bit at a time at each loss level (`timeout_bits`, `timeout_carriers`), the round robin of lanes due on one bank on every bank and from every pointer position (`bank_round_robin`), new-before-resend order (`new_before_resend`), attempts up to 15 (`deep_retry`), aborts on every lane (`abort_lanes`), every lane through a test-mode reset with both clocks stopped (`held_clock_lanes`), a configuration transfer cut by a ring reset (`config_transfer`), single-bit rates and link delays (`rate_bits`, `link_bits`), and the window base crossing the slot wrap to every slot (`base_wrap_1` to `base_wrap_5`). No test joined the workload run, so power is taken from the same activity. `tests/cases/bench_faults.txt` holds a bad input for every check (39 lines), and four patches in `tests/cases/` plant design faults that the sign-off faults group must see the bench catch.

| draw | all modules, before / after | control logic, before / after |
|---|---|---|
| default (sign-off) | 27 / 27 of 30 | 17 / 19 of 20 |
| seed 1 | 28 / 30 of 30 | 19 / 20 of 20 |
| seed 2 | 23 / 26 of 30 | 17 / 18 of 20 |
| seed 4 | 25 / 29 of 30 | 19 / 19 of 20 |

Before is release 2.2's bench (run R12 for the default draw), after is release 2.3's (commit e9f2d30, whose bench equals 2838953's; the default draw again in run R13). No mutant that release 2.2's bench caught survives. The survivors left are listed under Status with their reasons in `runs/`.

## Running

The test command is `make ci`. It runs the design, testbench, coverage and mutant checks of the sign-off command on the sources, the four-state reset simulation, the bench at the other block windows and its planted faults, the flow through placement, the early constraint checks on the placed database and the floorplan check. CI runs it through `.ci/run`.

| target | what it does |
|---|---|
| `make ci` | what CI runs (about 21 minutes at 4 threads) |
| `make ci-function` | the lock, design, testbench, coverage and mutant checks of the sign-off command |
| `make ci-flow` | synthesis, scan replacement, floorplan, power grid, global placement, chain stitching and legal placement, with the withdrawn-macro and floorplan checks |
| `make ci-early` | the early sign-off run on the globally placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make check-macros` | no withdrawn SRAM shape in the macro list, the RTL or any built netlist or database |
| `make check-constraints` | both mode constraints read cleanly on the placed design |
| `make final` | clock tree, the clock network finished on a global route (`grt_clock`), global and detailed routing, fill, two ECO rounds on the extracted routed block, final database and GDS |
| `make views` | the hand-off views in `build/eunice_arq/views` (GDS, abstract LEF, Liberty and SPEF at three corners, netlists, one SDC per mode, a summary), checked by `check-views`, whose clock-path part holds them to release 2.1's |
| `make check-views`, `make check-views-fails` | the views' check and its bad inputs |
| `make signoff` | everything from synthesis to the GDS as needed, then the whole sign-off command on `signoff/eunice_arq.toml`, the project's own checks (`make signoff-own`, `make check-frame`) and their bad inputs; add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv` (99 minutes from an empty build folder at 8 threads in run R13) |
| `make signoff-own` | `check-final` (outline, region density, pin sides, TopMetal2, clock skew, insertion delay, SRAM clocks, mean clock arrival against release 2.1, clock-network slew at three corners, the `scan_en` and `test_mode` nets), the scan shift simulation on the final database, the four-state reset simulation on the RTL and on the final netlist, and the withdrawn-shape check |
| `make check-frame`, `make check-frame-fails` | the final layout's die, core and pins against release 2.1's frame (`signoff/eunice_arq_frame.def`, written by `flow/frozen_start.tcl`), and its bad input |
| `make check-xprop`, `make check-scan-shift` | the four-state reset simulation and the scan shift simulation |
| `make check-xprop-netlist`, `make check-xprop-netlist-fails` | the four-state reset simulation on the netlist of `FINAL_DB` with the PDK's cell and SRAM models, which also fails when a clock gate's gated clock is unknown after reset, and its bad input, a copy of the database with one gate's enable left undriven |
| `make bench-windows`, `make bench-windows-fails`, `make bench-faults` | every bench run of design.json at block windows of 112 and 128 (failing when fewer run than are listed), its bad inputs, and the bench's own bad inputs |
| `make model` | the Murphi models (outside CI) |

Every generated file is written under `build/`.

## Tools

| tool | use |
|---|---|
| `signoff` (installed command) | sign-off, required |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing and timing |
| Verilator 5.046 | testbench |
| Icarus Verilog 13 | four-state simulation |
| KLayout | GDS |
| Python 3 | the project's checks |
| Rumur | `make model` |

The IHP SG13G2 PDK is read from `$PDK_ROOT` and the flow's platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.
