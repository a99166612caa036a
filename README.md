# SMW, the store-merge write engine

SMW takes store vectors from the execute stage of a vector DSP core, merges them into 64-byte lines in a write-combining buffer of 128 lines and writes the lines out on a 512-bit AXI4 write master. Loads that must see those stores are held on a load-hazard port until the stores are written back. It is one flat block in ASAP7: SystemVerilog RTL, 14 two-port register-file macros, a core clock of 1.06 GHz and an asynchronous fabric clock of 800 MHz, with staggered-clock scan in four flop groups.

![Placed design](runs/smw_place.png)

The picture is the placed design of run r05: the FIFO macro column in the west, the three line-macro columns in the east, and the 20 x 20 um keep-out in the lower left, over the placement density. The same map after the tree and global routing is `runs/r05_density.png`.

**Status: not signed off.** Runs r05 and r06 (RTL 3d7e0e2) reached global routing with setup and hold met within a few picoseconds at the flow's parasitics. The detailed routing of r05 did not converge and was stopped. Run r06 (flow 8dc270d) spread the placement, stitched the chains one clock gate at a time, which halved the hold buffers, and held back M2 and M3 in global routing; its detailed routing was started at the end of the session and has no result here. There is no GDS and no whole sign-off run yet. Figures below come from the runs that the table names, with records in `runs/`; commit 56bccb0 adds a group-balance step to the tree. Run r07, which is r06 with that step, was started at the end of the session; its tree has the core_clk group means 6.7 ps apart, setup +0.40 ps and hold +8.7 ps (`runs/r07_group_balance.rst`), and it has not been routed.

## RTL freeze

The RTL is frozen at commit 3d7e0e2. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in `runs/`. The outline at freeze is in `runs/rtl_freeze_outline.rst`: 152.55 x 198.45 um, 53.7% utilization with taps and macros on the placed design. Coverage on the frozen RTL is 99.7% of lines and 98.3% of branches, and runs in CI.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput, vectors within a line | 100% of one a cycle | 100.0% | bench workload | met (RTL) |
| load-hazard decision | at most 4 core cycles | 3 | bench, all runs | met (RTL) |
| core clock at SS, 5% OCV | 0.943 ns, setup uncertainty 28 ps | -41.7 ps at placement (aim -47 ps) in r05; worst of all clocks -0.06 ps after the tree and -1.0 ps after global route in r06, flow parasitics | r05, r06 | open until routed and extracted |
| fabric clock at SS | 1.25 ns, setup uncertainty 38 ps | +42.0 ps at placement | r05 detailed placement | met at placement |
| shift clock | 2.5 ns, setup uncertainty 75 ps | +749.6 ps setup at placement; the reset-gated outputs 45 to 126 ps inside their 425 ps port-to-port budget at global route | r05 | met at placement |
| hold (SS and FF), uncertainty 8 ps | no violation | +4.3 ps after the tree, +7.2 ps after global route, flow figures | r06 | open until routed and extracted |
| port budgets | res/evt 380 ps, lhz 425 ps, AXI 625 ps | in the SDC, `signoff --early` passes | r03 | constraints only |
| SLVT share | at most 25% of instances | 7.02% | r06 tree database | met after the tree |
| static IR per rail at 1.25 x peak | 3% (2.4% x mode power / peak) | not measured | | open |
| scan chains | 16, four a group, lengths within 5% | 16 chains 0.6% apart; shift simulation through all 16 passes on the r05 tree and the r06 placed database | r05, r06 | met before routing |
| scan groups | within 10% (plan: 4%) | 0.6% apart (0.5% to 0.72% for 3 to 6 streams) | r02_scan_groups | met on the synthesized netlist |
| hold buffers | under 8% of cell area | 3.2% (5,550 buffers; r05: 5.6%, 9,946) | r06 tree database | met after the tree |
| die aspect | 1.3 (1.295 to 1.305) | 1.3009 (152.55 x 198.45 um) | r05 floorplan | met at floorplan |
| utilization | 54% with taps and macros at RTL freeze | 53.7% placed; 58.6% after the tree and hold repair | r05 | met at freeze |
| size | about 50,000 instances before scan (estimate) | 76,307 | r01 | planned size corrected |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20; one survivor proved equivalent | signoff mutants on 3d7e0e2, `make formal` | met |
| clock groups | group means within the 30 ps skew allowance | r05: 13.4 ps (core), 13.8 ps (fabric) at SS; r06: 31.6 ps (core), 8.6 ps; r07 with the balance step: 6.7 ps (core) by the step's own count, 8.6 ps | r05, r06, r07 tree databases | open until routed |
| routing | no overflow, no router violation | no overflow at global route in r05 and r06; r05 detailed route stopped after its first pass with 32,354 violations; r06 detailed route not finished | r05, r06 | open |
| coverage | 90% lines and branches | 99.7% lines, 98.3% branches | signoff coverage on 3d7e0e2 | met |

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
| `make ci` | all of the above, as CI runs it (`.ci/run`) |
| `make model` | the Murphi models of the line lifecycle and the merge pipeline, with every broken-rule variant (outside CI) |
| `make formal` | the equivalence proof of the surviving straddle high-line mutant, and its non-equivalent variant that must fail (outside CI) |
| `make route`, `make final` | the clock tree, global and detailed routing, fill and GDS |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/smw.toml` (both modes, SS and FF with extracted parasitics, TT for power) and every own check on the final database, each also run on its bad input |

The own checks that `make signoff` runs through `scripts/open_item.sh` are the SLVT share, the hold-buffer area, chain and group balance, the floorplan rules, the clock-pin slew of the tree, shift-mode power and IR in both modes, the scan shift simulation on the final netlist and the clock-tree report. A failing own check passes only while `signoff/pending` lists it, with its figure.

## What is open

Every miss is listed in `signoff/pending` with its figure. In short:

- Detailed routing of r05 ended its first pass with 32,354 violations (mostly M2) after 67 minutes and was stopped during its second pass (`runs/r05_tree_and_route.rst`). Run r06 took the three fixes that this called for and met timing at global route with no overflow (`runs/r06_spread_and_stitch.rst`), but its detailed routing has no result yet. So there is no GDS, no extraction and no whole sign-off run, and hold and setup on extracted parasitics, IR, power, DRC, LVS and the hand-off views are not measured.
- The four core_clk group trees of r06 spread 31.6 ps, above the 30 ps allowance. The balance step of commit 56bccb0 brings them to 6.7 ps in r07, whose clock report has not been run and which has not been routed.
- `make signoff` has not yet been run to its end, so the own checks have run only on the tree databases of r05 and r06; clock slew, shift IR and the clock report with extracted parasitics have not run.
- The floorplan check holds utilization to 54% within one point on every database. After the tree and hold repair r05 reads 58.6%, so the check fails there; the outline was sized at RTL freeze on the placed design (53.7%).
- One control mutant survives beyond the proved one (18 of 20, above the bar of 14): it keeps the core side in reset five cycles less after a core-only reset, which still meets the reset rules of the interface specification, so no port-level test can tell it apart. No proof of that has been made.
- The planned size was an estimate. The design synthesizes to 75,683 cells before scan with four streams, the count that the requirements' four-stream power workload needs (run records r01 and r05).

## Documents

- `doc/specification.rst`: the design, its pipeline, memories, clocks and modes, floorplan and the derived sizes and margins.
- `doc/interface.rst`: ports, packets, events, ordering, resets and test ports, as the testbench checks them.
- `doc/protocol_models.rst`: the Murphi models, what they found and the bench cases that came from them.
- `doc/design_review.rst`: review findings with their fixes and covering runs.
- `runs/`: the run table and a record of each run that decided something.
