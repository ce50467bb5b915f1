# Eunice-ARQ

Eunice-ARQ is the cross-carrier ARQ retransmit scheduler of a four-carrier bonded backhaul modem. It takes the framer's 64-bit stream at one word per cycle, cuts it into 32-word blocks with a sequence header and a CRC-32 word, and keeps each block in a retransmit buffer of 512x64 SRAMs (six at the default block window of 96 blocks) until the far end acknowledges it. Every block is sent on the carrier that is expected to deliver it first, and blocks that are reported lost or that time out are resent on the carrier that is then the earliest. A 256x32 SRAM holds the per-block descriptors, and a register ring on its own clock holds the configuration and the counters. The block is built flat on IHP SG13G2 at 8.533 ns (clk_core, 117.19 MHz).

![Routed layout of run R5: six bank macros in two columns of three on the southern half with their registers along the pin edges, the descriptor macro in the north-east corner, clock buffers in yellow](doc/images/layout.png)

The picture shows run R5, routed, drawn by `flow/picture.py` from its final database.

## Release

Release 2.0 is commit 0fada57, tagged `v2.0`, with run R5's layout and views, and it is **signed off**. Run R5 (flow at commit 5fa2bc9) ended `make signoff SIGNOFF_ARGS=--record` with SIGNOFF PASS (28 groups passing, nothing pending) and every own check passing, and the release run, `signoff run signoff/eunice_arq.toml --release` on commit 0fada57 with R5's database, ended SIGNOFF PASS with 29 groups passing (record, DRC, LVS and mutants among them). Both are recorded in `runs/` (Closure by class, Run R5 and Release 2.0).

Release 1.0 (commit 382bed1, tag `v1.0`, run R3) was handed over not signed off; its record stays in `runs/` (Closure by class, Release 1.0).

## Targets and results

Every figure below comes from run R5 unless the row says otherwise: `make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=8` at commit 5fa2bc9, in a checkout that had been cloned empty at commit 8a782eb and built by run R4 up to detailed routing (make reused those stages by their content hashes, and redid the two ECO rounds, the final stage and the GDS for the later ECO changes), then `make views` and the release run of release 2.0. RTL freeze is declared on the RTL of commit 4bce66d, and the outline is frozen at a die of 2,391.36 x 1,493.10 um (core 2,371.20 x 1,470.42 um).

| target | limit | measured | run, check |
|---|---|---|---|
| setup, `func`, slow corner, 5% OCV, 0.256 ns uncertainty | slack at least 0 | +0.219 ns (worst `u_ackmerge.event_select[66]` to `u_carrier.decide_ok`), no endpoint misses | R5, sign-off slack |
| setup, `func`, typical and fast corners | slack at least 0 | met (+2.214 and +3.083 ns) | R5, sign-off slack |
| hold, `func`, slow, typical and fast corners | slack at least 0 | met (worst +0.047 ns, fast corner) | R5, sign-off slack |
| setup and hold, `shift`, every corner | slack at least 0 | met (hold worst +0.004 ns, fast corner) | R5, sign-off slack |
| port budgets, inputs and outputs against the mean clock arrival | the specification's section Port budgets | met at every corner in both modes; the smallest model margin is 0.147 ns (`ring_in_valid` hold, fast) | R5, sign-off slack; `views/summary.rpt` |
| clock-pin slew at the typical corner | at most 150 ps | 117 ps at most | R5, sign-off clocks |
| port registers against the mean clock arrival | within 0.5 ns | 0.283 ns at most (slow corner) | R5, sign-off clocks |
| clock tree budget (register skew, insertion delay, SRAM clocks) | 0.60 ns, 2.56 ns, 0.256 ns at the slow corner | met: `clk_core` register skew 0.507 ns at the slow corner and 0.275 ns at the fast one, insertion delay 2.403 ns (`clk_core`) and 2.330 ns (`clk_ring`) at the slow corner, SRAM clocks -0.143 to +0.028 ns from their read-data registers | R5, `check-final` |
| slew and capacitance | Liberty and SDC limits | met | R5, sign-off electrical |
| fanout | at most 8, clock nets too | met | R5, sign-off electrical |
| latency, last payload word in to word 0 taken | at most 8 cycles | 7 | R5, sign-off bench (`test=latency`) |
| sustained ingress throughput | at least 1.0 word per cycle | 1.0 | R5, sign-off bench (`test=workload`) |
| resends in the workload run | at least 125 per thousand blocks | 150 | R5, sign-off bench |
| ingress stall cycles in the workload run | 0 | 0 | R5, sign-off bench |
| synthesized cells | the requirements estimate 31,000; the specification's cell setting is 62,000 with a limit of 93,000 | 42,409 (42,399 without buffers and ties, 8,789 registers) | R5, sign-off size |
| outline | die frozen at 2,391.36 x 1,493.10 um (at most 3,570,540 um2), width 1.6 times height, 52% starting utilization | 3,570,540 um2, width 1.602 x height, 52.05% at the floorplan, 57.8% of the core after repairs | R5, sign-off goals; `check-final` |
| pins | west and east edges only | 106 west, 500 east, on Metal3 | R5, `check-final`, `check-views` |
| layers | signals up to Metal5, supply on TopMetal1, nothing on TopMetal2 | as required, in the database, the GDS and the abstract | R5, sign-off routing; `check-final`; `check-views` |
| static IR drop per rail | at most 2.5% (30 mV) | 0.061% (0.735 mV) on VDD and 0.071% (0.854 mV) on VSS, at 39.91 mW (workload, typical corner) | R5, sign-off ir |
| scan | eight chains, lengths within 5% | eight chains of 1,098 or 1,099 flops (spread 0.1%), chain 0 with two lockup latches; every chain shifted through in simulation of the final netlist | R5, `check-scan-shift` |
| DRC and LVS | no marker, no waiver | 0 markers from 862 rules of the main and extra decks; LVS passes (SRAMs as the kit's black boxes) | R5, sign-off drc and lvs |
| gate-level simulation and equivalence | pass | both pass | R5, sign-off gatesim and equiv |
| mutants | 85% over all modules, 70% in control logic | 27 of 30 (90%); 17 of 20 in control logic (85%) | R5, sign-off mutants |
| coverage | every line and branch | 100% of lines and branches | R5, sign-off coverage |
| withdrawn SRAM shapes | none in the build | none | R5, `check-macros` |

## Status

Closed: the specification, the Murphi models (`make model`), the full-size RTL at a block window of 96 (frozen), the testbench with its reference model (twelve runs, among them directed runs for the five cases of the third design review, every line and branch covered, 27 of 30 mutants caught), the frozen outline, scan with eight balanced chains that start and end on `clk_core` flops, the clock distribution of `clk_core` by the flow's own script (a buffered H-tree from the west port to eight taps, clock gates copied per region and hung at the taps, clustered local trees, early branches delayed) within the sign-off clock limits and the specification's clock tree budget, routing, fill and a GDS without router markers, two ECO rounds on the extracted routed block, the hand-off views (`make views`, described in the Eunice-ARQ integration notes), every group of the sign-off command on run R5 (SIGNOFF PASS, 28 groups, `signoff/pending` empty), and the project's own checks on the same layout.

Open: nothing is listed in `signoff/pending`. What remains known and unmet is written down here and in the documents:

- two RTL defects that the bench shows only with `+known_misses`, listed in the Eunice-ARQ interface (sections Egress and Resets): a one-cycle pause after word 1 that the interface did not list, and counter copies after a core reset that can carry `SENT3`'s value into `BLOCKS_IN` and `RESENDS` until the next copy. The RTL is frozen, so neither was changed;
- three surviving mutants (15, 21, 28), each analysed in `runs/` (Mutants and coverage);
- two rules of the interface without a directed test: the round robin of several lanes on one bank, and the order of a new block before a resend at the ports;
- the views carry no Liberty for the shift mode, and the models carry no OCV (the integration notes ask the top for its own derates);
- the smallest margins of R5 are the `shift` hold at the fast corner (+0.004 ns, `stat_req` into the ring's synchronizer) and the clock tree's register skew (0.507 ns against 0.60 ns);
- the ECO repairs setup by sizing only, which cannot mend a path that needs a buffer, and it holds nets with antenna diodes during its electrical repair.

The runs are recorded in `runs/`, the last ones in Closure by class (clock probes C7, trials T3 and T4, runs R4 and R5). The design has one level, so flat timing across levels does not apply.

## Running

The test command is `make ci`. It runs the design, testbench, coverage and mutant checks of the sign-off command, the four-state reset simulation, the bench at the other block windows and its planted faults, the flow through placement, the early constraint checks on the placed database and the floorplan check. CI runs it through `.ci/run`.

| target | what it does |
|---|---|
| `make ci` | what CI runs (about 15 minutes at 4 threads) |
| `make ci-function` | the lock, design, testbench, coverage and mutant checks of the sign-off command |
| `make ci-flow` | synthesis, scan replacement, floorplan, power grid, global placement, chain stitching and legal placement, with the withdrawn-macro and floorplan checks |
| `make ci-early` | the early sign-off run on the globally placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make check-macros` | no withdrawn SRAM shape in the macro list, the RTL or any built netlist or database |
| `make check-constraints` | both mode constraints read cleanly on the placed design |
| `make final` | clock tree, global and detailed routing, fill, two ECO rounds on the extracted routed block, final database and GDS |
| `make views` | the hand-off views in `build/eunice_arq/views` (GDS, abstract LEF, Liberty and SPEF at three corners, netlists, one SDC per mode, a summary), checked by `check-views` |
| `make check-views`, `make check-views-fails` | the views' check and its bad inputs |
| `make signoff` | everything from synthesis to GDS as needed, then the whole sign-off command, the project's own checks (`make signoff-own`) and their bad inputs; add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv` (about 100 minutes from an empty build folder at 8 threads, of which the DRC decks take 37 minutes of the sign-off command's run) |
| `make signoff-own` | `check-final` (outline, region density, pin sides, TopMetal2, clock skew, insertion delay and SRAM clocks), the scan shift simulation on the final database, the four-state reset simulation and the withdrawn-shape check |
| `make check-xprop`, `make check-scan-shift` | the four-state reset simulation and the scan shift simulation |
| `make bench-windows`, `make bench-faults` | the bench at block windows of 112 and 128, and the planted bench faults |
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
| Rumur | `make model` |

The IHP SG13G2 PDK is read from `$PDK_ROOT` and the flow's platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.
