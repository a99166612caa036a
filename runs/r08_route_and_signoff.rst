Run r08: detailed route to zero violations, the clock-slew ECO and sign-off
==========================================================================

Run r08 (RTL 3d7e0e2, flow c57dcc9 to global route; its tree and global route are in ``r08_tree_and_global_route.rst``) was routed in detail from the saved global-route database at the start of a session, alone on the machine, and taken through the final stage and a whole sign-off run.

Detailed route
--------------

One call of the router at 12 threads, with no end iteration given, ran to zero violations in seven passes (2 h 33 min 28 s in the router, 2 h 42 min for the stage; CPU 28 h 43 min; peak 34.4 GB). Pin access found an access point on every pin (``#stdCellPinNoAp = 0``). The same database and thread count gave pass 0 the same 27,170 violations as the first attempt of the previous session, in 41 min 49 s instead of 50 min 52 s (the machine was shared then)::

    pass  kind                 violations   elapsed
    0     whole design              27,170   41:49
    1     whole design, offset       2,803   56:39
    2     whole design, offset       1,516   35:15
    3     around violations             49   16:07
    4     guide tiles                   11    1:23
    5     guide tiles                   11    0:27
    6     stubborn tiles                 0    1:42

    Wire 660,677 um (M2 102,629, M3 247,246, M4 111,220, M5 118,670, M6 49,345, M7 31,565), 934,614 vias.

The M4 spacing and shorts at the denser grid's stacks, which rose in pass 0, were cleared by the later passes like the rest: no change of the grid or the placement was needed to converge. The per-pass record answers the question of r07's analysis (``r07_pass0_analysis.rst``): the pass-0 count is the router's ordinary first-pass rate, and the full route needs about two and a half hours at 12 threads on this design.

Clock-pin slew on the global-route database
-------------------------------------------

Read while the route ran, on the global-route database with global-route parasitics at TT: 119 sink clock pins over sign-off's 60 ps (worst 144.2 ps at ``u_drain.response_valid_q``), 359 over 60 ps at SS, on ten nets. Two kinds:

- an SRAM clock pin hung by the tree stage on the leaf whose driver stands nearest to the macro: ``u_line_store.address``'s read clock sat 27 um from its leaf's driver (``clkbuf_leaf_1_u_drain.payload[1].gate.clk_regs``), and the registers along that branch saw 125 to 144 ps;
- leaves and low levels that span 35 to 40 um, where the platform's clock wire of 51 ohm/um in the estimate makes the far sinks slow.

The leaf drivers themselves were fast (25 ps at the driver of the first net). The fix splits such a net (``flow/clock_slew.tcl``): the slow loads, and those nearer to them than to the driver, move to a sibling buffer of the driver's cell placed at their centre and driven from the driver's input net, so their clock arrives about as before; where every load is slow the driver moves to them. On the same database with placement parasitics at SS and a target of 55 ps, three rounds took 19 nets over to 2. Putting it into the tree stage (before the group balance) was written and tried on this database but not run in a flow; it stays out of the flow until a run judges it. Shorter wire segments from ``repair_clock_nets`` (25 um instead of 50) were tried the same way and rejected: 362 more buffers in 221 nets for two nets fewer.

The final stage was given the split as the first round of its ECO (``flow/eco.tcl``), on extracted parasitics at the slow corner: 22 nets had a sink over 55 ps (worst 161.5 ps); 21 buffers were added and one driver moved, the 65 changed nets lost their wires, and an incremental global route gave them guides. The detailed router, started on the routed database with every other wire kept, found access on every pin (11 min 7 s) and then went through the whole design again: its pass 0 had reached 10% after 8 min 20 s at 8 threads, the pace of a full route, and the run was stopped there (about 40 minutes into the stage). The round is therefore off in the flow (``set ::eco_clock_slew 0``, code kept), and clock-pin slew is a matter for the tree stage of the next run; the chosen edits are kept in the build folder only. Two trial errors were met and fixed on the way: an analysis session may not end with ``return`` outside a procedure, and a LOCKED instance cannot be moved until it is set PLACED.

Final stage
-----------

The threshold-swap round of the ECO, on the routed database extracted in its analysis session (functional constraints read afresh, both corners)::

    before   SS setup WNS -37.6 ps, TNS -212.9 ps   hold +2.3 ps
             FF setup +172.4 ps                     hold -1.1 ps (TNS -1.5 ps)
    setup    pass 1: 19 failing endpoints, 52 cells to SLVT -> SS setup +1.8 ps
    hold     pass 1: 2 endpoints within 2 ps, 2 cells to a slower flavour -> FF hold +2.3 ps
    after    SS setup +1.8 ps, hold +2.3 ps; FF setup +172.4 ps, hold +2.3 ps

The 46 ps between the mode sessions at global route (func SS setup +8.4 ps, on placement parasitics) and the extracted database before the ECO (-37.6 ps) is the wire delay that placement parasitics leave out; the next run should judge setup at global route on the global routes' parasitics.

Two faults of the ECO script were met on this database and fixed: reading a path end of ``find_timing_paths`` at min after the swaps aborted OpenSTA (``Properties::getProperty``), so the hold pass now reads the endpoints as pin slacks; and a final stage was lost because the script was edited while its analysis session was still reading it.

Sign-off
--------

A whole sign-off run (``signoff run`` on a copy of ``signoff/smw.toml`` whose three ``[files]`` paths point at this run's build folder, ``-j 6``, 35 minutes) on the final database::

    PASS  lock design bench size placement structure coverage grid equiv parasitics
          electrical lvs corners macros routing power gatesim exceptions constrained
          sdc ir drc mutants
    FAIL  crossings   15 of 16: u_close_queue.rgray_q[3] reaches scan_out[15], which is no flip-flop
    FAIL  slack       42 of 45: hold/shift at SS -8.8 ps, TT -5.7 ps, FF -4.2 ps,
                      scan_in[8] to u_ingress.g_slice[2].part_q[192]/SI (1, 1 and 3 endpoints)
    FAIL  clocks      10 of 13: slew at TT 151.65 ps on 106 of 15,488 pins (func and shift);
                      port skew func SS core_clk 59.6 ps against 47.2 ps,
                      u_ingress.g_slice[3].part_q[249] at 411.8 ps against a mean of 471.4 ps,
                      78 of 407 port registers over
    PASS  rtl         7 of 7, 2,487 s; 22 of 49,388 compare points rest on 20,000 random
                      cycles, not a proof (u_merge.g_control[0].part_q[122] and 21 more)
    ERROR record      runs/signoff.csv has no row for the copy's name (smw_b); the copy
                      was run without --record, so the recorded figures stay r07's

    SIGNOFF FAIL smw_b (not signed off): 25 passed; failed: crossings, slack, clocks, record
    figures: synth_cells=75819 die_area_um2=30284 cell_area_um2=12584 wire_length_um=660680
             power_mw=53.353 setup_slack_ns=0.001787 hold_slack_ns=-0.008833
             timed_endpoints=82809 die_aspect=1.3004

Figures read from the run's logs: static IR 1.82% on VDD (worst 12.7 mV) and 1.28% on VSS (9.0 mV) against 2.4%; DRC passes on the 64 of 320 windows drawn (64,105 markers in 18 rules that stock blocks break too are not judged); LVS passes with the register files as LEF black boxes; signal slew and load pass (r07: 89 pins over 0.32 ns).

The flow's own mode sessions on the final SPEF read func SS setup +1.8 ps and hold +2.3 ps, func FF hold +1.9 ps, shift SS hold -8.8 ps (1 endpoint) and shift FF hold -4.2 ps (3 endpoints): the same paths and figures as sign-off's, to 0.1 ps. The shift miss is a scan input through its input buffer and one placement buffer to the first flop of its chain; the mode sessions had it at +11.2 ps at FF on placement parasitics at global route, and the final ECO repairs hold in the functional mode only.

The crossing miss is new in r08: with the pins in the top level's order, the stitch by location ended chain 15 on ``u_close_queue.rgray_q[3]``, the source register of the close queue's read-pointer synchronizer, so its output reaches ``scan_out[15]``. The stitch already keeps a synchronizer's first stage off the chains; it must also keep a crossing's source register off a chain's end.

Static drop in both modes (``scripts/shift_power_ir.tcl`` on sign-off's run; maps ``r08_ir_MODE_RAIL.png``, each mode drawn at 1.25 times the peak, 66.7 mW)::

    mode   rail  power (mW)  worst (mV)  drop (%)  limit (%)
    func   VDD     53.353      12.710     1.816     2.400    PASS
    func   VSS     53.353       8.968     1.281     2.400    PASS
    shift  VDD     10.676       4.391     0.627     0.480    FAIL
    shift  VSS     10.676       1.780     0.254     0.480    PASS

The func drop halved against r07 (2.72% and 3.01%) with the 3 x 4 bump array and the wider M8 and M9 straps. Shift on VDD misses: its drop per mW (0.41 mV) is 1.7 times func's (0.24 mV), because shift draws its current where the clocked group sits. The trial on r07's database with this grid had read 0.323% for the same rail; the difference has not been read by region.

Own checks on the final database (``make own_checks`` with this run's folders): SLVT share 6.80% (5,806 of 85,420), hold buffers 4.43% of cell area, scan groups and chains 0.1% apart, floorplan 53.8% placed and 57.4% on the final database (reported), clock-tree group means 9.3 ps (core) and 12.0 ps (fabric) apart, and the shift simulation through all 16 chains of the final netlist pass. The clock-slew check, now given the flow's 55 ps target at SS over every tree pin, fails with 686 pins over (122 at FF), worst 161.5 ps at ``u_drain.response_valid_q/CLK``; before this change it passed on four N/A verdicts, because no mode's constraints set a clock-path limit, and it now fails in that case.

Hand-off views
--------------

``make handoff`` with this run's folders built every view from the final database and the sign-off run above (which its README states, with the verdict FAIL): GDS, the netlist with and without physical cells, SPEF at SS, TT and FF, the SDC of each mode, the LEF abstract (1,065 signal pins: 330 west, 89 north, 646 east), Liberty models of func and shift at SS, TT and FF (1,067 ports each), the bump map (``r08_bumps.png``) and the IR maps. The pin table ``scripts/handoff/smw_top.boundary`` was renewed from this database (``make handoff_table HANDOFF_RUN="run r08"``). The view check passes, and fails on its bad input. One fault was found and fixed on the way: the check that the sign-off run read the macro views looked for every Liberty file in the macro folder, which since r08 also holds the flow's copies of the sequential cell views; it now reads the register files' views only.

Bad inputs
----------

``make own_bad_inputs`` on this run's folders: every own check fails on its bad input for its reason, except that the shift IR check on its single-bump input failed first on drawing its map (the feed point lies under no pad of the 50 um array, a check that the readable maps brought in the previous session) and so not for the reason that the test asks for. The check now draws every map, gives the drop verdict, and then fails on a map that could not be drawn, so the drop reason comes first. Re-run on its bad input it fails with 'a rail drops more than its limit' and then the map's message, and the two bad inputs after it in the recipe (the crossed scan chain in the shift simulation, the slow group gate in the clock report) fail for their reasons.

What the next run takes
-----------------------

- Tree stage: the clock-net split before the group balance, and the ingress registers' clock brought to the mean (port skew).
- Stitch: no crossing's source register at a chain's end.
- Final ECO: a hold pass in shift mode as well; judge setup and hold at global route on global-route parasitics, since placement parasitics left 46 ps of setup and 15 ps of shift hold unseen.
- Time: the full flow took about six and a half hours of machine time here (synthesis to global route about two hours, detailed route 2 h 42 min, final 35 min, sign-off 35 min), so a run from a clean checkout must start at the beginning of a session.
