Run r11: global-route stage with a second design repair, high-fanout sizing and a clock repeater
================================================================================================

RTL 3d7e0e2 (r08's synthesis), r09's floorplan and placement, and r10's tree stage and mode sessions (the database 4_cts.odb of run r10, copied). Flow of 5e8260e for the global route, detailed route and final stage. Figures are OpenSTA's in the mode sessions (`flow/mode_timing.tcl`: one mode and one corner a session, the mode's own SDC) unless the line names sign-off.

What was run
------------

- Global route and its repair (`do-5_1_grt`) with the stage hook `flow/grt_pre.tcl` of 5e8260e, at 8 threads, then the four mode reports on global-route parasitics.
- Detailed route at 12 threads, alone but for short analysis sessions.
- Final stage with the ECO (`flow/eco.tcl`), the mode reports on the final SPEF, the whole sign-off run with --record, the own checks and the hand-off views.

The stage commands are those of the Makefile, called from a run script of the session, because the Makefile's content stamps would have made the tree stage again (r10's tree was made at 3 threads, and the mode sessions' scripts have changed since its stamp).

Changes and why
---------------

Signal slew (sign-off's electrical item, open in r10 at 0.357 ns on 429 pins at SS). In r10 the fanout split after global routing gave 89 nets BUFx2 buffers of 64 loads each, and the stage's design repair did not go back over the nets that it had made: on the global-route estimate they read 350 to 409 ps already. The stage's design repair now runs twice, and the buffers that drive 32 or more loads are then sized, one size at a time, until their nets read at most 220 ps on the estimate (0.32 ns / 1.45, the largest ratio of extraction to estimate of such nets on release 1.0), keeping a size only where it speeds the net up (`flow/grt_fanout.tcl`).

Clock-pin slew (the project's clock-slew check, open in r10 at 62.5 ps on 2 pins at SS against 55 ps). The tree stage's split-and-move repair (`flow/clock_slew.tcl`, ten rounds at most) moved the balance buffer clock_slew_bal8_107 to its loads in its ninth round, which left the net from clock_slew_bal9_108 to it 107 um long with one load; its log ends with "left clock_slew_bal9_108_net at 108.3 ps" on the placement estimate. After routing the net read 65.4 ps at SS, 62.5 ps once the ECO had given its BUFx12 driver the fastest flavour. The global-route estimate read it under 50 ps, where seven leaf nets of 11 to 30 loads read 50.9 to 60.4 ps and met the target after routing, so the rule is one of length: the stage gives a clock net whose one load lies 60 um or more from its driver a BUFx12 repeater halfway (`flow/grt_clock.tcl`, the resizer's insert_buffer), before its legalization and incremental global route. 107 um read 62.5 ps after routing; each half is 54 um.

Two tries of the stage failed before the one that was kept:

- The first (9781528) sized the drivers and inserted repeaters just before the timing repair, once the design repair's nets had global routes; the timing repair then stopped at its first step with EST-0104 (inconsistent parasitics state) after 18 min. The clock rule of that try was a slew over 50 ps on the estimate, and it found only the leaf nets above, no one-load net.
- An analysis of the sizing right after the design repair (on r10's tree) read two of the second repair's new nets, each behind a BUFx16f of 32 and 35 loads, at 320.0 ps, before and after their global route, where a placement estimate reads 40 ps; the sizing therefore keeps a size only where the net's edge falls, and names such a net in the log.

Global route
------------

At 8 threads, 46 min (pin access 8 min 33 s, the timing repair 1,430 s). No overflow (M2 48.6%, M3 53.6% of the adjusted capacity, as in r10). The repair after global routing (flow SDC, both corners):

- first design repair: 14 slew and 75 fanout violations, 174 buffers in 89 nets (as in r10);
- second design repair: 62 slew violations, 103 buffers in 52 nets, 59 cells resized;
- sizing: 28 nets of 32 or more loads over 220 ps, 37 buffer resizes; named as left over: net15672 (243.0 ps), net16261 (222.8 ps), net12674 (227.8 ps), and net23170 and net23181 at 320.0 ps, which read 59.9 and 50.5 ps in an analysis session on the stage's database and global-route estimate;
- clock repeater: clock_slew_bal9_108_net (107.7 um, one load) given a BUFx12 halfway; the longest one-load clock net left is 50.9 um;
- repair_timing from -101 ps (r10: -173.2 ps) to -9.5 ps (60 endpoints under the 20 ps margin; r10 -11.1 ps), 699 cells resized (579 flavour swaps), 91 buffers, 10 clones, 167 hold buffers.

High-fanout nets on the stage's database (an analysis session on the global-route estimate at SS, `estimate_parasitics -global_routing`): the slowest net of 24 or more loads reads 232.1 ps (net16219, 56 loads, BUFx16f), and 5 nets of 32 or more loads read over 220 ps; in r10 at this point the fanout split's BUFx2 nets read up to 409.3 ps.

On global-route parasitics, each mode and corner as sign-off reads it::

    view        setup                        hold
    func SS     -10.5 ps (16 endpoints)      +26.3 ps
    func FF     +175.3 ps                    +9.9 ps
    shift SS    +24.9 ps                     +26.3 ps
    shift FF    +202.0 ps                    +7.8 ps

The setup misses are r10's path class, u_scheduler.g_slice[3].hold_part_q[996] to u_merge.g_control[2].part_q[303] (r10: -8.6 ps on 13 endpoints), which the final ECO closed in r10 with threshold swaps. The detailed route was started on this database.

Detailed route
--------------

At 12 threads, alone but for one analysis session of 2 threads, started from the global-route database of this run: five passes, 26,850, 2,647, 1,415, 21 and 0 violations (35 min, 57 min, 39 min, 14 min and 1 min); 2 h 26 min for the router, 2 h 33 min for the command with pin access, peak 35.1 GB (r10: six passes, 2 h 34 min, 34.1 GB).

Final ECO
---------

On the flow's own extraction of the routed database (func constraints, SS and FF loaded):

- before: func SS setup -8.4 ps (TNS -28.2 ps; r10 -28.8 ps), hold +21.7 ps at SS and +5.0 ps at FF;
- data-path swaps: 7 failing endpoints, 1 cell to SLVT (-6.6 ps), then 5 failing endpoints with no data cell left to swap;
- capture-leaf delay: clkbuf_leaf_32 and clkbuf_leaf_30 of core group 2 to the RVT flavour, -6.6 to -5.0 and then to +1.6 ps, fast hold unchanged at +5.0 ps, no port register on either leaf; this pass, new in r10, had nothing to do there;
- clock slew: one clock net over 55 ps (clkbuf_leaf_3 of u_drain.payload[0], 55.5 ps), its driver to SLVT, 51.9 ps; none left over;
- signal slew: 3 nets over 300 ps (331.8, 334.7 and 302.3 ps), each driver to SLVT, none left over (r10: 43 nets, 22 left over);
- after: func SS setup +1.6 ps, FF hold +5.0 ps; shift session: nothing to swap, shift SS setup +55.3 ps, FF hold +5.0 ps.

Sign-off
--------

`signoff run signoff/smw.toml -j 10 --record` on this run's final database (34 min; runs/signoff.csv renewed from it): SIGNOFF FAIL, 27 checks passed. The one failed item was the pending row for electrical, which had nothing left to cover ("nothing fails under the pending row smw:electrical: remove the row"); the row was then removed, with the own clock-slew row (below), and the whole sign-off was run again on the same database (next section)::

    check        r11                                                         r10
    slack        every item passes                                           every item passes
      func SS    setup +1.6 ps (hold_part_q[998] to g_control[2].part_q[305]), hold +21.7 ps     +3.4, +21.8 ps
      func TT    hold +10.9 ps                                               +11.5 ps
      func FF    setup +258.8 ps, hold +5.0 ps (u_hazard.h0_base[27] to h1_base[27])             +5.6 ps
      shift SS   setup +441.2 ps (registers), outputs +55.3 ps (core_rst_n to evt_valid), removal +33.2 ps
      shift FF   hold +5.0 ps, removal +14.1 ps
    electrical   every pin within 0.32 ns: SS 0.298 ns, TT 0.263 ns, FF 0.272 ns   SS 0.357 ns on 429 pins
    clocks       clock-pin slew 45.9 ps at TT; port registers 23.0 / 32.6 ps   46.2 ps; 22.6 / 32.5 ps
    ir           VDD 1.36%, VSS 1.19%                                        1.36%, 1.18%
    power        54.4 mW                                                     54.3 mW
    routing, drc, lvs, rtl, equiv, gatesim, mutants, crossings, sdc, goals: pass

The worst signal pin is now u_rotate.g_lane[7].wdata_q[14]/D at 0.298 ns at SS, not on a high-fanout net.

Own checks (`make own_checks`, on this database): SLVT share 7.64% (6,502 of 85,098 instances), hold buffers 3.70% (6,414), scan chains and groups, floorplan and the clock-slew check pass; the clock-slew check's worst pin is clkbuf_0_u_drain.payload[0].gate.clk/A at 53.3 ps at SS (46.2 ps at FF) against 55 ps, where r10 had 2 pins over at 62.5 ps. Its pending row was therefore removed, since the check reported "now passes: remove its row".
The shift IR check reads shift power 10.8 mW against func 54.4 mW: VDD 0.299% and VSS 0.254% against 0.478%. The scan shift simulation through all 16 chains on the final netlist and the clock-tree report (group means within 14.6 ps on core_clk and 8.8 ps on fabric_clk at SS) pass, and each own check fails on its bad input.

`make handoff` (with the final database marked as made) built every view from this database and the first sign-off run; the view check passes and fails on its bad input. The per-mode IR maps are runs/r11_ir_func_VDD.png, runs/r11_ir_func_VSS.png, runs/r11_ir_shift_VDD.png and runs/r11_ir_shift_VSS.png; the layout picture is runs/r11_final.png.

Sign-off again with signoff/pending empty
-----------------------------------------

After commit e01fc87 (signoff/pending emptied), `signoff run signoff/smw.toml -j 10 --record --out build/signoff_runs/full_r11b` on the same final database (28 min; runs/signoff.csv renewed from it): SIGNOFF PASS smw, 28 checks passed, none failed; not applicable: frozen, antenna, rebuilt, levels, faults and record. Its figures are those of the first run above.

The worst path of each mode, as sign-off's timing reports give it, is in runs/r11_worst_paths.txt (generated by scripts/worst_paths.py from the first sign-off run).

What this run decided
---------------------

- The second design repair after global routing and the sizing of high-fanout buffers close signal slew: the slowest high-fanout net read 232 ps on the global-route estimate (r10: 409 ps), the final ECO found 3 nets over 300 ps and mended each, and sign-off's worst pin is 0.298 ns at SS.
- The clock repeater before the detailed route closes the project's clock-slew check: the 107 um one-load net that r10's tree left became two halves, and the worst tree pin is 53.3 ps at SS.
- The extra buffers did not cost the timing: the global-route stage ended at -9.5 ps in the flow's view (r10 -11.1 ps), the routed database read -8.4 ps before the ECO (r10 -28.8 ps), and the ECO reached +1.6 ps with one SLVT swap and two capture-leaf swaps.
- The routed run of r10's tree now passes every check; a release run from a clean checkout rebuilds the tree at 8 threads and is the test that remains.
