# SMW, the store-merge write engine

SMW takes store vectors from the execute stage of a vector DSP core, merges them into 64-byte lines in a write-combining buffer of 128 lines and writes the lines out on a 512-bit AXI4 write master. Loads that must see those stores are held on a load-hazard port until the stores are written back. It is one flat block in ASAP7: SystemVerilog RTL, 14 two-port register-file macros, a core clock of 1.06 GHz and an asynchronous fabric clock of 800 MHz, with staggered-clock scan in four flop groups.

![Placed design](runs/smw_place.png)

The picture is the placed design of run r03: the FIFO macro column in the west, the three line-macro columns in the east, and the 20 x 20 um keep-out in the lower left, over the placement density.

**Status: not signed off.** The design has reached detailed placement. Clock tree, routing, GDS and the whole sign-off run are not done yet. Figures below come from the RTL of commit b56983e and the flow of commit c98dec5, in the runs that the table names (records in `runs/`).

## RTL freeze

The RTL is frozen at commit 3d7e0e2. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in `runs/`. The outline at freeze is in `runs/rtl_freeze_outline.rst`: 152.55 x 198.45 um, 53.7% utilization with taps and macros on the placed design. Coverage on the frozen RTL is 99.7% of lines and 98.3% of branches, and runs in CI.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput, vectors within a line | 100% of one a cycle | 100.0% | bench workload | met (RTL) |
| load-hazard decision | at most 4 core cycles | 3 | bench, all runs | met (RTL) |
| core clock at SS, 5% OCV | 0.943 ns, setup uncertainty 28 ps | WNS -71.1 ps after the window-end fix (r03: -147.8 ps, r02: -56.2 ps) | r04 detailed placement | open |
| fabric clock at SS | 1.25 ns, setup uncertainty 38 ps | +95.0 ps (r02: +46.2 ps) | r03 detailed placement | met at placement |
| shift clock | 2.5 ns, setup uncertainty 75 ps | WNS -34.2 ps, one port-to-port path | r03 detailed placement | open |
| hold (SS and FF), uncertainty 8 ps | no violation | not measured | | open |
| port budgets | res/evt 380 ps, lhz 425 ps, AXI 625 ps | in the SDC, `signoff --early` passes | r03 | constraints only |
| SLVT share | at most 25% of instances | 6.9% | r03 placed netlist | met at placement |
| static IR per rail at 1.25 x peak | 3% (2.4% x mode power / peak) | not measured | | open |
| scan chains | 16, four a group, lengths within 5% | 16 chains of 958 to 964 flops (0.6% apart), 8 lockup latches | r03 placement | met at placement |
| scan groups | within 10% (plan: 4%) | 0.6% apart (0.5% to 0.72% for 3 to 6 streams) | r02_scan_groups | met on the synthesized netlist |
| hold buffers | under 8% of cell area | not measured | | open |
| die aspect | 1.3 (1.295 to 1.305) | 1.3009 (152.55 x 198.45 um) | r03 floorplan | met at floorplan |
| utilization | 54% with taps and macros | 53.9% | r03 placement | met |
| size | about 50,000 instances before scan (estimate) | 76,307 | r01 | planned size corrected |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | signoff mutants on the latest RTL (19 of 20 on b56983e) | met |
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

## What is open

Every miss is listed in `signoff/pending` with its figure. In short:

- Clock tree, routing, GDS and a whole sign-off run have not been done. Hold, IR, power, DRC, LVS and the hand-off views are therefore not measured.
- Core setup misses at placement: -71.1 ps in r04, after the window end of the load-hazard unit (-147.8 ps in r03) became one addition. The scheduler-to-merge free-pool path (-56.2 ps in r02, -67.5 ps in r03) still needs an RTL change (`runs/r03_first_placement.rst`). The first-pass aim of -47 ps is not met.
- Shift mode misses by 34 ps on the path from `core_rst_n` through the reset gate to `lhz_rsp_valid`, which the flow does not repair because it times shift only through the functional constraints.
- Two control mutants survive (18 of 20, above the bar of 14). One keeps the core side in reset five cycles less after a core-only reset, which still meets the reset rules of the interface specification, so no port-level test can tell it apart. The other (`u_merge.act_vec` stuck at 1 where the high line of a straddle is chosen) entered the draw with the last RTL change and has no test that catches it yet.
- The planned size was an estimate. The design synthesizes to 76,307 cells before scan with four streams, the count that the requirements' four-stream power workload needs (run record r01).

## Documents

- `doc/specification.rst`: the design, its pipeline, memories, clocks and modes, floorplan and the derived sizes and margins.
- `doc/interface.rst`: ports, packets, events, ordering, resets and test ports, as the testbench checks them.
- `doc/protocol_models.rst`: the Murphi models, what they found and the bench cases that came from them.
- `doc/design_review.rst`: review findings with their fixes and covering runs.
- `runs/`: the run table and a record of each run that decided something.
