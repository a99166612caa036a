# SMW, the store-merge write engine

SMW takes store vectors from the execute stage of a vector DSP core, merges them into 64-byte lines in a write-combining buffer of 128 lines and writes the lines out on a 512-bit AXI4 write master. Loads that must see those stores are held on a load-hazard port until the stores are written back. It is one flat block in ASAP7: SystemVerilog RTL, 14 two-port register-file macros, a core clock of 1.06 GHz and an asynchronous fabric clock of 800 MHz, with staggered-clock scan in four flop groups.

![Routed design](runs/release_1.0_final.png)

The picture is the routed design of release 1.0 (signal and clock wiring, supply grid hidden; drawn by `flow/layout_image.tcl`): the FIFO macro column in the west, the three line-macro columns in the east, and the 20 x 20 um keep-out in the lower left. The placed design of r05 over its placement density is `runs/smw_place.png`.

**Status: release 1.0, not signed off.** Release 1.0 is commit eb285f0 (RTL 3d7e0e2, flow, constraints and sign-off configuration of commit 612922a). It was built from a fresh clone by `make signoff` and judged by `signoff run signoff/smw.toml --release`, which ended SIGNOFF FAIL with 27 checks passed and two failed (`runs/release_1.0.rst`). Every figure in the targets table below is release 1.0's unless its row names another run.

- slack: func setup at SS -5.8 ps on one endpoint (u_ingress.g_slice[0].part_q[8] to an iterator register of stream 3), where the final threshold-swap ECO had no cell left to swap; shift hold at FF -7.2 ps on m_axi_awready to u_line_store.mask's read enable. r09's other shift misses (m_axi_bid[0] and the fabric_rst_n removal) are closed by the repair margin of 612922a.
- electrical: signal slew at FF 0.331 ns against 0.32 ns on 19 load pins of one buffered net with 88 loads (0.317 ns at SS, so the net's wire dominates). r09 read 0.303 ns on the same net.
- Passed: routing, DRC, LVS, IR (func 1.39% on VDD, 1.18% on VSS), rtl, equiv, gatesim, mutants, crossings, clocks (clock-pin slew 53.6 ps at TT, port registers within 19.7 ps and 34.8 ps of their means), power (53.8 mW), sdc and record among them.

Own checks of `make signoff` on the release database: the SLVT share (7.08%), hold-buffer area (4.22%), chain and group balance, floorplan, shift IR (0.274% on VDD, 0.248% on VSS against 0.479%), the scan shift simulation through all 16 chains and the clock-tree report pass, and each check fails on its bad input; the clock-slew check fails with 132 tree pins over the flow's 55 ps at SS, as r09's did. `make handoff`, run by `make signoff`, built every view from the release database (GDS, netlists, SPEF at SS, TT and FF, both SDCs, the LEF abstract with 1,065 signal pins, Liberty models of both modes at three corners, IR and bump maps), and the view check passes and fails on its bad input. `make signoff` then exited with the sign-off run's FAIL status. The release's IR maps are `runs/release_1.0_ir_*.png`; its bump map equals `runs/r08_bumps.png`.

After release 1.0 the flow took three changes that no routed run has judged yet (`runs/r10_tree_trials.rst`): the clock-net split on the platform's clock wire resistance with buffers beside the gates and repeaters (one tree pin over 55 ps at SS on the tree-stage estimate, 12 on global-route parasitics, against 115 and 130 for r09's tree), the shift input margin as an earlier minimum input delay, which also covers the macro read enable, and a 185 ps setup margin at FF for the shift hold repair, without which the margin of 612922a took core_rst_n to evt_valid to -24 ps at SS before the final ECO recovered it.

## RTL freeze

The RTL is frozen at commit 3d7e0e2. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in `runs/`. The outline at freeze is in `runs/rtl_freeze_outline.rst`: 152.55 x 198.45 um, 53.7% utilization with taps and macros on the placed design. Coverage on the frozen RTL is 99.7% of lines and 98.3% of branches, and runs in CI.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput, vectors within a line | 100% of one a cycle | 100.0% | bench workload | met (RTL) |
| load-hazard decision | at most 4 core cycles | 3 | bench, all runs | met (RTL) |
| core clock at SS, 5% OCV | 0.943 ns, setup uncertainty 28 ps | -5.8 ps on 1 of 32,858 endpoints after the threshold-swap ECO (90 cells to SLVT; -19.0 ps before it in the flow's view), which found no cell left to swap | release 1.0, signoff slack | open |
| outputs at SS | port budgets | +32.6 ps (fabric_rst_n to m_axi_bready) | release 1.0, signoff slack | met |
| fabric clock at SS | 1.25 ns, setup uncertainty 38 ps | no endpoint misses (the one func miss is a core_clk path) | release 1.0, signoff | met |
| shift clock | 2.5 ns, setup uncertainty 75 ps | +75.4 ps at SS (core_rst_n to evt_valid, after 9 cells to SLVT in the ECO; -4.8 ps before it); registers +475 ps | release 1.0, signoff slack | met |
| hold (SS, TT, FF), uncertainty 8 ps | no violation | func +19.7 ps (SS), +4.1 ps (FF); shift at FF -7.2 ps on m_axi_awready to u_line_store.mask ren_in (1 endpoint), removal +1.5 ps; shift at SS +13.1 ps | release 1.0, signoff slack | open |
| port budgets | res/evt 380 ps, lhz 425 ps, AXI 625 ps | in the SDC; sign-off's sdc, exceptions and constrained checks pass | r07, signoff | met (constraints) |
| SLVT share | at most 25% of instances | 7.08% (6,057 of 85,563 instances) | release 1.0 final netlist | met |
| power, TT, bench workload | about 42 mW (estimate) | 53.8 mW | release 1.0, signoff power | measured |
| static IR per rail | 2.4% x mode power / peak (3% at 1.25 x peak) | func VDD 1.39%, VSS 1.18% (limit 2.4%); shift VDD 0.274%, VSS 0.248% (limit 0.479% at 10.7 mW against 53.8 mW) | release 1.0, signoff ir and `scripts/shift_power_ir.tcl` | met |
| scan chains | 16, four a group, lengths within 5% | 16 chains; chain check and the shift simulation through all 16 on the final netlist pass | release 1.0 final database and netlist | met |
| scan groups | within 10% (plan: 4%) | check passes | release 1.0 final database | met |
| clock-domain crossings | every crossing through its synchronizer | every item passes | release 1.0, signoff crossings | met |
| hold buffers | under 8% of cell area | 4.22% of cell area (7,303 buffers) | release 1.0 final netlist | met |
| die aspect | 1.3 (1.295 to 1.305) | 1.3004 (152.60 x 198.45 um, 30,284 um2 within the outline goal of 30,120 to 30,425 um2) | release 1.0, signoff | met |
| utilization | 54% with taps and macros at RTL freeze, on the placed design | 54.0% placed (own check passes), 57.5% final | release 1.0 | met |
| size | about 50,000 instances before scan (estimate) | 75,669 cells by sign-off's synthesis count | r07, signoff size | planned size corrected |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20; the survivor proved equivalent | release 1.0, signoff mutants; `make formal` | met |
| clock groups | group means within the 30 ps skew allowance | core_clk 7.1 ps, fabric_clk 15.5 ps at SS (4.6 and 10.0 ps at FF) | release 1.0 final database, `scripts/clock_report.tcl` | met |
| clock-pin slew | 60 ps at TT | 53.6 ps, no register clock pin over; port registers within 19.7 ps of the core_clk mean (limit 47.2 ps) and 34.8 ps of the fabric_clk mean (limit 62.5 ps) at SS | release 1.0, signoff clocks | met |
| routing | no overflow, no router violation | no overflow; 0 router violations after seven passes | release 1.0, signoff routing | met |
| DRC, LVS | clean | sign-off DRC and LVS pass (metal traced to the cells' pins, macros as LEF black boxes) | release 1.0, signoff | met |
| coverage | 90% lines and branches | 99.7% lines, 98.3% branches | signoff coverage on 3d7e0e2 | met |
| final netlist against the RTL | every register and macro input proved | passes; 22 of 49,388 compare points by 20,000 random cycles | release 1.0, signoff rtl | met |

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

Every miss is listed in `signoff/pending` with its figure. In short (release 1.0):

- Func setup at SS, -5.8 ps on one ingress-to-iterator path, which the threshold-swap ECO could not close.
- Shift hold at FF, -7.2 ps on m_axi_awready into the mask register file's read enable. The shift repair now gives the inputs themselves 20 ps of margin, which covers that path, and keeps 185 ps of setup at FF so that the port-to-port paths keep their setup at SS (`runs/r10_tree_trials.rst`); no routed run has judged it yet.
- Signal slew at FF, 0.331 ns against 0.32 ns on one 88-load net whose wire dominates. The repairs before routing read it below the limit, and the final ECO cannot split a net. No change is made for it yet.
- The own clock-slew check (the flow's 55 ps target at SS on every tree pin): 132 pins over, the same tree as r09's. The tree stage of commit cb79c82 leaves 12 pins over 55 ps on global-route parasitics in a trial on r09's placement (130 for r09's tree); it has not been routed.
- A whole run of the flow takes about five and a half hours on this machine (release 1.0: tree stage with mode sessions 50 min, detailed route 2 h 50 min, final stage 25 min, sign-off 45 to 51 min), so the next run that carries these changes needs a session of its own.
- CI took 2,165 s (36 min) in the run before its placement skipped the flow's metric reports, against the aim of 20 minutes. The flow to the placed database takes about 22 minutes without them, so CI is expected at about 25 minutes.
- The fakeregfile macros have typical-only timing views and enable-conditioned power written by a project script, so every figure that passes through them is an estimate, and they are black boxes in the GDS, DRC and LVS.

## Documents

- `doc/specification.rst`: the design, its pipeline, memories, clocks and modes, floorplan and the derived sizes and margins.
- `doc/interface.rst`: ports, packets, events, ordering, resets and test ports, as the testbench checks them.
- `doc/protocol_models.rst`: the Murphi models, what they found and the bench cases that came from them.
- `doc/design_review.rst`: review findings with their fixes and covering runs.
- `runs/`: the run table and a record of each run that decided something.
