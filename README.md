# Eunice-ARQ

Eunice-ARQ is the cross-carrier ARQ retransmit scheduler of a four-carrier bonded backhaul modem. It takes the framer's 64-bit stream at one word per cycle, cuts it into 32-word blocks with a sequence header and a CRC-32 word, and keeps each block in a retransmit buffer of 512x64 SRAMs (six at the default block window of 96 blocks) until the far end acknowledges it. Every block is sent on the carrier that is expected to deliver it first, and blocks that are reported lost or that time out are resent on the carrier that is then the earliest. A 256x32 SRAM holds the per-block descriptors, and a register ring on its own clock holds the configuration and the counters. The block is built flat on IHP SG13G2 at 8.533 ns (clk_core, 117.19 MHz).

![Routed layout of release 2.1 (run R6): six bank macros in two columns of three on the southern half with their registers along the pin edges, the descriptor macro in the north-east corner, clock buffers in yellow](doc/images/layout.png)

The picture shows release 2.1 from run R6, routed, drawn by `flow/picture.py` from its final database (`build/eunice_arq/fix/final.odb`).

## Release

Release 2.1 is commit 53d12d7, tagged `v2.1`, and it is **signed off**. It is a functional ECO on release 2.0's routed database that corrects the two RTL defects which the release 2.0 bench showed only under `+known_misses` (Eunice-ARQ specification, section Changes after RTL freeze). Placement, clock tree, pins and outline are release 2.0's. Run R6, one uninterrupted `make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=8` from a clean clone of commit 53d12d7 with an empty build folder, built release 2.0 from its committed stages, patched it and ended SIGNOFF PASS (30 groups passing, nothing pending) with every own check passing. `make views` and `signoff run signoff/eunice_arq_eco.toml --release` followed on R6's database (SIGNOFF PASS, 31 groups, record 19 of 19). Both are recorded in `runs/` (Release 2.1 ECO).

| ECO figure | release 2.1 (run R6) |
|---|---|
| endpoints whose function changed | 10: `read_valid` of each lane and the enable of each of the ring's six counter-pair clock gates |
| cells added | 52 gates, 3 registers (`stat_pair_index`), 3 tie cells and 45 buffers on long wires by the patch; the sign-off frozen check counts 103 |
| cells removed | 47 (44 gates and 3 repair buffers that fed only the replaced cones) |
| cells resized in place, cells moved | 6, 0 |
| nets rerouted | 205 by the patch and 15 by its sizing step; the sign-off frozen check counts 382 |
| slack at the touched endpoints, setup at the slow corner (the flow's own extraction) | `read_valid` of lanes 0 to 3: +0.211, +0.088, +0.283 and +0.082 ns before, +0.239, +0.316, +0.066 and +0.146 ns after; pair enables over +5 ns before and after |

Release 2.0 (commit 0fada57, tag `v2.0`, run R5) is signed off and stays buildable: `make final` on this commit builds its routed database as the ECO's start (`build/eunice_arq/final.odb`, since `rtl/`, `tb/` and its stages are as released), and a checkout of `v2.0` builds it alone. Release 1.0 (commit 382bed1, tag `v1.0`, run R3) was handed over not signed off. Their records stay in `runs/` (Closure by class).

## Targets and results

Every figure below comes from run R6 unless the row says otherwise. RTL freeze is declared on the RTL of commit 4bce66d, and release 2.1's RTL is that RTL with `eco/rtl.patch`. The outline is frozen at a die of 2,391.36 x 1,493.10 um (core 2,371.20 x 1,470.42 um).

| target | limit | measured | run, check |
|---|---|---|---|
| setup, `func`, slow corner, 5% OCV, 0.256 ns uncertainty | slack at least 0 | +0.222 ns (worst `u_ackmerge.event_select[0]` to `u_carrier.decide_ok`), no endpoint misses | R6, sign-off slack |
| setup, `func`, typical and fast corners | slack at least 0 | met (+2.323 and +3.208 ns) | R6, sign-off slack |
| hold, `func`, slow, typical and fast corners | slack at least 0 | met (worst +0.046 ns, fast corner) | R6, sign-off slack |
| setup and hold, `shift`, every corner | slack at least 0 | met (hold worst +0.016 ns, fast corner, `file_ack` into the ring's synchronizer) | R6, sign-off slack |
| port budgets, inputs and outputs against the mean clock arrival | the specification's section Port budgets | met at every corner in both modes; the smallest model margin is 0.145 ns (`ring_in_valid` hold, fast) | R6, sign-off slack; `views/summary.rpt` |
| clock-pin slew at the typical corner | at most 150 ps | 116 ps at most | R6, sign-off clocks |
| port registers against the mean clock arrival | within 0.5 ns | 0.281 ns at most (slow corner) | R6, sign-off clocks |
| clock tree budget (register skew, insertion delay, SRAM clocks) | 0.60 ns, 2.56 ns, 0.256 ns at the slow corner | met: `clk_core` register skew 0.515 ns at the slow corner and 0.267 ns at the fast one, insertion delay 2.403 ns (`clk_core`) and 2.334 ns (`clk_ring`) at the slow corner, SRAM clocks -0.144 to +0.022 ns from their read-data registers | R6, `check-final` |
| slew and capacitance | Liberty and SDC limits | met | R6, sign-off electrical |
| fanout | at most 8, clock nets too | met | R6, sign-off electrical |
| latency, last payload word in to word 0 taken | at most 8 cycles | 7 | R6, sign-off bench (`test=latency`) |
| sustained ingress throughput | at least 1.0 word per cycle | 1.0 | R6, sign-off bench (`test=workload`) |
| resends in the workload run | at least 125 per thousand blocks | 150 | R6, sign-off bench |
| ingress stall cycles in the workload run | 0 | 0 | R6, sign-off bench |
| synthesized cells | the requirements estimate 31,000; the specification's cell setting is 62,000 with a limit of 93,000 | 42,228 for release 2.1's RTL (42,218 without buffers and ties, 8,792 registers) | R6, sign-off size |
| outline | die frozen at 2,391.36 x 1,493.10 um (at most 3,570,540 um2), width 1.6 times height, 52% starting utilization | 3,570,540 um2, width 1.602 x height, 57.8% of the core after repairs and the ECO | R6, sign-off goals; `check-final` |
| frozen layout | release 2.0's ports, clock tree, placement, pins, pin order and outline kept; no start cell moved | 0 changes in each; 0 cells moved, 103 added, 47 removed (all listed), 6 resized | R6, sign-off frozen and goals |
| pins | west and east edges only | 106 west, 500 east, on Metal3 | R6, `check-final`, `check-views` |
| layers | signals up to Metal5, supply on TopMetal1, nothing on TopMetal2 | as required, in the database, the GDS and the abstract | R6, sign-off routing; `check-final`; `check-views` |
| static IR drop per rail | at most 2.5% (30 mV) | 0.071% (0.854 mV) on VDD and 0.073% (0.879 mV) on VSS, at 39.88 mW (workload, typical corner) | R6, sign-off ir |
| scan | eight chains, lengths within 5% | eight chains of 1,098 to 1,102 flops (spread 0.4%), chain 0 with two lockup latches; every chain shifted through in simulation of the final netlist | R6, `check-scan-shift` |
| DRC and LVS | no marker, no waiver | 0 markers from 862 rules of the main and extra decks; LVS passes (SRAMs as the kit's black boxes) | R6, sign-off drc and lvs |
| gate-level simulation and equivalence | pass | both pass; equiv proves the patched layout against the resynthesized release 2.1 RTL | R6, sign-off gatesim and equiv |
| mutants | 85% over all modules, 70% in control logic | 27 of 30 (90%); 17 of 20 in control logic (85%) | R6, sign-off mutants |
| coverage | every line and branch | 100% of lines and branches | R6, sign-off coverage |
| withdrawn SRAM shapes | none in the build | none in the RTL, netlists and databases of release 2.0's stages | R6, `check-macros` |

## Status

Closed: the specification, the Murphi models (`make model`), the full-size RTL at a block window of 96 (frozen at release 2.0, changed for release 2.1 only by `eco/rtl.patch`), the testbench with its reference model (twelve runs, among them directed runs for the five cases of the third design review and the two checks that release 2.0 ran only under `+known_misses`, every line and branch covered, 27 of 30 mutants caught), the frozen outline, scan with eight balanced chains that start and end on `clk_core` flops, the clock distribution of `clk_core` by the flow's own script within the sign-off clock limits and the specification's clock tree budget, routing, fill and a GDS without router markers, two ECO rounds on the extracted routed block of release 2.0, the functional ECO of release 2.1 on that block with placement, clock tree, pins and outline kept (sign-off frozen check), the hand-off views (`make views`, described in the Eunice-ARQ integration notes), every group of the sign-off command on run R6 (SIGNOFF PASS with 30 groups, `signoff/pending` empty), and the project's own checks on the same layout.

Open: nothing is listed in `signoff/pending`. What remains known and unmet is written down here and in the documents:

- three surviving mutants (15, 21, 28), each analysed in `runs/` (Mutants and coverage);
- two rules of the interface without a directed test: the round robin of several lanes on one bank, and the order of a new block before a resend at the ports;
- the views carry no Liberty for the shift mode, and the models carry no OCV (the integration notes ask the top for its own derates);
- the smallest margins of R6 are the `shift` hold at the fast corner (+0.016 ns, `file_ack` into the ring's synchronizer) and the clock tree's register skew (0.515 ns against 0.60 ns);
- the ECO's cones are matched to the old netlist by simulation of 8,192 patterns, not by proof. The sign-off equiv check proves the result against the resynthesized RTL, so a change whose difference the patterns miss would fail there, not in the patch;
- the patch stage places new cells at the centre of their pins and buffers long wires by fixed distances (150 um, and 50 um for drive-1 start cells), and its sizing step resizes only cells that fit in place, so a patch whose paths need a moved start cell cannot close inside the frozen layout;
- `make check-macros` reads the RTL, netlists and databases of release 2.0's stages, not the patched copies under `build/eco` and `build/eunice_arq/fix` (the ECO adds no macro);
- the ECO of release 2.0's own flow (`flow/eco.tcl`) repairs setup by sizing only, which cannot mend a path that needs a buffer, and it holds nets with antenna diodes during its electrical repair.

The runs are recorded in `runs/`, the last ones in Release 2.1 ECO (trials F1 to F3 and run R6). The design has one level, so flat timing across levels does not apply.

## Running

The test command is `make ci`. It runs the design, testbench, coverage and mutant checks of the sign-off command on release 2.1's sources, the four-state reset simulation, the bench at the other block windows and its planted faults, the flow through placement, the early constraint checks on the placed database and the floorplan check. CI runs it through `.ci/run`.

| target | what it does |
|---|---|
| `make ci` | what CI runs (about 15 minutes at 4 threads) |
| `make ci-function` | the lock, design, testbench, coverage and mutant checks of the sign-off command |
| `make ci-flow` | synthesis, scan replacement, floorplan, power grid, global placement, chain stitching and legal placement, with the withdrawn-macro and floorplan checks |
| `make ci-early` | the early sign-off run on the globally placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make check-macros` | no withdrawn SRAM shape in the macro list, the RTL or any built netlist or database |
| `make check-constraints` | both mode constraints read cleanly on the placed design |
| `make final` | clock tree, global and detailed routing, fill, two ECO rounds on the extracted routed block, final database and GDS: release 2.0's layout, the start of the ECO |
| `make eco-source` | copies `rtl/`, `tb/` and the bench fault list to `build/eco` and applies `eco/rtl.patch` and `eco/bench.patch` |
| `make fix` | release 2.1: the fixed RTL synthesized, its changed cones found and patched into release 2.0's routed database, judged on its extraction, sized in place when timing needs it, final database, endpoint slack before and after, and GDS in `build/eunice_arq/fix` |
| `make views` | the hand-off views of release 2.1 in `build/eunice_arq/fix/views` (GDS, abstract LEF, Liberty and SPEF at three corners, netlists, one SDC per mode, a summary), checked by `check-views` |
| `make check-views`, `make check-views-fails` | the views' check and its bad inputs |
| `make signoff` | everything from synthesis to release 2.1's GDS as needed, then the whole sign-off command on `signoff/eunice_arq_eco.toml`, the project's own checks (`make signoff-own`) and their bad inputs; add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv` (128 minutes from an empty build folder at 8 threads in run R6) |
| `make signoff-own` | `check-final` (outline, region density, pin sides, TopMetal2, clock skew, insertion delay and SRAM clocks), the scan shift simulation on the final database, the four-state reset simulation and the withdrawn-shape check |
| `make check-xprop`, `make check-scan-shift` | the four-state reset simulation and the scan shift simulation |
| `make bench-windows`, `make bench-faults` | the release 2.1 bench at block windows of 112 and 128, and its planted bench faults |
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
| GNU patch | `make eco-source` |
| Python 3 | the ECO's cone matching (`flow/eco_cones.py`) and the project's checks |
| Rumur | `make model` |

The IHP SG13G2 PDK is read from `$PDK_ROOT` and the flow's platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.
