# Runs

Every run below was made with the flow at 8 threads. From r08 on, the timing figures after the tree are those of the mode sessions (`flow/mode_timing.tcl`): one mode and one corner a session, the mode's own SDC, as sign-off reads them. Timing is at the slow corner with 5% derates, the specification's uncertainties and placement parasitics, read by OpenSTA with the flow SDC (scan_en and scan_phase free), after the flow's own repair. Hold at placement is with ideal clocks; from the tree on it is the flow's own figure with propagated clocks. From r07 on, figures of the final stage are sign-off's (its own extraction, each corner on its own); the DRC column of a detailed route gives the router's own count.

| run | commit of RTL and flow | stage reached | core WNS (ps) | core TNS (ns) | fabric WNS (ps) | hold (ps) | overflow | DRC | cells | std-cell area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|---|---|
| r01 | 9963d41 | synthesis | | | | | | | 76,307 | 10,406 | r01_first_synthesis.rst |
| r02 | b56983e RTL, flow scripts of that hour | detailed placement | -56.2 | -28.1 | +46.2 | +12.3 | not routed | | 75,990 | 11,607 | r03_first_placement.rst |
| r03 | b56983e RTL, flow c98dec5 | detailed placement | -147.8 | -34.0 | +95.0 | +9.9 | 0 (trial global route) | | 75,895 | 11,591 | r03_first_placement.rst |
| r04 | a4f787c | detailed placement (6 threads) | -71.1 | -31.1 | not read | not read | not routed | | 75,706 (synthesis) | | r03_first_placement.rst |
| r05 | 3d7e0e2 RTL, flow c98dec5 | detailed placement | -41.7 | -0.12 | +42.0 | -13.4 (ideal clocks, before the tree) | not routed | | 75,683 (synthesis), 81,240 placed | 11,708 | r05_merge_pick.rst |
| r05 | 3d7e0e2 RTL, tree hooks 9ba347c | clock tree and repair | -1.0 | -0.001 | not read | +3.5 (10 ps margin) | | | 88,167 | 12,923 | r05_tree_and_route.rst |
| r05 | same | global route and repair | -2.7 | -0.015 | not read | -10.8 (11 endpoints) | 0 | | 95,711 | 13,199 | r05_tree_and_route.rst |
| r05 | same | detailed route, first of several passes (stopped unfinished) | | | | | | 32,354 router violations | | | r05_tree_and_route.rst |
| r06 | 3d7e0e2 RTL, flow 8dc270d | detailed placement | -75.4 | -1.48 | +50.8 | -14.1 (ideal clocks, before the tree) | | | 81,370 | 11,714 | r06_spread_and_stitch.rst |
| r06 | same | clock tree and repair | -0.06 | -0.0001 | not read | +4.3 (10 ps margin) | | | 83,993 | 12,626 | r06_spread_and_stitch.rst |
| r06 | same | global route and repair | -1.0 | -0.004 | not read | +7.2 | 0 | | 91,246 | 12,877 | r06_spread_and_stitch.rst |
| r06 | same | detailed route, first pass to 80% (unfinished at the end of the session) | | | | | | 12,270 router violations at 80% | | | r06_spread_and_stitch.rst |
| r07 | 3d7e0e2 RTL, flow 56bccb0 | clock tree with group balance, and repair | +0.40 | | not read | +8.7 (10 ps margin) | | | | | r07_group_balance.rst |
| r07 | same, route from 0ac6e5f | global route and repair | -29.0 | -0.363 | not read | 0 endpoints below 0 | 0 | | | | r07_route_and_signoff.rst |
| r07 | same | detailed route, pass 0 only (52 min 38 s) | | | | | | 25,216 router violations | | | r07_route_and_signoff.rst |
| r07 | same, finish without the ECO | final, sign-off's extraction, before the ECO (whole sign-off run of a copy) | -24.3 | -0.570 | within the core figure | -43.8 (SS), -32.0 (FF) | | 14,180 in the database; 175 DRC markers on 64 of 320 windows | 84,355 | 12,644 | r07_route_and_signoff.rst |
| r07 | same | final with the threshold-swap ECO; the whole sign-off run and the own checks of `make signoff` | no register-to-register miss | 0 (register to register); outputs -0.135 | within the core figure | -43.8 ps at SS, -32.0 ps at FF, 334 to 345 endpoints | | 14,180 in the database; 175 markers in 10 rules on the 64 of 320 windows that sign-off drew | 84,355 | 12,644 | r07_route_and_signoff.rst |
| r08a | 3d7e0e2 RTL, flow c3a6449 on the placement of the flow before it | clock tree with the mode sessions (stopped) | | | | | | | | | r08_tree_and_global_route.rst |
| r08 | 3d7e0e2 RTL, flow c57dcc9 (flops kept in synthesis) | detailed placement | | | | | | | 75,833 (synthesis) | 14,044 (synthesis) | r08_tree_and_global_route.rst |
| r08 | same | clock tree, flow repair and the mode sessions (each mode at each corner, sign-off's view) | +0.4 (func SS) | 0 | within the func figure | +10.0 (func and shift, FF), 7,226 + 107 hold buffers | | | | | r08_tree_and_global_route.rst |
| r08 | same | global route and repair; both modes at both corners in the mode sessions (placement parasitics) | +8.4 (func SS); flow view -6.4 | -0.007 (flow view) | within the func figure | +3.7 (func and shift FF), 7,655 hold buffers, 4.43% of cell area | 0 | | 85,420 | 12,584 | r08_tree_and_global_route.rst |
| r08 | same | detailed route, pass 0 of a full route at 12 threads (50 min 52 s; later passes unfinished) | | | | | | 27,170 router violations after pass 0 | | | r08_tree_and_global_route.rst |
| r08 | same, route started again in the next session | detailed route at 12 threads, one call to the router's end: seven passes, 2 h 33 min (27,170, 2,803, 1,516, 49, 11, 11, 0) | | | | | | 0 router violations | | | r08_route_and_signoff.rst |
| r08 | same, final stage of 2ff1d24 (clock-net split round tried and stopped, then off) | final with the threshold-swap ECO; whole sign-off run and the own checks | +1.8 (func SS, flow's mode session on the final SPEF) | 0 | within the func figure | shift -8.8 at SS, -4.2 at FF on scan_in[8] to its first flop (1 to 3 endpoints); func +2.3 (SS), +1.9 (FF) | | 0 in the database; sign-off DRC, LVS and routing pass | 85,420 | 12,584 | r08_route_and_signoff.rst |
| r09 | 3d7e0e2 RTL (r08's synthesis), flow 240aec1 and 12c64b0 from the floorplan (keep-out rows split, crossing sources off chain ends) | clock tree with the net split, port-register balance and late gates moved up, and the mode sessions | +0.5 (func SS) | 0 | within the func figure | +10.0 (func and shift, FF, 10 ps margin) | | | | | r09_closure.rst |
| r09 | same | global route and repair; both modes at both corners on global-route parasitics | -5.2 (func SS, 4 endpoints) | | within the func figure | shift FF -1.0 (1 endpoint, a macro read enable), func FF +10.0 | 0 | | 84,836 | | r09_closure.rst |
| r09 | same | detailed route at 12 threads, seven passes, 2 h 33 min (27,112, 2,605, 1,439, 30, 3, 3, 0) | | | | | | 0 router violations | | | r09_closure.rst |
| r09 | same, final stage of d3f83d3 | final with the threshold-swap ECO (func and shift sessions); whole sign-off run with --record and the own checks | +2.1 (func SS; -28.6 before the ECO) | 0 | within the func figure | shift FF -7.4 (hold, 2 endpoints) and -7.1 (removal, 2 endpoints) on input paths; func +23.2 (SS), +3.7 (FF) | | 0 in the database; sign-off DRC, LVS and routing pass | 84,836 | 12,575 | r09_closure.rst |
| r10 trials | 3d7e0e2 RTL, r09's placement, tree-stage scripts of cb79c82 and earlier drafts | clock tree and split only (no timing repair), five versions; shift repair sessions on r09's tree | | | | shift SS +22.6 with the 185 ps setup margin at FF (638 hold buffers) | | | | | r10_tree_trials.rst |
| release 1.0 | eb285f0 (3d7e0e2 RTL, flow of 612922a), fresh clone, `make signoff` then `signoff run --release` | whole flow, sign-off and own checks | -5.8 (func SS, 1 endpoint) | -0.006 | no miss | shift FF -7.2 (m_axi_awready to a read enable); removal +1.5; 7,303 hold buffers | 0 | 0 router violations (26,847, 2,633, 1,616, 34, 5, 5, 0); sign-off DRC and LVS pass | 85,563 | 12,625 | release_1.0.rst |
| r10 | 3d7e0e2 RTL, r09's placement; tree stage of the r10 trial (cb79c82, 3 threads); mode sessions and global route of fa36446 and a901780 | func SS repair with 20 ps margin after the tree, then the other mode sessions | +20.1 (func SS) | 0 | within the func figure | +1.9 (func and shift FF, after the margin's faster cells) | | | | | r10_route_and_signoff.rst |
| r10 | same | global route and repair (fanout split at 64 loads, 20 ps setup margin); both modes at both corners on global-route parasitics | -8.6 (func SS, 13 endpoints); flow view -11.1 | | within the func figure | func FF +9.8, shift FF +7.8 | 0 | | | | r10_route_and_signoff.rst |
| r10 | same | detailed route at 12 threads, six passes, 2 h 34 min (26,905, 2,546, 1,321, 20, 4, 0) | | | | | | 0 router violations | | | r10_route_and_signoff.rst |
| r10 | same, final stage of 0dd2375 (ECO with the capture-leaf and edge passes) | final with the ECO; whole sign-off run with --record and the own checks | +3.4 (func SS; -28.8 before the ECO) | 0 | within the func figure | +5.6 (func and shift FF), shift removal +32.5 at SS; 6,410 hold buffers | 0 | 0 router violations; sign-off DRC, LVS and routing pass; slew at SS 0.357 ns on 429 pins (open) | 84,975 | 12,616 | r10_route_and_signoff.rst |
| r11 | 3d7e0e2 RTL, r09's placement, r10's tree stage and mode sessions; global route of 5e8260e (second design repair, high-fanout sizing, clock repeater) | global route and repair; both modes at both corners on global-route parasitics | -10.5 (func SS, 16 endpoints); flow view -9.5 | | within the func figure | func FF +9.9, shift FF +7.8 | 0 | | | | r11_route_and_signoff.rst |
| r11 | same | detailed route at 12 threads, five passes, 2 h 26 min for the router (26,850, 2,647, 1,415, 21, 0) | | | | | | 0 router violations | | | r11_route_and_signoff.rst |
| r11 | same, final stage of 5e8260e | final with the ECO; whole sign-off run with --record (failed only on the stale pending row for electrical), then again with signoff/pending empty: SIGNOFF PASS, 28 checks; own checks pass | +1.6 (func SS; -8.4 before the ECO) | 0 | within the func figure | +5.0 (func and shift FF), shift removal +33.2 at SS; 6,414 hold buffers | 0 | 0 router violations; sign-off DRC, LVS and routing pass; slew 0.298 ns at SS, no pin over | 85,098 | 12,653 | r11_route_and_signoff.rst |
| release 1.1 | 8346384 (3d7e0e2 RTL, flow of r11: 5e8260e), fresh clone, `make signoff` then `signoff run --release` | whole flow (5 h 3 min to the final database), sign-off, own checks and hand-off views | +1.6 (func SS; -8.4 before the ECO) | 0 | within the func figure | +5.0 (func and shift FF), shift removal +33.2 at SS; 6,414 hold buffers | 0 | 0 router violations (26,850, 2,647, 1,415, 21, 0); sign-off DRC, LVS and routing pass; SIGNOFF PASS in the release run (29 checks) | 85,098 | 12,653 | release_1.1.rst |
| eco1 | release 1.1's build; eco/rtl.patch (order matrix, lhz_ready rule), eco/eco1.tcl of caa0d13 | functional ECO through placement, repair and global route of the patch (2,198 cells added, 153 removed, none moved); two incremental detailed routes stopped on DRT-1231 (after 16 min and after 2 h), a route of the whole design started | +20.1 (the patch's endpoints, global-route estimate) | | not read | -37.8 on register-file inputs outside the patch (estimate, both corners in one session) | | DRT-1231 (incremental routes) | 87,143 | | eco1_release_order.rst |
| r12 | 6553265 (3d7e0e2 RTL, flow of release 1.1 with the one clock-path limit of 55 ps in constraints/smw_clock_limit.sdc), empty `build/` | whole flow to the final database, own checks; sign-off run stopped after 17 passing checks (memory, beside the ECO's route) | +1.6 (func SS; -8.4 before the ECO) | 0 | within the func figure | +5.0 (func and shift FF, mode sessions on the final SPEF) | 0 | 0 router violations (26,850, 2,647, 1,415, 21, 0); final picture equal to r11's | | | r12_clock_limit.rst |
| eco1 | r12's database; eco/eco1.tcl and eco/eco1_route.tcl of 0805011 | route of the whole design at 14 threads, stopped after 3 h 35 min in its eleventh pass | | | | | | 30,099, 4,047, 2,927, 528, 291, 196, 159, 139, 137, 127 router violations, all in the patch's box (x 95 to 110, y 170 to 190 um, filled to 93.7%) | | | eco1_release_order.rst |
| eco1 | r12's database; eco/eco1.tcl with the spread placement (slack order) | placement, repair and global route of the patch | +20.5 (the patch's endpoints, global-route estimate) | 0 | | | | patch box filled to 74.4%; not routed in detail | | | eco1_release_order.rst |
| release 1.2 run (build lost with its machine before the ECO's detailed route) | e2b7703, fresh clone, empty `build/` | release 1.1's final database and its whole sign-off run (SIGNOFF PASS smw, 28 checks); the ECO through global route | +1.6 (func SS; -8.4 before the ECO) | 0 | within the func figure | +5.0 (func and shift FF) | 0 | 0 router violations (26,850, 2,647, 1,415, 21, 0); sign-off DRC and LVS pass | 85,098 | 12,653 | release_1.2.rst |
| release 1.2 run, in progress | ff28975, fresh clone, empty `build/` | release 1.1's final database, its whole sign-off run (SIGNOFF PASS smw, 28 checks) and own checks; the ECO through global route | +1.6 (func SS; -8.4 before the ECO) | 0 | within the func figure | +5.0 (func and shift FF) | 0 | 0 router violations (26,850, 2,647, 1,415, 21, 0); sign-off DRC and LVS pass | 85,098 | 12,653 | release_1.2.rst |

Scan-group balance before and after commit b56983e is in r02_scan_groups.rst.
The release 1.2 bench at nine legal clock pairs, run by hand, is in bench_clock_pairs.rst.
