# SMW, the store-merge write engine

SMW takes store vectors from the execute stage of a vector DSP core, merges them into 64-byte lines in a write-combining buffer of 128 lines and writes the lines out on a 512-bit AXI4 write master. Loads that must see those stores are held on a load-hazard port until the stores are written back. It is one flat block in ASAP7: SystemVerilog RTL, 14 two-port register-file macros, a core clock of 1.06 GHz and an asynchronous fabric clock of 800 MHz, with staggered-clock scan in four flop groups.

![Routed design](runs/r11_final.png)

The picture is the routed design of release 1.1 (signal and clock wiring, supply grid hidden; drawn by `flow/layout_image.tcl`; the release's database gives the picture of run r11 byte for byte): the FIFO macro column in the west, the three line-macro columns in the east, and the 20 x 20 um keep-out in the lower left. The placed design of r05 over its placement density is `runs/smw_place.png`.

**Status: release 1.1 (commit 8346384) is the signed-off layout: SIGNOFF PASS in a release run from a clean checkout** (`runs/release_1.1.rst`, 29 checks). Its figures are in the targets table below. The release run of 1.2 (`runs/release_1.2.rst`) has made release 1.1's database again from an empty `build/` on commit ff28975, under the one clock-path limit of 55 ps (commit 6553265), with release 1.1's figures; its sign-off run of `signoff/smw.toml` gave SIGNOFF PASS (28 checks, lock having nothing to compare in a clone) and every own check passed.

- slack: func setup at SS +1.6 ps (-8.4 ps before the final ECO, which swapped one cell to SLVT and gave two core clock leaves a slower flavour), hold +5.0 ps at FF in both modes, +21.7 ps at SS, shift SS outputs +55.3 ps, removal +33.2 ps at SS and +14.1 ps at FF.
- electrical: every signal pin within 0.32 ns at every corner (worst 0.298 ns at SS).
- Passed as well: routing (five router passes to 0), DRC, LVS, IR (func 1.36% on VDD, 1.19% on VSS), rtl, equiv, gatesim, mutants, crossings, clocks (clock-pin slew 45.9 ps at TT, port registers within 23.0 ps and 32.6 ps of their means at SS), power (54.4 mW), sdc, goals and record.
- Own checks (`make signoff`): the SLVT share (7.64%), hold-buffer area (3.70%), chain and group balance, floorplan (54.0% placed), the clock-slew check (every tree pin of both modes at SS, TT and FF against the one clock-path limit of 55 ps that `constraints/smw_clock_limit.sdc` states: worst 53.3 ps at SS, 48.3 ps at TT and 46.2 ps at FF, in the release run of 1.2), shift IR (VDD 0.299%, VSS 0.254% against 0.478% at 10.8 mW), the scan shift simulation through all 16 chains and the clock-tree report pass, and each check fails on its bad input. `make handoff` builds every view from the release database, and its view check passes and fails on its bad input.

**Release 1.2 is not signed off.** Release 1.1 breaks the release bound of the SMW interface ("Load-hazard port"): with four holds due behind one B and a decision in every cycle, the last release waited 19 cycles against 4 + 3 (finding P1 in `doc/design_review.rst`). Release 1.2 fixes it as a functional ECO on release 1.1's routed database (`runs/eco1_release_order.rst`): the RTL and bench changes are patches in `eco/`, `make eco_final` makes the ECO's database, and `signoff/smw_eco1.toml` judges it with the same locked limits, a frozen table against release 1.1's final database and its own goals. What stands:

- RTL and bench: in the release run (`runs/release_1.2.rst`), `signoff run signoff/smw_eco1.toml --only lock,design,bench,coverage,mutants,faults` passes design, bench (every run, `bench_hazard_release_excess_cycles` 0), coverage, mutants (the one known survivor) and faults (the fault that withdraws the RTL patch fails the bench); lock has nothing to compare in a clone. The new runs fail on release 1.1's hazard unit.
- Layout, from an earlier release run whose build was lost with its machine (`runs/eco1_release_order.rst`): the patch (2,186 cells added, 153 removed, none moved or resized) routed with the whole design to 0 violations (17,641, 2,031, 1,310, 7, 0 in 2 h 12 min at 14 threads), and `eco/eco1_timing.tcl`, the final report's hook, gave the final database +0.7 ps of func setup at SS, +2.5 ps of hold at FF in both modes and +49.0 ps of shift setup (picture `runs/eco1_final.png`). Its sign-off runs were cut off with the session after 18 passing checks, slack (45 of 45) and frozen (11 of 11) among them.
- The release run of 1.2 (`runs/release_1.2.rst`, a clone of ff28975 with an empty `build/`) has made release 1.1's database and the ECO's database up to global route, with the figures of the earlier runs. The ECO's detailed route and every later stage are still to run: the ECO's final database, its sign-off run, its own checks (the clock-slew check of its tree among them) and the hand-off views from it. A `make signoff` of a28b0fa from a clean checkout, on two other machines whose reports are not in this repository, failed on one item: the ECO's own goal `nets_rerouted`, 42,199 nets against at most 6,014 (see "What is open"). That item is listed in `signoff/pending`, so the ECO's sign-off run can give SIGNOFF OPEN at best and release 1.2's `--release` run, which allows no open item, cannot pass.

## RTL freeze

The RTL is frozen at commit 3d7e0e2. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in `runs/`. The outline at freeze is in `runs/rtl_freeze_outline.rst`: 152.55 x 198.45 um, 53.7% utilization with taps and macros on the placed design. Coverage on the frozen RTL is 99.7% of lines and 98.3% of branches, and runs in CI.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput, vectors within a line | 100% of one a cycle | 100.0% | bench workload | met (RTL) |
| load-hazard decision | at most 4 core cycles | 3 | bench, all runs | met (RTL) |
| load-hazard release | within 4 + k core cycles of falling due (SMW interface) | release 1.1: 19 cycles for the last of four held IDs (bound 7); release 1.2 RTL: every release of hazard_burst at or within its bound (worst excess 0 cycles) | release 1.1 probe; ECO bench | missed in release 1.1; met on the release 1.2 RTL, layout not signed off |
| core clock at SS, 5% OCV | 0.943 ns, setup uncertainty 28 ps | +1.6 ps (u_scheduler.g_slice[3].hold_part_q[998] to u_merge.g_control[2].part_q[305]) after the threshold-swap ECO (one cell to SLVT, two clock leaves to RVT; -8.4 ps before it in the flow's view) | release 1.1, signoff slack | met |
| outputs at SS | port budgets | +61.4 ps (u_reset.fabric_pin_sync.q to res_ready) | release 1.1, signoff slack | met |
| fabric clock at SS | 1.25 ns, setup uncertainty 38 ps | no endpoint misses (the worst func endpoint is a core_clk path) | release 1.1, signoff slack | met |
| shift clock | 2.5 ns, setup uncertainty 75 ps | +55.3 ps at SS (core_rst_n to evt_valid); registers +441.2 ps | release 1.1, signoff slack | met |
| hold (SS, TT, FF), uncertainty 8 ps | no violation | func and shift +21.7 ps (SS; shift +20.2 ps), +10.9 ps (TT), +5.0 ps (FF); shift removal +33.2 ps at SS, +14.1 ps at FF | release 1.1, signoff slack | met |
| port budgets | res/evt 380 ps, lhz 425 ps, AXI 625 ps | in the SDC; sign-off's sdc, exceptions and constrained checks pass | release 1.1, signoff | met (constraints) |
| SLVT share | at most 25% of instances | 7.64% (6,502 of 85,098 instances) | release 1.1 final netlist | met |
| power, TT, bench workload | about 42 mW (estimate) | 54.4 mW | release 1.1, signoff power | measured |
| static IR per rail | 2.4% x mode power / peak (3% at 1.25 x peak) | func VDD 1.36%, VSS 1.19% (limit 2.4%); shift VDD 0.299%, VSS 0.254% (limit 0.478% at 10.8 mW against 54.4 mW) | release 1.1, signoff ir and `scripts/shift_power_ir.tcl` | met |
| scan chains | 16, four a group, lengths within 5% | 16 chains; chain check and the shift simulation through all 16 on the final netlist pass | release 1.1 final database and netlist | met |
| scan groups | within 10% (plan: 4%) | check passes (3,864, 3,861, 3,861, 3,864 scan flops) | release 1.1 final database | met |
| clock-domain crossings | every crossing through its synchronizer | every item passes | release 1.1, signoff crossings | met |
| hold buffers | under 8% of cell area | 3.70% of cell area (6,414 buffers) | release 1.1 final netlist | met |
| die aspect | 1.3 (1.295 to 1.305) | 1.3004 (152.60 x 198.45 um, 30,284 um2 within the outline goal of 30,120 to 30,425 um2) | release 1.1, signoff | met |
| utilization | 54% with taps and macros at RTL freeze, on the placed design | 54.0% placed (own check passes), 57.6% final | release 1.1 | met |
| size | about 50,000 instances before scan (estimate) | 75,819 cells by sign-off's synthesis count (69,567 without buffers and ties) | release 1.1, signoff size | planned size corrected |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20; the survivor proved equivalent | release 1.1, signoff mutants; `make formal` | met |
| clock groups | group means within the 30 ps skew allowance | core_clk 14.6 ps, fabric_clk 8.8 ps at SS | release 1.1 final database, `scripts/clock_report.tcl` | met |
| clock-pin slew | 60 ps at TT; 55 ps at SS on every clock tree pin (specification, "Clock trees"), the clock-path limit of `constraints/smw_clock_limit.sdc` at every corner and mode | 45.9 ps at TT, no clock pin over; port registers within 23.0 ps of the core_clk mean (limit 47.2 ps) and 32.6 ps of the fabric_clk mean (limit 62.5 ps) at SS; every tree pin against 55 ps: 53.3 ps (SS), 48.3 ps (TT), 46.2 ps (FF), both modes | release 1.1, signoff clocks; own clock-slew check on release 1.1's database in the release run of 1.2 (`runs/release_1.2.rst`) | met |
| signal slew | 0.32 ns at every corner | 0.298 ns at SS, 0.263 ns at TT, 0.272 ns at FF, no pin over | release 1.1, signoff electrical | met |
| routing | no overflow, no router violation | no overflow; 0 router violations after five passes | release 1.1, signoff routing | met |
| DRC, LVS | clean | sign-off DRC and LVS pass (metal traced to the cells' pins, macros as LEF black boxes) | release 1.1, signoff | met |
| coverage | 90% lines and branches | 99.7% lines, 98.3% branches | signoff coverage on 3d7e0e2 | met |
| final netlist against the RTL | every register and macro input proved | passes; 15,599 of 15,621 registers and all macro inputs proved, the rest by random runs | release 1.1, signoff rtl | met |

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
| `make eco_src`, `make eco_rtl_checks` | the ECO's copy of the RTL and bench (`eco/*.patch` applied in `build/eco1/src`); its lock, design and bench |
| `make eco_grt`, `make eco_route`, `make eco_final` | the release-order ECO on release 1.1's final database: synthesis of the patched RTL, the edit list, placement, repair and global route of the patch, the detailed route, then the final report, GDS and both modes at both corners |
| `make handoff` | the hand-off views from the final database and its sign-off run, and their check (`doc/integration.rst`) |
| `make signoff` | everything from a clean checkout to GDS, release 1.1's database and then the ECO's, both sign-off runs side by side (`signoff/smw.toml` and `signoff/smw_eco1.toml`: both modes, SS and FF with extracted parasitics, TT for power), every own check on both final databases, each also run on its bad input, and `make handoff` from the ECO's database |

The own checks that `make signoff` runs through `scripts/open_item.sh` are the SLVT share, the hold-buffer area, chain and group balance, the floorplan rules, the clock-pin slew of the tree, shift-mode power and IR in both modes, the scan shift simulation on the final netlist and the clock-tree report. A failing own check passes only while `signoff/pending` lists it, with its figure.

## What is open

`signoff/pending` lists one item, of release 1.2; release 1.1 passed every sign-off check and every own check. What is still open:

- Release 1.1 has a functional miss: the release bound of "Load-hazard port" fails when several holds fall due together while decisions take the response port (four IDs held on line 0x40 behind one B, IDs 4 to 15 announced one a cycle on other lines: releases at 13, 18, 23 and 28 cycles after the B against 9 to 12 with the port idle). Release 1.2 fixes it and is not signed off (see the status above).
- Missed: the ECO's own goal of at most 6,014 rerouted nets (`signoff/smw_eco1.toml`; 7% of release 1.1's 85,913 nets, the bound of a route of the patch's nets and those on macro pins). `make signoff` at a28b0fa measured 42,199 (sign-off's `nets_rerouted`), and `signoff/pending` lists it with that figure. What limits it is the router: two incremental detailed routes, one of the patch's nets alone and one that also routed every macro-pin net again, stopped with DRT-1231 (no access point) on pins of nets that the ECO had not touched and that kept their wires (`runs/eco1_release_order.rst`), so `eco/eco1_route.tcl` takes every signal wire off and routes the whole design again on the kept global routes, which changes the wires of about half the nets. The goal is not eased; release 1.2 cannot pass a `--release` run while it stands.
- A release run of 1.2 spans more than one session of this machine: about 4 h 45 min from an empty `build/` to release 1.1's final database and the ECO's global route, about 2.5 h for the ECO's detailed route and final stage, and about two hours for the sign-off runs, own checks and hand-off views. It is made by a `make signoff` that is resumed in the same clone and build, as its content stamps allow; the machine has twice been replaced between sessions, taking the build with it. The run of ff28975 stands at the ECO's global route (`runs/release_1.2.rst`).
- The ECO's clock tree (120 order flops on 22 clock nets of the tree) has not been measured against 55 ps in a run whose figures are in this repository. A probe, not a check, that adds each leaf's change in estimated slew to release 1.1's extracted slew at SS puts the worst of those leaves at about 53 ps.
- The review of the ECO's change left a bench weakness: the runs that announce a waiting ID again (E3) pass on the unit before that fix as well, since the response cycle that it lost is not seen at the ports in the cases built.
- Release 1.1's frozen bench checks the rise of `res_ready` and `lhz_ready` after a reset against 16 core plus 2 fabric cycles (17.6 ns at the rated clocks), looser than the SMW interface's 8 core plus 6 fabric cycles ("Resets", 15.0 ns); release 1.2's bench checks the interface's bound (worst rise 11.92 ns in its runs, `runs/eco1_release_order.rst`). Release 1.1's bench runs only at the rated clocks. Release 1.2's bench was run by hand at nine legal clock pairs (`runs/bench_clock_pairs.rst`), which found the interface's reset window of the drain false at a slower core clock (finding C1, text corrected) and bench assumptions about the rated clocks (fixed in the bench); the sign-off's limit of 12 bench runs lets only two of those pairs into `signoff/smw_eco1.toml` (resets at 2.45/1.25 ns, mixed at 0.943/2.0 ns), so the rest of that matrix is not repeated by `make signoff`.
- The flow's `write_sdc` orders the macro derates differently from run to run (`3_place.sdc` of two identical placements), so a stage that is made again changes the next stage's content stamp and sends make on through the flow, although the databases are equal to the byte.
- The func setup margin at SS is +1.6 ps, reached only by the final ECO's threshold swaps (-8.4 ps before it). Any change to the RTL, the constraints or the flow must be taken through a whole run and its ECO again, and may land on either side of zero.
- CI passed in 1,257 s (21 min) on commit c20bdde (1,722 s on 6920f25), against the aim of 20 minutes; most of it is the flow to the placed database.
- The fakeregfile macros have typical-only timing views and enable-conditioned power written by a project script, so every figure that passes through them is an estimate, and they are black boxes in the GDS, DRC and LVS.

## Documents

- `doc/specification.rst`: the design, its pipeline, memories, clocks and modes, floorplan and the derived sizes and margins.
- `doc/interface.rst`: ports, packets, events, ordering, resets and test ports, as the testbench checks them.
- `doc/protocol_models.rst`: the Murphi models, what they found and the bench cases that came from them.
- `doc/design_review.rst`: review findings with their fixes and covering runs.
- `runs/`: the run table and a record of each run that decided something.
