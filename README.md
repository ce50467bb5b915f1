# Eunice-ARQ

Eunice-ARQ is the cross-carrier ARQ retransmit scheduler of a four-carrier bonded backhaul modem. It takes the framer's 64-bit stream at one word per cycle, cuts it into 32-word blocks with a sequence header and a CRC-32 word, and keeps each block in a retransmit buffer of 512x64 SRAMs (six at the default block window of 96 blocks) until the far end acknowledges it. Every block is sent on the carrier that is expected to deliver it first, and blocks that are reported lost or that time out are resent on the carrier that is then the earliest. A 256x32 SRAM holds the per-block descriptors, and a register ring on its own clock holds the configuration and the counters. The block is built flat on IHP SG13G2 at 8.533 ns (clk_core, 117.19 MHz).

![Routed layout of the current RTL at the default window (run R33, commit d5dfd6b): six bank macros in two columns of three on the southern half with their registers along the pin edges, the descriptor macro in the north-east corner, clock buffers and gates in yellow](doc/images/layout.png)

The picture is drawn by `flow/picture.py` from run R33's final database, which run R36 rebuilds byte for byte.

## Current RTL and its layouts

The RTL of commit abdb3b8 mends four rules of the Eunice-ARQ interface that release 2.4.1's RTL (commit e03db30) broke: a loss report sampled on the edge before the one that takes word 31 was applied, an abort sent the word in the spare register first and did not abort at word 30, a core reset alone inside the hold-off ended the hold-off, and the core could miss holding the ring's file when `file_req` passed its synchronizer a cycle before `ring_running`. Each has a test in `tb/bench_tests.patch`, which fails on e03db30's RTL and passes on the mended one; the testbench itself is locked, so make applies the patch to copies of it (`runs/`, RTL mends). Both blocks were placed and routed by runs R29 and R30 (`make final` from clean clones of abdb3b8), and the final database of both levels follows the last ECO round.

The port budgets count from the register that the SDC's `at_mean_arrival` takes as the mean clock arrival. Sign-off takes it one corner a session, with the extracted parasitics read ahead of the SDC and the platform's standard-cell library. The flow does the same (`flow/reference.tcl`, at both levels): each ECO round repairs against the constraints as a session of the slow corner alone resolves them, and the final stage times each corner in a session of its own, so that its final report takes the same registers as sign-off and reads the same slack at both levels (`runs/`, Port budgets from sign-off's reference register). The current layouts are the ECO rounds and final stage on the routed databases of runs R29 and R30 as commit 1dd5a1a builds them: run R36 for the default block and run R37 for the derivative, whose databases are byte-identical to those of runs R33 and R34 (commit d5dfd6b). The figures below come from run R36 (`make final` and `make signoff SIGNOFF_ARGS=--record` on commit 1dd5a1a) and run R35 (`make LEVEL=eunice_arq_w128 signoff SIGNOFF_ARGS=--record` on commit 8bf4057 with R34's build).

| figure | target | default block (R36) | derivative `eunice_arq_w128` (R35) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | OPEN: mutants, frozen and the area goal on their rows | **SIGNOFF PASS** |
| `make signoff` own checks | pass | `check-final`, `check-frame`, scan shift, four-state runs and every bad input pass | `check-final`, copy check, scan shift, four-state runs, power table and every bad input pass |
| setup slack, slow, `func` | at least +0.10 ns | +0.195 ns | **+0.031 ns** (`mark_giveup_reg/D`; the final report +0.031 ns) |
| hold slack, every corner and mode | at least 0 | +0.049 ns | +0.032 ns |
| total power (typical, bench workload) | at most 35.9 mW | 27.81 mW | 29.60 mW |
| `clk_core` register skew / insertion, slow | 0.60 / 2.56 ns | 0.514 / 2.347 ns (`clk_ring` 0.269 / 2.362 ns) | 0.499 / 2.329 ns (`clk_ring` 0.365 / 2.171 ns) |
| `clk_core` mean arrival, slow | within 0.05 ns of release 2.1 (default block) | 2.145 ns, +0.023 | does not apply |
| standard-cell area | at most 1,013,000 um2 (default block) | **1,080,383 um2** | 1,210,479 um2 (the default block's goal does not apply) |
| cells | about 53,000 (default block) | **57,527** | 65,749 |
| IR drop | at most 2.5% | 0.088% | 0.097% |
| DRC, LVS, equivalence, gate-level simulation, crossings | pass | pass | pass |
| mutants (default draw) | 85% and 70% | **25 of 30**, control 19 of 20 | 26 of 30, control 18 of 20 |
| bench: twelve locked runs, one thread | under 40 s | 18.0 s, resends 150 per thousand, latency 7 | 19.4 s, resends 154 per thousand, latency 7 |

Closed on the current RTL: the four mends with their tests (both benches pass at W = 96 and 128, `make bench-faults` rejects all 48 bad inputs), the locked files equal to the lock, the port budgets of the ECO rounds and the final report counted from sign-off's reference register in sign-off's library, so that the final report reads sign-off's setup and hold at both levels (+0.195 and +0.049 ns in run R36, +0.031 and +0.032 ns in run R34), the derivative's setup at its input ports (R32's -0.063 ns), both layouts through DRC, LVS, equivalence, gate-level simulation, electrical, clock, power and drop groups, `check-final` at both levels, and CI (`.ci/run` with an empty HOME: 4 passed, 0 failed, 57 minutes at 4 threads on a clean clone of commit 42d8c26, whose sources and flow are this commit's).

Open on the current RTL (in `signoff/pending` where a row is named):

- the derivative's setup margin, +0.031 ns in run R35 against the project's +0.10 ns (`w128-setup-margin`);
- mutant 28 of the default draw, equivalent at W = 96 and counted a survivor because sign-off's proof stops at its time limit (`tool:` row); the own proof that stands in, `make proof-mutant28`, is undecided within its 300 s limit and fails (`runs/`, Mutant 28: the own equivalence proof);
- the area goal and the cell count, the frozen group's `tool:` row (tried again in runs R33 and R36 with the same stop), as before;
- no views of the current layouts are written; release 2.4.1's views belong to commit 8fdc109, and `flow/views.tcl` still takes the reference register with three corners loaded;
- the ECO rounds time hold at the fast corner from the slow corner's register, which lay 0.005 to 0.022 ns from the fast mean in runs R33 and R34, so a port path's fast hold margin in the rounds can be that much off sign-off's; the default block's ECO repairs time with the kit's library.

Release 2.4.1 below stays the last release; its layout (commit 8fdc109) holds the four defects.

## Release

Release 2.4.1 is commit 8fdc109 (tag v2.4.1), built by run R18, and it completes release 2.4's job. It is release 2.4 (commit 9e03cf2, tag v2.4, run R16) with one stage more on the routed database, `clock_shift` (`flow/clock_shift.tcl`), which moves both clock trees as a whole at their root: two `sg13g2_inv_8` between the `clk_core` port and its first root buffer, and on `clk_ring` one root delay buffer fewer and one sized down to `sg13g2_buf_4`. Release 2.4 had missed one of its targets, the views' clock paths within 0.05 ns of release 2.1's (`clk_core` slow maximum 0.108 ns early, `clk_ring` 0.064 ns late); release 2.4.1 meets it at every corner, with the largest move 0.033 ns. Release 2.4 is release 2.3's RTL with load enables on twelve register groups that took the clock in every cycle (1,272 flops at the default window), so that synthesis puts them behind clock gates, re-implemented with release 2.2's flow at release 2.2's outline, rows, pins and pin order and checked against release 2.3's locked bench. The groups were chosen from a power table measured afresh on release 2.3's layout with `make power-table`, and each changed module is proved sequentially equivalent with release 2.3's (`make equiv-gating`).

Run R18, one uninterrupted `make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=8` from a clean clone of 8fdc109 with an empty build folder (170 minutes, beside run R19 and trials), ended SIGNOFF OPEN: every group passed but the area goal and the frozen group, which stand on their rows in `signoff/pending`. Power is **27.72 mW** against the 35.9 mW goal (36.40 mW in release 2.3). `make signoff` ran every own check and bad input and exited 0. `make views` on R18 wrote all twelve models and `check-views` passed, with the abstract LEF byte-identical to release 2.3's. Run R19, `make final` from a second clean clone of 8fdc109, gave databases byte-identical to R18's from `synth.v` to `final.odb`, and R18's are byte-identical to R16's through `eco.odb`. The release run on R18's database (`signoff run signoff/eunice_arq.toml --release`) ended SIGNOFF FAIL on frozen and the area goal alone, with 30 groups passing, the record 19 of 19 and faults 4 of 4. `.ci/run` with an empty HOME passed on clean clones of commits 57c3635 and d1da4d7 (4 passed, 0 failed, 24 and 21 minutes at 4 threads), whose sources and flow are 8fdc109's. Commit 8fdc109 builds R18's layout. The commits after it add the derivative, whose level settings and flow changes leave the default block's commands as they were: runs R20, R21, R22, R26 and R28 (`make final` from clean clones of 6b48471, fcb8d0b, b9e2987, 241ad30 and c9254ae; commit ca714ce after it changes only the derivative's ECO recipe) rebuilt R18's databases byte for byte from `synth.v` to `final.odb`.

Release 2.3 (commit 2838953, tag v2.3, run R13) is release 2.2's design with the grown bench, and release 2.2 (commit 6750885, tag v2.2, run R12) is a new implementation of release 2.1's RTL with transition limits in both modes' SDCs. Release 2.1 (commit 53d12d7, run R6) stays the signed-off release. Releases 2.0 (0fada57, run R5), 2.1, 2.2, 2.3 and 2.4 still build their databases and views from their own commits. Since release 2.3's bench is locked, `signoff lock` passes on 2838953, 9e03cf2 and 8fdc109 (run R18's lock group) and fails on 0fada57, 53d12d7 and 6750885, whose `tb/eunice_arq_tb.sv` is the older bench; their sign-off stands on runs R5, R6 and R12. Release 1.0 (382bed1, run R3) was handed over not signed off. Their records stay in `runs/`.

## Derivative `eunice_arq_w128`

The derivative is the same RTL at the planned block window of 128 (a round trip of 32.8 us against 24.6 us at 96), with eight 512x64 bank macros and the 256x32 descriptor macro, hardened as its own flat block under the level name `eunice_arq_w128`. Its sign-off configuration is `signoff/eunice_arq_w128.toml` with the locked `signoff/eunice_arq_w128.limits.toml`, its design file `designs/eunice_arq_w128.json`, its flow settings `flow/eunice_arq_w128.tcl`, and it builds in `build/eunice_arq_w128` with `make LEVEL=eunice_arq_w128 ...`. Without `LEVEL` every target builds the default block as before. The top module keeps the name `eunice_arq`, so the derivative reads `designs/eunice_arq_w128/eunice_arq.sv`, a copy of `rtl/eunice_arq.sv` that differs only in the `BLOCK_WINDOW` default. `make top-copy` writes it and `make check-top-copy` in `make ci` holds it to its source. The default block's release stays 2.4.1.

The derivative's current layout is run R34's (commit d5dfd6b, the ECO rounds and final stage on run R30's routed database of the current RTL), and run R35 signed it off: **SIGNOFF PASS**, with every own check and bad input passing. Its figures are under Current RTL above and its records in `runs/` (Port budgets from sign-off's reference register). The last column under Targets and results holds run R25's figures, its layout of release 2.4.1's RTL (commit 241ad30).

![Derivative eunice_arq_w128 routed, run R34 (commit d5dfd6b, ECO rounds on run R30's routed database): eight bank macros in two columns of four rows on the southern core edge, the descriptor macro in the north-east corner, the logic in the east region, the channels and the northern band, clock buffers and gates in yellow](doc/images/w128_layout.png)

The picture is drawn by `flow/picture.py` from run R34's final database.

RTL freeze of the derivative is declared on the RTL of commit b9e2987, and its outline is fixed: die 2,631.84 x 1,644.30 um, core 2,611.68 x 1,621.62 um, in the flow settings and as a goal on `die_area_um2` (at most 4,327,535 um2) in the locked `signoff/eunice_arq_w128.limits.toml`. A later RTL change needs a reason from a report, a review or a failing test, and must leave the default block's netlist byte-identical.

Closed at the derivative (run R35 unless named): the locked limits, the configuration, the design file and the top copy with its check and bad input; the function groups at W = 128 and the faults group; the outline and floorplan (`runs/`, Derivative eunice_arq_w128: trial netlist, outline and floorplan); the full flow through the ECO rounds, fill, the final database and the GDS, with sign-off's DRC, LVS, equivalence, gate-level, electrical, clock, power and drop groups passing; the slack group, all 42 timing items (setup +0.031 ns, hold +0.032 ns); the clock trees within `check-final`'s bounds (`clk_core` skew 0.499 ns and insertion 2.329 ns, `clk_ring` 0.365 and 2.171 ns at the slow corner, every clock pin within 0.140 ns); the SRAM clocks, every one within 0.087 ns of its read-data registers; timing in the flow with sign-off's standard-cell library, the platform's (the kit's newer revision gives input pins a capacitance range); scan in eight chains of 1,198 to 1,199 flops with `check-scan-shift` passing; the four-state runs on the RTL and the final netlist, the withdrawn shapes, the copy check and the power table; a repeatable build (run R24, byte-identical to R23 from `synth.v` to `final.odb`); the derivative's RTL freeze; and CI running the derivative's function groups and its flow through placement.

The derivative's flow differs from the default block's in its level settings, each with its reason in `runs/`. At eight banks the crossbar builds each lane's read-data tree per pin channel (`rtl/arq_xbar.sv`, an RTL change at W = 128 alone). The derivative places at a density of 0.60, and its global routes keep less in reserve for the detailed router (adjustments of 0.30, 0.30 and 0.05). Its clock taps stand in the floorplan's regions, each region's tree has its own run from the port, and `clk_ring` is balanced on the global route and brought to `clk_core`'s mean there. Its flow timing reads the platform's standard-cell library with a setup margin of 0.10 ns. Its ECO stage sets the SRAM clocks on the extracted wires and runs eight rounds.

Open at the derivative (each in `signoff/pending` with its figure, or below):

- setup +0.031 ns in run R35 against the project's +0.10 ns (`w128-setup-margin`): the ECO rounds' last setup repair estimates the nets that it changes on wire loads, and `mark_giveup_reg/D` lost 0.044 ns when its resized cells were routed;
- the global route read the worst endpoints 0.50 ns above their first extraction in run R25, against about 0.25 ns;
- the derivative's views and a release of it, not built yet; the views' clock-path check holds any level to release 2.1's figures, so it needs a level switch first;
- mutants that survive the locked bench at W = 128, with the draw passing (26 of 30, control 18 of 20 in run R35): 4, 15, 23 and 30 and control 97 and 106, each with its change in `runs/` (Derivative eunice_arq_w128: function groups at W = 128).

Since the derivative's limits are locked, `signoff lock` fails on the default block's release commits (8fdc109 and before), which hold no copy of them, so release 2.4.1's lock result stands on run R18 alone, as the earlier releases' stand on their recorded runs.

## Targets and results

The derivative's column comes from run R25 (commit 241ad30), its layout of release 2.4.1's RTL (the current layouts' figures are under Current RTL above): the sign-off command's figures, `check-final` for skew, insertion, arrivals, clock pins and the `scan_en` nets, and `make power-table` on its final database for the power by class, the registers behind a gate and the cells by class; it has its own outline and no integrated start. Trial E8's figures, on R25's layout with the ECO sequence that commit c9254ae had (commit ca714ce adds one functional round), stand beside the misses. Release 2.4.1's figures come from run R18, release 2.4's from run R16, release 2.3's from run R13 (the same layout as release 2.2's run R12) and release 2.1's from run R6, measured by the sign-off command and the project's own checks on the final layouts. Power is sign-off's `power_mw` (typical corner, the bench workload) split by class of cell. The outline is frozen at a die of 2,391.36 x 1,493.10 um (core 2,371.20 x 1,470.42 um).

| figure | target | release 2.1 (R6) | release 2.3 (R13) | release 2.4 (R16) | release 2.4.1 (R18) | derivative `eunice_arq_w128` (R25, 241ad30, release 2.4.1's RTL) |
|---|---|---|---|---| --- | --- |
| total power | at most 35.9 mW (aim 34.5 mW) | 39.88 mW | 36.40 mW | **27.72 mW** (23.9% under R13) | **27.72 mW** (27.720, +0.004 mW in the clock roots) | 29.92 mW (typical, the bench workload at W = 128; R23 31.07 mW) |
| sequential (flops, latches) | | 18.43 mW | 14.68 mW | 8.57 mW | 8.57 mW | 8.84 mW |
| clock network (clock buffers and gates) | | 15.16 mW | 15.10 mW | 12.52 mW | 12.52 mW | 14.54 mW (R23 15.59 mW) |
| combinational (logic, buffers, hold cells, inverters) | | 3.47 mW | 3.81 mW | 3.81 mW | 3.81 mW | 4.21 mW |
| macros | | 2.82 mW | 2.82 mW | 2.82 mW | 2.82 mW | 2.20 mW (nine macros) |
| leakage, all cells | | 0.017 mW | 0.017 mW | 0.017 mW | 0.017 mW | 0.020 mW |
| registers behind a clock gate | | 5,723 of 8,794 (65.1%) | 6,713 (76.3%) | 7,986 (90.8%) | 7,986 (90.8%) | 8,737 of 9,590 (91.1%) |
| standard-cell area | at most 1,013,000 um2 | 1,066,381 um2 | 1,054,070 um2 (best) | 1,072,183 um2 (cost of the gating, not an attempt) | 1,072,143 um2 (cost, not an attempt) | 1,200,307 um2 (+12.0% on R18, R23 1,207,538 um2; the default block's goal does not apply) |
| standard cells in the final database, fill aside | at most 53,000 | 59,282 | 55,343 (best) | 56,688 (cost, not an attempt) | 56,689 (cost, not an attempt) | 64,724 (+14.2% on R18, R23 65,144) |
| flops | | 8,792, 558,363 um2 | 8,792, 558,639 um2 | 8,792, 558,652 um2 | 8,792, 558,652 um2 | 9,588, 609,399 um2 (and 2 latches, 58 um2) |
| logic | | 29,332, 278,605 um2 | 27,233, 261,874 um2 | 27,953, 269,847 um2 | 27,953, 269,847 um2 | 32,495, 310,308 um2 |
| data buffers | | 7,770, 77,186 um2 | 9,757, 98,845 um2 | 10,115, 105,168 um2 | 10,115, 105,168 um2 | 11,364, 120,538 um2 |
| clock buffers | | 1,932, 56,412 um2 | 1,734, 48,419 um2 | 1,691, 46,846 um2 | 1,692, 46,806 um2 (the two root inverters counted here) | 1,950, 53,418 um2 |
| clock gates | | 323, 9,963 um2 | 977, 30,135 um2 | 1,160, 35,780 um2 | 1,160, 35,780 um2 | 1,331, 41,054 um2 |
| tie cells | | 5,402, 39,206 um2 | 1,409, 10,226 um2 | 1,400, 10,161 um2 | 1,400, 10,161 um2 | 1,565, 11,358 um2 |
| hold cells | | 1,387, 22,649 um2 | 1,453, 23,727 um2 | 1,364, 22,274 um2 | 1,364, 22,274 um2 | 1,714, 27,989 um2 |
| inverters | | 4,087, 22,551 um2 | 3,786, 21,058 um2 | 3,956, 22,010 um2 | 3,956, 22,010 um2 | 4,356, 24,231 um2 (and 359 antenna diodes, 1,954 um2) |
| worst data transition, slow corner | at most 1.5 ns | 2.352 ns, 927 pins over (R6's layout under the new SDC) | 1.325 ns, none over | 1.344 ns, none over | 1.344 ns, none over | none over (sign-off's electrical group; nearest its limit the descriptor macro's `A_DIN[29]`, 0.563 of 0.595 ns) |
| worst clock-network transition, slow corner | at most 0.15 ns | 0.354 ns, 192 pins over (R6's layout) | 0.137 ns, none over | 0.133 ns, none over | 0.133 ns, none over | **0.171 ns, 2 pins over** (trial E8: 0.135 ns) |
| `scan_en` and `test_mode` nets, slow corner, case analysis lifted | 1.5 ns, Liberty capacitance | 1.538 ns at 2 pins | 1.053 ns, 0.319 of 0.6 pF | 1.163 ns, 0.350 of 0.6 pF | 1.163 ns, 0.350 of 0.6 pF | 1.205 ns, 0.371 of 0.6 pF |
| setup slack, slow corner, `func` | at least +0.10 ns | +0.222 ns | +0.299 ns | +0.203 ns | +0.203 ns | **+0.045 ns** (sign-off and the flow; trial E8 +0.087 ns) |
| hold slack, every corner and mode | at least 0 | +0.016 ns (`shift`, fast) | +0.048 ns (`shift`, fast) | +0.022 ns (`shift`, fast) | +0.039 ns (fast, both modes) | **-0.019 ns** (`shift`, fast, 20 endpoints; `func` -0.017 ns at 2; trial E8 +0.032 ns) |
| `clk_core` register skew, slow / fast | at most 0.60 ns | 0.515 / 0.267 ns | 0.561 / 0.226 ns | 0.487 / 0.221 ns | 0.487 / 0.221 ns | **0.799** / 0.371 ns (`clk_ring` 0.383 / 0.172 ns; trial E8 0.498 ns) |
| insertion delay, slow | at most 2.56 ns | 2.403 ns | 2.397 ns | 2.296 ns | 2.367 ns | 2.504 ns (`clk_ring` 2.313 ns) |
| `clk_core` mean register arrival, slow / typical / fast | within 0.05 ns of R6 | 2.122 / 1.379 / 0.952 ns | 2.115 / 1.374 / 0.957 ns | 2.083 / 1.353 / 0.943 ns | 2.154 / 1.402 / 0.979 ns | does not apply (no integrated start); 2.198 / 1.410 / 0.972 ns |
| `clk_ring` mean register arrival, slow / typical / fast | within 0.05 ns of R6 | 2.262 / 1.444 / 0.998 ns | 2.246 / 1.427 / 0.983 ns | 2.298 / 1.462 / 1.011 ns | 2.257 / 1.433 / 0.987 ns | does not apply; 2.200 / 1.399 / 0.961 ns |
| views' `clk_core` clock paths, slow: minimum / maximum / register mean | within 0.05 ns of R6 | 1.801 / 2.374 / 2.068 ns | 1.763 / 2.367 / 2.061 ns | **1.737 / 2.266 / 2.029 ns** (maximum -0.108) | 1.806 / 2.342 / 2.101 ns (largest move +0.033) | no views written |
| views' `clk_ring` clock paths, slow: minimum / maximum / register mean | within 0.05 ns of R6 | 2.000 / 2.375 / 2.202 ns | 1.968 / 2.366 / 2.189 ns | **2.053 / 2.439 / 2.238 ns** (maximum +0.064) | 2.009 / 2.351 / 2.194 ns (largest move -0.024) | no views written |
| clock-pin slew at typical, port registers to the mean | 150 ps, 0.5 ns | 116 ps, 0.281 ns | 74 ps, 0.160 ns | 83 ps, 0.150 ns | 83 ps, 0.150 ns | 80 ps, 0.392 ns |
| estimate against the routed extraction, worst slack | about 0.25 ns at the worst endpoints | -0.001 ns at global route, -1.296 ns routed (139 endpoints) | +0.037 ns at global route, -0.208 ns routed (1 endpoint) | **-0.487 ns at global route (3 endpoints), -0.196 ns routed (3 endpoints)**, 0.29 ns apart | as R16: **0.29 ns apart** | **+0.095 ns at global route, -0.408 ns routed (3 endpoints), 0.50 ns apart** |
| repeatability, two builds at 8 threads | identical through routing | `cts.odb` and `grt.odb` differed in every rebuild | runs R10 and R12 byte-identical from `synth.v` to `route.odb` | runs R16 and R17, two clean clones of 9e03cf2, byte-identical from `synth.v` to `route.odb` (and R15 to R16 through `final.odb`) | runs R18 and R19, two clean clones of 8fdc109, byte-identical from `synth.v` to `final.odb` (GDS equal but for its records' dates), and R18 to R16 through `eco.odb` | R25's databases byte-identical to trial X8's from `synth.v` to `grt.odb`; R23 and R24 byte-identical through `final.odb` |
| IR drop per rail | at most 2.5% | 0.071% / 0.073% | 0.117% / 0.076% | 0.065% / 0.086% | 0.065% / 0.086% | 0.113% / 0.098% |
| DRC, LVS, equiv, gate-level simulation | pass | pass | pass | pass | pass | pass |
| mutants (default draw), coverage | 85% and 70%, every line and branch | 27 of 30, 17 of 20, 100% | 27 of 30, 19 of 20, 100% | 26 of 30, 19 of 20, 100% | 26 of 30, 19 of 20, 100% | 26 of 30, 18 of 20, 100% |
| mutant draws at seeds 1, 2 and 4 (outside sign-off) | 26 of 30 and 14 of 20 each | | 30/30 and 20/20, 26/30 and 18/20, 29/30 and 19/20 | 30/30 and 20/20, 27/30 and 18/20, 27/30 and 19/20 | as release 2.4 (the same RTL) | not run |
| planted design faults caught by the bench (faults group) | every one | | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 |
| bench run time, sum of the twelve runs at one thread | under 40 s | | 19.44 s | 16.33 s | 23.36 s (on a machine busy with three other runs; R16's 16.33 s for the same bench and RTL) | 18.81 s (sign-off's bench group in R25) |
| bench: throughput, latency, resends, stalls | 1.0 word a cycle, 8 cycles, 125 per thousand, 0 | 1.0, 7, 150, 0 | 1.0, 7, 150, 0 | 1.0, 7, 150, 0 | 1.0, 7, 150, 0 | 1.0, 7, 154, 0 |
| outline and pins | release 2.1's | | die, core and 608 pins equal (`make check-frame`) | die, core and 608 pins equal (`make check-frame`); abstract LEF byte-identical to R13's views | die, core and 608 pins equal (`make check-frame`); abstract LEF byte-identical to R13's views | its own frozen outline: die 2,631.84 x 1,644.30 um, core 2,611.68 x 1,621.62 um, 106 west and 500 east pins (`check-final`) |

Figures in bold miss their target, or stand out in the power row. The estimate row compares the global-route stage's own report with the first ECO round's extraction of the routed block. The register counts come from `make power-table` (R13 and R15, whose databases are byte-identical to R16's); R18 changes only the two clock roots, so its cell classes are R16's with those cells (`runs/`, Release 2.4.1: clock root shift). `runs/` holds the power table and the gating plan (Release 2.4: power by register group on release 2.3's layout), the equivalence proofs (Release 2.4: equivalence of the gated RTL with release 2.3) the trials and the record run (Release 2.4: RTL clock gating for power) and the clock root shift with its trials and runs R18 and R19 (Release 2.4.1: clock root shift).

## Status

Closed in release 2.4: the power goal (27.72 mW), a committed power table with its activity run (`make power-table`), load enables on the twelve ranked register groups with each changed module proved equivalent to release 2.3's and a wrong enable failing in each, the four-state reset run on the final netlist with every gated clock watched (`make check-xprop-netlist`), shift-mode timing models and a derated set of models in both modes with their checks, the design review's cases K1 to K5 in `doc/design_review.rst`, and run R16 with every own check and bad input passing.

Closed in release 2.4.1: the views' clock paths, within 0.05 ns of release 2.1's at every corner (largest move +0.033 ns, `clk_core` slow mean), with each clock's mean register arrival within 0.05 ns as well (`clk_core` +0.032 / +0.023 / +0.027 ns, `clk_ring` -0.005 / -0.011 / -0.011 ns at slow / typical / fast), by the `clock_shift` stage on release 2.4's routed database; and run R18 with every own check and bad input passing.

Open (each in `signoff/pending` with its figure):

- the area goal, 1,054,070 um2 in R13 against 1,013,000 um2, and the project's cell count (55,343 against 53,000), after three attempts in release 2.2. Release 2.4 adds its gates, enables and buffers at a cost of 18,113 um2 and 1,345 cells, and release 2.4.1 has 1,072,143 um2 and 56,689 cells;
- the frozen group of the sign-off command, which cannot read a start without cells (`tool:` row, tried again with signoff 1.6d in runs R18 and R22); `make check-frame` stands in and passed;
- the estimate gap at R16's worst endpoints, 0.29 ns (R18 has the same global route and ECO rounds): the global route read -0.487 ns at three endpoints behind two nets that the route took round the bank macros after the stage's last electrical repair, and the first ECO round repaired them;
- mutants that survive the locked bench, each with its change and reason in `runs/`: 15, 22 and 29 and control 97 of the default draw as before, and new in this release 3 of the default draw (a stuck bit of the `timeout_cycles` enable compare, which only opens the gate more often) and 2 and 19 at seed 4 (two ack placement registers without reset, which load every cycle from reset registers); at seed 2, 5, 22 and 23 and control 91 and 103, at seed 4 22 and control 112;
- the mutant draw at seed 3, which the sign-off command cannot run (its mutated model fails the clean bench's reset check); seed 4 was drawn instead;
- weaknesses of the bench, as in release 2.3: the low timeout bits rely on the scan's visit period, two tests compare port times with latencies measured in the same run, the `base_wrap` parts take up to 926 us of the 1 ms watchdog at W = 128, a rate replaced within 16 cycles is left undefined, and the ack merge's per-slot carrier tree and a timeout abort with the spare word empty are not covered;
- the `clock_shift` stage applies fixed edits, chosen by timing trial edits on run R16's routed block, and measures nothing itself: a change upstream of the ECO rounds that moves either tree needs new trials, and `check-final` and `check-views` are what would show a tree out of its window;
- the derated timing models scale cell and net delays by the constraints' derates through SDF, and leave setup and hold times and output slews underated;
- `scan_out` has no defined value in functional operation after scan insertion, so the netlist's four-state run leaves it out;
- the power table's clock-gate model is a continuous-assignment latch, not the bench's, because Verilator's internal error in `V3Localize` stops the traced netlist with the bench's model.

The derivative's open items are listed under Derivative above, and those of the current RTL under Current RTL.

Each block has one level, so flat timing across levels does not apply.

## Bench

The bench (`tb/`) checks every port against a reference model of the Eunice-ARQ interface in twelve runs, each a list of tests that start from their own joint reset. Release 2.3 added tests for what the default mutant draw and the draws at seeds 1, 2 and 4 showed, in the register groups that the next design job will clock-gate: a loss report meeting its block's own timeout so that one slot is decided twice (`report_meets_timeout`), `TIMEOUT_BASE` and every carrier's timeout walked one bit at a time at each loss level (`timeout_bits`, `timeout_carriers`), the round robin of lanes due on one bank on every bank and from every pointer position (`bank_round_robin`), new-before-resend order (`new_before_resend`), attempts up to 15 (`deep_retry`), aborts on every lane (`abort_lanes`), every lane through a test-mode reset with both clocks stopped (`held_clock_lanes`), a configuration transfer cut by a ring reset (`config_transfer`), single-bit rates and link delays (`rate_bits`, `link_bits`), and the window base crossing the slot wrap to every slot (`base_wrap_1` to `base_wrap_5`). No test joined the workload run, so power is taken from the same activity. Four later tests hold the rules that the RTL of commit e03db30 broke: a loss report sampled on each edge around the one that takes word 31 (`loss_before_last`), the abort word in place of the word that waits behind the port (`abort_spare_word`), a core reset alone inside the hold-off (`holdoff_core_reset`), and `ring_running` and the file request a cycle apart at the core's synchronizer (`file_hold_skew`, whose skew is built only by `make bench-windows` and `make bench-faults`, since the sign-off bench may not reach inside the design). `tests/cases/bench_faults.txt` holds a bad input for every check (48 lines), and four patches in `tests/cases/` plant design faults that the sign-off faults group must see the bench catch.

| draw | all modules, before / after | control logic, before / after |
|---|---|---|
| default (sign-off) | 27 / 27 of 30 | 17 / 19 of 20 |
| seed 1 | 28 / 30 of 30 | 19 / 20 of 20 |
| seed 2 | 23 / 26 of 30 | 17 / 18 of 20 |
| seed 4 | 25 / 29 of 30 | 19 / 19 of 20 |

Before is release 2.2's bench (run R12 for the default draw), after is release 2.3's (commit e9f2d30, whose bench equals 2838953's; the default draw again in run R13). No mutant that release 2.2's bench caught survives. The survivors left are listed under Status with their reasons in `runs/`. The bench is locked at release 2.3's. On release 2.4's RTL the same four draws give 26 of 30 and 19 of 20 (default, run R16), 30 and 20, 27 and 18, and 27 and 19, and the three new survivors are listed under Status.

## Running

The test command is `make ci`. It runs the design, testbench, coverage and mutant checks of the sign-off command on the sources, the four-state reset simulation, the bench at the other block windows and its planted faults, the flow through placement, the early constraint checks on the placed database and the floorplan check, then the same for the derivative with its top copy's check. CI runs it through `.ci/run` at 4 threads.

| target | what it does |
|---|---|
| `make ci` | what CI runs, both levels (36 minutes at 4 threads on a clean clone of commit c9254ae with an empty HOME, beside runs R28 and trials; 38 minutes on 241ad30 beside run R25) |
| `make ci-function` | the lock, design, testbench, coverage and mutant checks of the sign-off command |
| `make ci-flow` | synthesis, scan replacement, floorplan, power grid, global placement, chain stitching and legal placement, with the withdrawn-macro and floorplan checks |
| `make ci-early` | the early sign-off run on the globally placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make check-macros` | no withdrawn SRAM shape in the macro list, the RTL or any built netlist or database |
| `make check-constraints` | both mode constraints read cleanly on the placed design |
| `make final` | clock tree, the clock network finished on a global route (`grt_clock`), global and detailed routing, fill, the ECO rounds on the extracted routed block (two at the default block, eight at the derivative), final database and GDS; the ECO rounds and the final report time the ports from the register that sign-off takes, with sign-off's library (`flow/reference.tcl`) |
| `make views` | the hand-off views in `build/eunice_arq/views` (GDS, abstract LEF, SPEF at three corners, timing models of both modes at three corners with and without the constraints' derates, netlists, one SDC per mode, a summary), checked by `check-views`, which holds the functional models without derates to release 2.1's clock paths and each derated model to its own model times the derates |
| `make check-views`, `make check-views-fails` | the views' check and its bad inputs |
| `make signoff` | everything from synthesis to the GDS as needed, then the whole sign-off command on `signoff/eunice_arq.toml`, the project's own checks (`make signoff-own`, `make check-frame`) and their bad inputs; add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv` (99 minutes from an empty build folder at 8 threads in run R13 on an idle machine, 138 minutes in run R16 and 170 in run R18 beside other runs). With `LEVEL=eunice_arq_w128` it runs `signoff/eunice_arq_w128.toml`, and in place of `check-frame` (release 2.1's frame is the default block's integrated start) the copy check with its bad input and `make power-table` (152 minutes in run R23, 135 in run R25) |
| `make signoff-own` | `check-final` (outline, region density, pin sides, TopMetal2, clock skew, insertion delay, SRAM clocks, mean clock arrival against release 2.1 (the default block only), clock-network slew at three corners, the `scan_en` and `test_mode` nets), the scan shift simulation on the final database, the four-state reset simulation on the RTL and on the final netlist, and the withdrawn-shape check |
| `make check-frame`, `make check-frame-fails` | the final layout's die, core and pins against release 2.1's frame (`signoff/eunice_arq_frame.def`, written by `flow/frozen_start.tcl`), and its bad input |
| `make check-xprop`, `make check-scan-shift` | the four-state reset simulation and the scan shift simulation |
| `make check-xprop-netlist`, `make check-xprop-netlist-fails` | the four-state reset simulation on the netlist of `FINAL_DB` with the PDK's cell and SRAM models, which also fails when a clock gate's gated clock is unknown after reset, and its bad input, a copy of the database with one gate's enable left undriven |
| `make bench-windows`, `make bench-windows-fails`, `make bench-faults` | every bench run of design.json and the four runs of the tests in `tb/bench_tests.patch`, on copies of the locked testbench with the patch applied, at block windows of 112 and 128 (failing when fewer run than are listed), its bad inputs, and the bench's own bad inputs |
| `make power-table` | the workload on the netlist of a database (`POWER_DB`, the final database by default) and power by group, unit, cell class and RTL register group with each group's clock gate and the cycles in which it changes; `POWER_SPEF=global_route` measures a database before routing; `make power-table-fails` shows its bad inputs |
| `make equiv-gating`, `make equiv-gating-fails` | each module of `rtl/` that differs from release 2.3's proved sequentially equivalent with eqy (the ack merge at W = 96, 112 and 128), and the wrong enables of `tests/cases/equiv_faults.txt` failing at their register; it proves release 2.4's gating (commits 9e03cf2 to e03db30) and fails on the current RTL by design, since the mends change `arq_ackmerge`, `arq_egress`, `arq_cfg_core` and `arq_ring`; outside CI |
| `make proof-mutant28`, `make proof-mutant28-fails` | mutant 28 of the default draw proved equivalent to `arq_ackmerge` at W = 96 by a miter of the two copies from a common reset (sby, abc pdr and smtbmc, 300 s limit; undecided on the current RTL, so it fails), and its bad inputs, a mutant that places acks 128 or more behind and an edit that matches no line; outside CI |
| `make clock-shift` | release 2.4.1's clock root shift (`flow/clock_shift.tcl`) on the ECO rounds' database; it belongs to the layout of commit 8fdc109, whose `make final` runs it, and is outside the current build and CI |
| `scripts/clock_shift_trial.tcl` | trial edits at the clock roots of a routed block timed on its extracted parasitics, as the final check and as the views count the mean arrival (outside CI; run with `openroad`, see its header) |
| `make model` | the Murphi models (outside CI) |
| `LEVEL=eunice_arq_w128` | any flow or check target above for the derivative, in `build/eunice_arq_w128` |
| `make clock-estimate` | `check-final`'s clock measure on a stage's global route (`ESTIMATE_STAGE`, `grt` by default), to judge a clock tree ahead of detailed routing |
| `make top-copy`, `make check-top-copy`, `make check-top-copy-fails` | the derivative's top written from `rtl/eunice_arq.sv`, held to it, and the check's bad input |
| `make ci-derivative` | the derivative's part of `make ci`: the top copy's check, its function groups, its flow through placement with the floorplan and withdrawn-shape checks, and its early sign-off run |
| `make unit-counts` | cells, flops and area by RTL unit from a synthesis that keeps the hierarchy (`build/LEVEL/units/units.rpt`) |

Every generated file is written under `build/`.

## Tools

| tool | use |
|---|---|
| `signoff` (installed command) | sign-off, required |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing and timing |
| Verilator 5.046 | testbench, and the workload's activity for `make power-table` |
| Icarus Verilog 13 | four-state simulation of the RTL and the final netlist |
| eqy and sby (smtbmc, yices) | equivalence of the gated modules with release 2.3's (`make equiv-gating`) |
| KLayout | GDS |
| Python 3 | the project's checks |
| GNU patch | the added tests on copies of the locked testbench (`make bench-windows`, `make bench-faults`) |
| Rumur | `make model` |

The IHP SG13G2 PDK is read from `$PDK_ROOT` and the flow's platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.
