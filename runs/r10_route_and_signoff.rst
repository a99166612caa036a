Run r10: the tree of the r10 trial, setup margins, fanout split, route and sign-off
===================================================================================

RTL 3d7e0e2 (r08's synthesis), r09's floorplan and placement. Flow of cb79c82 for the tree stage, fa36446 and a901780 for the mode sessions and the global route. Figures are OpenSTA's in the mode sessions (`flow/mode_timing.tcl`: one mode and one corner a session, the mode's own SDC) unless the line names sign-off.

What was run
------------

- Tree stage (`do-4_1_cts`): the database of the r10 trial (runs/r10_tree_trials.rst), made by the committed tree-stage scripts of cb79c82 at 3 threads. It was not made again at the Makefile's 8 threads, to leave the session's time to the detailed route; a rebuild from the committed files makes it again at 8 threads, and its repair may differ in detail.
- The trial's first two mode sessions (func FF and shift FF hold repair) as they were; the func SS session again with the new setup margin, then shift SS, and the FF reports, at 8 threads.
- Global route and its repair (`do-5_1_grt`) with the new stage hook `flow/grt_pre.tcl`, at 8 threads, then the four mode reports on global-route parasitics.
- Detailed route at 12 threads, alone but for short analysis sessions of 1 or 2 threads.

The stage commands are those of the Makefile, called from a run script of the session because the Makefile's content stamps (thread count included) would have made the tree stage again.

Changes and why
---------------

Setup margin after the tree (`MODE_SETUP_MARGIN`, 20 ps). The func SS repair on placement parasitics closed the trial's tree to +0.3 ps, and global routing then read -9.6 ps on seven endpoints, which the repair after global routing left at -8.7 ps. In r09 the step from global route to extraction cost another 23 ps (-5.2 to -28.6 before the ECO), and release 1.0 ended at -5.8 ps on an endpoint where the ECO had no cell left. The margin is taken while cells can still be sized and buffered.

Setup margin after global routing (20 ps, `SETUP_SLACK_MARGIN` in the stage hook only), for the same step.

Fanout split after global routing (`set_max_fanout 64` in the stage hook only). Release 1.0 failed the slew limit on one net. Read on its database, the eleven nets with a load slew of 0.24 ns or more at FF (sign-off's FF extraction) had 44 to 102 loads each, and read 1.10 to 1.44 times their global-route estimate at SS::

    net        loads   extracted FF (ps)   global-route estimate SS (ps)
    net15288     88        331.0              230.7
    net12674     63        289.2              251.3
    net14637     81        284.4              205.6
    net14702     44        268.2              224.5
    net13546     44        259.3              230.4
    net14244    102        258.9              219.3
    net15356     80        254.9              232.3
    net15989     58        252.3              229.1
    net16103     83        247.4              211.2
    net15308     89        245.5              202.2
    net14230     84        244.0              204.9

No net with fewer loads reached 0.24 ns. The 88-load net's wire is short (about 23 um on M2 to M4) but its extracted resistance is 8.3 kOhm over 262 segments, most of it in the via stacks down to each load, which the estimate does not count. A repair to a tighter slew target on the estimate would have touched every net: 3,435 pins on the trial's tree read over 0.20 ns on the estimate at SS. Splitting the nets of more than 64 loads leaves nets of the size that stayed within 0.29 ns.

Tree stage and mode sessions
----------------------------

::

    session            before                         after
    func SS repair     -56.3 ps (19 failing)          +20.1 ps; 120 cells resized, 31 buffers
    shift SS hold      setup +19.9, hold +20.1        setup +16.7, hold +20.1 ps
    func FF (report)   hold +1.9 ps
    shift FF (report)  hold +1.9 ps

The faster cells of the func SS repair took FF hold from the 10 ps of the earlier sessions to +1.9 ps; the repair after global routing restores the margin.

Global route
------------

No overflow (M2 48.6%, M3 53.6% of the adjusted capacity). The repair after global routing (flow SDC, both corners):

- repair_design: 14 slew and 75 fanout violations, 174 buffers in 89 nets;
- the fanout buffers put a stage on critical paths: setup at the start of repair_timing was -173.2 ps (the trial's -54.5 ps without the split), on 1,440 endpoints within the 20 ps margin;
- repair_timing ended at -11.1 ps (96 endpoints under the margin) after 1,484 s, with 699 cells resized (584 flavour swaps), 74 buffers, 9 clones, and 163 hold buffers.

On global-route parasitics, each mode and corner as sign-off reads it::

    view        setup                        hold
    func SS     -8.6 ps (13 endpoints)       +26.3 ps
    func FF     +175.3 ps                    +9.8 ps
    shift SS    +20.8 ps                     +26.3 ps
    shift FF    +197.0 ps                    +7.8 ps

The setup misses are one path class, u_scheduler.g_slice[3].hold_part_q[996] and its neighbours to u_merge.g_control[2].part_q[274..303]: about 740 ps of logic, nearly all SLVT, whose launch leaf (group 3, 499.9 ps at SS on the trial's tree) lies 53 ps later than the capture leaf (group 2, clkbuf_leaf_28, 446.9 ps). The core clock's register arrivals on the trial's tree spread from 400 to 548 ps (5% to 95%: 438 to 526 ps). The detailed route was started on this database, with these misses, because the final ECO now has a move for them (below) and a further tree stage did not fit the session.

Final ECO: capture-leaf delay
-----------------------------

The threshold-swap ECO (`flow/eco.tcl`) gained a pass for endpoints that fail at SS once no data cell is left to swap: the leaf buffer that clocks the failing flop takes the next slower flavour (same layout, no routing), which adds about 10 ps at SS and 4 ps at FF to a BUFx12 with 23 to 46 fF of load. A swap stays only if the slow setup WNS improves and TNS does not worsen, the fast hold WNS stays at or above the lesser of its value and 2 ps, the leaf's output edge stays within 55 ps at SS, and port registers on the leaf stay within 30 ps of their clock's mean arrival.

A second pass takes clock nets with a pin over the 55 ps clock-pin target at SS (the project's clock-slew check) whose driver is an LVT or RVT buffer, and gives the driver the next faster flavour, at most two steps, where the net's slowest edge falls, slow setup WNS stays at or above the lesser of its value and 0 with TNS no worse, and fast hold WNS stays at or above the lesser of its value and 2 ps.

Both passes were tried in the ECO's functional analysis session on release 1.0's routed database (5_route.odb of the release build, the ECO's own extraction; not written back): the data-path swaps left -5.8 ps on one endpoint as in the release, and the capture-leaf pass then gave clock_balance_13990_port0 the RVT flavour: slow setup -5.8 to +0.6 ps, TNS to 0, fast hold WNS unchanged at +4.1 ps, the leaf's one port register 3.4 ps from its clock's mean. The clock-slew pass found 21 nets over 55 ps on that tree and kept 13 swaps (one undone for -3.4 ps of setup); 18 nets stayed over, since release 1.0's tree is r09's, with edges to 94 ps. After both passes the session read func SS setup +0.6 ps, hold +22.7 ps, FF hold +4.1 ps.

A third pass gives the driver of a signal net with a pin over 300 ps (sign-off's limit of 0.32 ns less 20 ps) the SLVT flavour on the same terms. On release 1.0's database it found two nets: an OR3x1's net went from 305.3 to 221.6 ps, and release 1.0's failing 88-load net only from 331.0 to 328.5 ps, since its wire and vias, not its driver, make the edge. That net is fixed before routing, by the fanout split, or not at all.

Detailed route
--------------

At 12 threads, alone but for analysis sessions of 1 and 2 threads, started from the global-route database of this run: six passes, 26,905, 2,546, 1,321, 20, 4 and 0 violations; 2 h 34 min for the router (9,579 s for the command with pin access), peak 34.1 GB.

Final ECO
---------

On the flow's own extraction of the routed database (func constraints, SS and FF loaded):

- before: func SS setup -28.8 ps (TNS -358.5 ps), hold +21.8 ps at SS and +5.6 ps at FF; r09 read -28.6 ps at this point;
- data-path swaps: 31 failing endpoints, 19 cells to SLVT, then +3.4 ps with none failing, so the capture-leaf pass had nothing to do;
- clock slew: one clock net over 55 ps; its driver took the faster flavour and the net stayed over;
- signal slew: 43 nets over 300 ps, 38 drivers to SLVT, 22 nets still over 300 ps. Most are the fanout split's own buffers: repair_design gave the split BUFx2 buffers of 64 loads each, and did not go back over the nets that it had made; on the global-route estimate those nets already read 350 to 409 ps (43 BUFx2 nets with 32 or more loads over 220 ps). The faster flavour took each by 40 to 50 ps, which leaves the worst near 357 ps.
- shift session: nothing to swap; shift SS setup +48.4 ps, hold +5.6 ps at FF.

Change for the next run (not in this run): the global-route stage's design repair runs twice, the second time for the nets that the first one made, and then sizes the buffers that drive 32 or more loads until their nets read at most 220 ps on the estimate (0.32 ns / 1.45, the largest ratio of extraction to estimate of such nets in release 1.0; `flow/grt_fanout.tcl`). Tried in an analysis session on this run's global-route database: the second repair found 44 slew violations and inserted 69 buffers in 35 nets with 40 resizes; the sizing then took 34 nets of 32 or more loads from over 220 ps with 46 resizes and left one at 228.0 ps. 18 signal nets of any size still read over 272 ps (the repair's target at its 15% margin) after it; the session did not route or time the result.

Sign-off
--------

`signoff run signoff/smw.toml -j 12 --record` on this run's final database (36 min; runs/signoff.csv renewed from it): SIGNOFF FAIL, 26 checks passed. The one failed item was the pending row for slack, which had nothing left to cover, and was then removed; electrical is open::

    check        r10                                                        release 1.0
    slack        every item passes                                          -5.8 ps func SS, -7.2 ps shift FF
      func SS    setup +3.4 ps (hold_part_q[996] to g_control[2].part_q[303]), hold +21.8 ps
      func FF    setup +170.8 ps, hold +5.6 ps (u_hazard.h0_base[27] to h1_base[27])
      shift SS   setup +48.4 ps (core_rst_n to evt_valid), removal +32.5 ps
      shift FF   hold +5.6 ps
    electrical   slew at SS 0.357 ns on 429 pins (open); FF 0.302, TT 0.291   0.331 ns at FF on 19 pins
    clocks       clock-pin slew 46.2 ps at TT; port registers 22.6 / 32.5 ps  53.6 ps; 19.7 / 34.8 ps
    ir           VDD 1.36%, VSS 1.18%                                        1.39%, 1.18%
    power        54.3 mW                                                     53.8 mW
    routing, drc, lvs, rtl, equiv, gatesim, mutants, crossings, sdc, goals: pass

The electrical misses are all at SS, on the fanout split's nets (the worst, _096504_/B at 0.357 ns, behind a BUFx2 of 64 loads); the split took release 1.0's 88-load net from 0.331 ns to under the limit, FF's worst pin is now 0.302 ns.

Own checks (`make own_checks` on this database): SLVT share 7.69%, hold buffers 3.70% (6,410), scan chains and groups, floorplan (54.0% placed, 57.5% final), clock-tree report (group means within 12.2 ps on core_clk and 8.5 ps on fabric_clk at SS), shift IR (VDD 0.295%, VSS 0.262% against 0.478% at 10.8 mW) pass, and each check fails on its bad input. The clock-slew check fails: 2 tree pins over 55 ps at SS, worst clock_slew_bal8_107/A at 62.5 ps on the fabric tree (55.2 ps at FF), against 132 pins on release 1.0.

What this run decided
---------------------

- The setup margins after the tree and after global routing close func setup: the routed database read -28.8 ps before the ECO, as r09 did, but with the margin the threshold swaps had cells left and reached +3.4 ps.
- Shift input hold is closed by the earlier minimum input delay of the shift repair (+5.6 ps at FF in both modes).
- The fanout split fixes release 1.0's slew miss but makes new ones, because the stage's design repair does not revisit the nets that it creates; commit 0902e1c repairs twice and sizes the high-fanout buffers.
- The tree of cb79c82 leaves 2 clock pins over the 55 ps target (release 1.0: 132).

`make handoff` (with the final database marked as made) built every view from this database and the sign-off run above; the view check passes and fails on its bad input. The per-mode IR maps are runs/r10_ir_func_VDD.png, runs/r10_ir_func_VSS.png, runs/r10_ir_shift_VDD.png and runs/r10_ir_shift_VSS.png.

A trial of the next global-route stage (commit 0902e1c) on this run's tree was started at 4 threads near the end of the session; its second design repair added 103 buffers in 52 nets, the sizing resized 37 buffers and left 5 nets of 32 or more loads over 220 ps (two at 320 ps), and its timing repair started at -101.0 ps (this run: -173.2 ps). It had not finished when this record was written, and its result is not judged here.
