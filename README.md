# SMW, the store-merge write engine

SMW takes store vectors from the execute stage of a vector DSP core, merges them into 64-byte lines in a write-combining buffer of 128 lines and writes the lines out on a 512-bit AXI4 write master. Loads that must see those stores are held on a load-hazard port until the stores are written back. It is one flat block in ASAP7: SystemVerilog RTL, 14 two-port register-file macros, a core clock of 1.06 GHz and an asynchronous fabric clock of 800 MHz, with staggered-clock scan in four flop groups.

![Routed design](runs/r10_final.png)

The picture is the routed design of run r10 (signal and clock wiring, supply grid hidden; drawn by `flow/layout_image.tcl`): the FIFO macro column in the west, the three line-macro columns in the east, and the 20 x 20 um keep-out in the lower left. The placed design of r05 over its placement density is `runs/smw_place.png`.

**Status: not signed off.** The latest routed run is r10 (`runs/r10_route_and_signoff.rst`): RTL 3d7e0e2 on r09's placement, the tree stage of commit cb79c82, the mode sessions and global route of a901780 and the final stage of 0dd2375. Its whole sign-off run (`signoff run signoff/smw.toml --record`, not a release run) ended SIGNOFF FAIL with 26 checks passed; the only failed item was the pending row for slack, which no longer had anything to cover and has since been removed, so the one open check is electrical. Release 1.0 (commit eb285f0, `runs/release_1.0.rst`) is still the last release; r10 is not a release, and a release run from a clean checkout of the current commit has not been made. Every figure in the targets table below is r10's unless its row names another run.

- electrical (open): signal slew at SS 0.357 ns against 0.32 ns on 429 pins, all on nets made by the new fanout split after global routing, whose repair gave them BUFx2 buffers of 64 loads and did not go back over them. FF (0.302 ns) and TT (0.291 ns) pass, and release 1.0's 88-load net no longer fails. The global-route stage of commit 0902e1c repairs a second time and sizes every buffer of 32 or more loads for the extraction; no routed run has judged it yet.
- slack (now passing in every mode and corner): func setup at SS +3.4 ps (-28.8 ps before the final ECO, which swapped 19 cells to SLVT), hold +5.6 ps at FF in both modes, shift SS setup +48.4 ps, removal +32.5 ps.
- Passed: routing (six router passes to 0), DRC, LVS, IR (func 1.36% on VDD, 1.18% on VSS), rtl, equiv, gatesim, mutants, crossings, clocks (clock-pin slew 46.2 ps at TT, port registers within 22.6 ps and 32.5 ps of their means at SS), power (54.3 mW), sdc and goals among them.

Own checks on r10's database (`make own_checks`): the SLVT share (7.69%), hold-buffer area (3.70%), chain and group balance, floorplan (54.0% placed), shift IR (VDD 0.295%, VSS 0.262% against 0.478%), the scan shift simulation through all 16 chains and the clock-tree report pass, and each check fails on its bad input; the clock-slew check fails with 2 tree pins over the flow's 55 ps at SS (worst 62.5 ps at a balance buffer of the fabric tree; 55.2 ps at FF), against 132 on release 1.0. `make handoff` built every view from r10's database and its view check passes and fails on its bad input; r10's per-mode IR maps are `runs/r10_ir_*.png`, its bump map equals `runs/r08_bumps.png`.

## RTL freeze

The RTL is frozen at commit 3d7e0e2. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in `runs/`. The outline at freeze is in `runs/rtl_freeze_outline.rst`: 152.55 x 198.45 um, 53.7% utilization with taps and macros on the placed design. Coverage on the frozen RTL is 99.7% of lines and 98.3% of branches, and runs in CI.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput, vectors within a line | 100% of one a cycle | 100.0% | bench workload | met (RTL) |
| load-hazard decision | at most 4 core cycles | 3 | bench, all runs | met (RTL) |
| core clock at SS, 5% OCV | 0.943 ns, setup uncertainty 28 ps | +3.4 ps (u_scheduler.g_slice[3].hold_part_q[996] to u_merge.g_control[2].part_q[303]) after the threshold-swap ECO (19 cells to SLVT; -28.8 ps before it in the flow's view) | r10, signoff slack | met |
| outputs at SS | port budgets | +58.7 ps (u_reset.fabric_pin_sync.q to res_ready) | r10, signoff slack | met |
| fabric clock at SS | 1.25 ns, setup uncertainty 38 ps | no endpoint misses (the worst func endpoint is a core_clk path) | r10, signoff slack | met |
| shift clock | 2.5 ns, setup uncertainty 75 ps | +48.4 ps at SS (core_rst_n to evt_valid); registers +441.5 ps | r10, signoff slack | met |
| hold (SS, TT, FF), uncertainty 8 ps | no violation | func and shift +21.8 ps (SS), +11.5 ps (TT), +5.6 ps (FF); shift removal +32.5 ps at SS | r10, signoff slack | met |
| port budgets | res/evt 380 ps, lhz 425 ps, AXI 625 ps | in the SDC; sign-off's sdc, exceptions and constrained checks pass | r07, signoff | met (constraints) |
| SLVT share | at most 25% of instances | 7.69% (6,533 of 84,975 instances) | r10 final netlist | met |
| power, TT, bench workload | about 42 mW (estimate) | 54.3 mW | r10, signoff power | measured |
| static IR per rail | 2.4% x mode power / peak (3% at 1.25 x peak) | func VDD 1.36%, VSS 1.18% (limit 2.4%); shift VDD 0.295%, VSS 0.262% (limit 0.478% at 10.8 mW against 54.3 mW) | r10, signoff ir and `scripts/shift_power_ir.tcl` | met |
| scan chains | 16, four a group, lengths within 5% | 16 chains; chain check and the shift simulation through all 16 on the final netlist pass | release 1.0 final database and netlist | met |
| scan groups | within 10% (plan: 4%) | check passes | r10 final database | met |
| clock-domain crossings | every crossing through its synchronizer | every item passes | r10, signoff crossings | met |
| hold buffers | under 8% of cell area | 3.70% of cell area (6,410 buffers) | r10 final netlist | met |
| die aspect | 1.3 (1.295 to 1.305) | 1.3004 (152.60 x 198.45 um, 30,284 um2 within the outline goal of 30,120 to 30,425 um2) | r10, signoff | met |
| utilization | 54% with taps and macros at RTL freeze, on the placed design | 54.0% placed (own check passes), 57.5% final | r10 (r09's placement) | met |
| size | about 50,000 instances before scan (estimate) | 75,669 cells by sign-off's synthesis count | r07, signoff size | planned size corrected |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20; the survivor proved equivalent | r10, signoff mutants; `make formal` | met |
| clock groups | group means within the 30 ps skew allowance | core_clk 12.2 ps, fabric_clk 8.5 ps at SS (6.5 and 6.5 ps at FF) | r10 final database, `scripts/clock_report.tcl` | met |
| clock-pin slew | 60 ps at TT | 46.2 ps, no clock pin over; port registers within 22.6 ps of the core_clk mean (limit 47.2 ps) and 32.5 ps of the fabric_clk mean (limit 62.5 ps) at SS | r10, signoff clocks | met |
| signal slew | 0.32 ns at every corner | 0.357 ns at SS on 429 pins of the fanout split's nets; 0.302 ns at FF, 0.291 ns at TT | r10, signoff electrical | open |
| routing | no overflow, no router violation | no overflow; 0 router violations after six passes | r10, signoff routing | met |
| DRC, LVS | clean | sign-off DRC and LVS pass (metal traced to the cells' pins, macros as LEF black boxes) | r10, signoff | met |
| coverage | 90% lines and branches | 99.7% lines, 98.3% branches | signoff coverage on 3d7e0e2 | met |
| final netlist against the RTL | every register and macro input proved | passes; 15,599 of 15,621 registers and all 2,036 macro inputs proved, the rest by 64 random runs of 20,000 cycles | r10, signoff rtl | met |

## Building and testing

The project needs the installed `signoff` command (the sign-off tool; `signoff help` explains its checks), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and OpenROAD. Nothing else is downloaded. `build/` holds every output and is never committed.

| command | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench`: the eight testbench runs on the RTL |
| `make mutants` | signoff's mutant check on the bench |
| `make fourstate` | four-state Icarus run: no control output unknown after reset, and a run with the reset withheld that must fail |
| `make place` | synthesis, floorplan with scan swap, and placement with chain stitching, in the flow |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | floorplan, keep-out, pin-side, macro-orientation, chain and group checks on the placed database |
| `make coverage` | signoff's line and branch coverage of the bench |
| `make rtl_checks` | lock, design, bench, coverage and mutants as one sign-off run |
| `make ci` | the RTL checks, four-state run and placement side by side, then `early` and `checks` (`.ci/run`) |
| `make model` | the Murphi models of the line lifecycle and the merge pipeline, with every broken-rule variant (outside CI) |
| `make formal` | the equivalence proof of the surviving straddle high-line mutant, and its non-equivalent variant that must fail (outside CI) |
| `make cts`, `make grt` | the clock tree with its repair, then the repair of each mode at each corner in sessions of their own (`flow/mode_timing.tcl`); global routing and its repair, then both modes at both corners reported |
| `make route`, `make final` | the detailed route to the router's own end, with fill cells; then the threshold-swap timing ECO, the final report with extraction, GDS, and both modes at both corners on the final parasitics |
| `make handoff` | the hand-off views from the final database and its sign-off run, and their check (`doc/integration.rst`) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/smw.toml` (both modes, SS and FF with extracted parasitics, TT for power) every own check on the final database, each also run on its bad input, and `make handoff` |

The own checks that `make signoff` runs through `scripts/open_item.sh` are the SLVT share, the hold-buffer area, chain and group balance, the floorplan rules, the clock-pin slew of the tree, shift-mode power and IR in both modes, the scan shift simulation on the final netlist and the clock-tree report. A failing own check passes only while `signoff/pending` lists it, with its figure.

## What is open

Every miss is listed in `signoff/pending` with its figure. In short (run r10):

- Signal slew at SS, 0.357 ns against 0.32 ns on 429 pins of the nets that the fanout split after global routing made (BUFx2 buffers of 64 loads, which the stage's repair did not go back over). The split itself took release 1.0's failing 88-load net under the limit. Commit 0902e1c repairs those nets a second time and sizes buffers of 32 or more loads for the extraction; tried on r10's global-route database only, not routed.
- The own clock-slew check (the flow's 55 ps target at SS on every tree pin): 2 pins over, worst 62.5 ps at a fabric-tree balance buffer (release 1.0: 132 pins). The final ECO's faster-flavour pass found one such net and could not bring it under.
- Release 1.0's timing misses (func setup -5.8 ps, shift hold -7.2 ps) are closed in r10 (+3.4 ps and +5.6 ps), but only a release run from a clean checkout of the current commit counts for a release, and none has been made.
- r10's tree stage was made at 3 threads in a trial, not at the Makefile's 8; a rebuild from the committed files makes it again and may differ in detail.
- A whole run of the flow takes about five and a half hours on this machine (r10: global route with repair and its reports 44 min at 8 threads, route stage 2 h 43 min at 12 (the router 2 h 34 min), final stage with the ECO and mode reports 46 min, sign-off 36 min at 12 jobs), so a release run needs a session of its own.
- CI passed in 1,470 s (24.5 min) on its last run, against the aim of 20 minutes; most of it is the flow to the placed database.
- The fakeregfile macros have typical-only timing views and enable-conditioned power written by a project script, so every figure that passes through them is an estimate, and they are black boxes in the GDS, DRC and LVS.

## Documents

- `doc/specification.rst`: the design, its pipeline, memories, clocks and modes, floorplan and the derived sizes and margins.
- `doc/interface.rst`: ports, packets, events, ordering, resets and test ports, as the testbench checks them.
- `doc/protocol_models.rst`: the Murphi models, what they found and the bench cases that came from them.
- `doc/design_review.rst`: review findings with their fixes and covering runs.
- `runs/`: the run table and a record of each run that decided something.
