Run r12: release 1.1's database rebuilt with one clock-path limit
================================================================

Commit 6553265 states the clock-path transition limit once, as ``set_max_transition -clock_path 55 [all_clocks]`` in ``constraints/smw_clock_limit.sdc`` (the specification's 55 ps at SS, "Clock trees"). The flow's SDC sources that file, so the flow reads 55 ps where it read 50 ps before, and the own clock-slew check reads the same file. The flow's 50 ps stays only as the target to which the tree stage repairs clock nets (an argument in ``flow/cts_repair.tcl``), and the final stage's repair of clock nets keeps its 55 ps. Run r12 is ``make final`` from an empty ``build/`` on that commit (RTL 3d7e0e2, flow of release 1.1), at the Makefile's 8 threads and 12 for the detailed route, followed by the own checks.

What was run
------------

``make final``, then ``make -j3`` of the own checks but the shift IR check, ``make picture_final``, and the ECO's first stages on this database (``runs/eco1_release_order.rst``). The machine was shared: the ECO's synthesis ran beside the flow's synthesis, and a sign-off run beside the final stage's own checks.

================= ========== ======================================================
stage             time       result
================= ========== ======================================================
synthesis         6 min      stamps of every stage written anew (the build was new)
floorplan         3 min
placement         20 min
tree              47 min     5,614 hold buffers in the tree stage's repair
mode sessions     9 min      func SS -56.3 ps before its repair, +20.1 ps after;
                             FF hold +1.9 ps in both modes
global route      50 min     no overflow
detailed route    3 h 0 min  26,850, 2,647, 1,415, 21 and 0 violations in five
                             passes; peak 34.4 GB
final stage       34 min     ECO from -8.4 to +1.6 ps (1 cell to SLVT, 2 capture
                             leaves to RVT), 1 clock net and 3 signal nets mended
================= ========== ======================================================

Every figure above and every line of the final stage's ECO log are release 1.1's (``runs/release_1.1.rst``). The layout picture of the final database (``make picture_final``) equals ``runs/r11_final.png`` byte for byte. The detailed route took 31 min longer than release 1.1's while other runs shared the machine. The limit in the SDC changed from 50 to 55 ps and changed nothing in the layout: the tree stage repairs to its own 50 ps target, and the final stage repairs clock nets over 55 ps as it did.

Own checks
----------

On the final database, each with ``make``: the SLVT share, hold buffers, chains and groups, floorplan, the scan shift simulation through all 16 chains, the clock-tree report and the clock-slew check pass. The clock-slew check measures every clock tree pin in both modes at the three corners against the one limit that ``constraints/smw_clock_limit.sdc`` states, 41,232 slews a mode and corner::

  func slow:   worst clkbuf_0_u_drain.payload[0].gate.clk/A rise 53.3 against 55.0 (fabric_clk)
  func typical:                                           rise 48.3 against 55.0
  func fast:                                              rise 46.2 against 55.0
  shift slow:  worst clkbuf_0_u_drain.payload[0].gate.clk/A rise 53.3 against 55.0 (scan_clk)
  shift typical:                                          rise 48.3 against 55.0
  shift fast:                                             rise 46.2 against 55.0

The bad input of the check (``tests/cases/clock_slew_weak_driver.tcl``) copies the final database and makes the clock buffer with the most loads a BUFx2: clkbuf_leaf_29_u_core_groups.group[1].gate.gclk_regs, a BUFx12 of 31 loads. With the same limit file the check then fails as it must::

  check_clock_slew: FAIL, 64 clock tree pins over the limit in func at slow, worst
  u_hazard.g_entry[9].entry_phase_q[0][1]$_SDFFE_PP0P_/CLK rise 169.3 against 55.0 (core_clk)

The bad inputs before it in ``make own_bad_inputs`` (SLVT share, hold buffers twice, chains, floorplan) failed for their reasons in the same make. Those after it (shift IR, the scan shift simulation and the clock-tree report) did not run: the shift IR one stopped the make, see below.

What was not run
----------------

The whole sign-off run of ``signoff/smw.toml`` on this database was started at 2 jobs beside the ECO's detailed route. Lock, design, size, structure, placement, crossings, grid, equiv, coverage, bench, electrical, parasitics, slack, corners, power, macros and lvs passed (17 checks); it was stopped while drc, routing, ir and rtl were running, when the route and the run together left less than 2.5 GB of memory free. Its remaining checks and its record check were not run on this database, and so the shift IR check and its bad input, which read that run's report, failed for want of it (``cannot read .../full/report.json``). The release run of 1.2 judges this database again in full.
