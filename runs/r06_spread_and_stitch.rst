Run r06: spread placement, gate-ordered chains, M2 and M3 held back
===================================================================

Run r06 is the flow at 8 threads on the frozen RTL (3d7e0e2) with the three changes that the r05 route called for (``runs/r05_tree_and_route.rst``): the placement target density 0.10 above the lower bound instead of 0.20, the chains stitched one functional clock gate at a time (commit 8dc270d), and global routing holding back 50% of M2, 35% of M3 and 20% of M4 to M7.

Placement
---------

Spreading costs the iterator step path at placement. All 40 failing endpoints are inside ``u_ingress.g_stream[*].u_iterator`` (level carry to the source select), the group that already led r05::

    u_ingress.g_stream[2].u_iterator.g_slice[3].part_q[413]$_DFFE_PP_/D  891.4  966.8  -75.4 (VIOLATED)

The 16 chains are 958 to 964 flops (0.6% apart) with 8 lockup latches, as before, and the chain check passes. The scan shift simulation of the placed database shifts through all 16 chains in the new order with no mismatch (``scan_shift: PASS``).

Clock tree
----------

The gate-ordered chains do what the r05 trace said they would. From the tree databases of both runs:

=========================================================== ============== ==============
Figure (after the tree and its repair)                      r05            r06
=========================================================== ============== ==============
setup worst (ps)                                            -1.03          -0.06
hold worst (ps, 10 ps repair margin)                        +3.53          +4.33
hold before repair (ps)                                     -85.7          -64.7
scan hops between flops of different gates                  3,935          324
of those needing hold buffers                               3,022          157
hold buffers (instances named by the repair)                9,946          5,550
hold-buffer loads at scan inputs                            3,499          457
hold-buffer area, share of standard-cell area               5.6%           3.2%
standard cells (without taps)                               88,167         83,993
standard-cell area (um2)                                    12,923         12,626
SLVT share of instances                                     6.75%          7.02%
=========================================================== ============== ==============

The clock report, at the slow corner on placement parasitics, fails on r06::

    core_clk   spread of group means 31.6 ps (allowance 30.0)
    fabric_clk spread of group means 8.6 ps (allowance 30.0)
    clock_report: FAIL, core_clk group means spread over 31.6 ps, above the allowance of 30.0 ps

Group 3 of ``core_clk`` has a mean insertion delay of 515.9 ps, against 541.1 to 547.5 ps for the other three (r05: 541.9 to 555.3 ps, a 13.4 ps spread). The tree builder balances each group's tree on its own, so nothing holds the four means together. The balancing step of commit 56bccb0, run on a copy of this tree database, first gave every core_clk group gate a root buffer (which took about 40 ps off all four trees, since the ICGx1 no longer drives the tree itself) and then found the means within 10 ps::

    cts_balance: u_core_groups as built, group means 541.1 547.5 545.9 515.9
    cts_balance: u_core_groups round 0, group means 502.4 509.1 506.2 502.8
    cts_balance: u_fabric_groups as built, group means 448.1 443.8 439.5 440.3

The clock report then reads a 7.4 ps spread on core_clk and 8.6 ps on fabric_clk, which was left as built. Adding a buffer to one group at a time, without the first root buffers, had made the spread worse (51 ps after five rounds), because the first buffer behind a gate speeds its tree up. The step has not yet run inside a flow run.

Global route
------------

Global routing had no overflow, and the held-back capacity moved wire off M2 and M3 as intended:

================================== ============== ==============
Demand (global-route cells)        r05            r06
================================== ============== ==============
M2                                 249,632        199,818
M3                                 416,442        381,600
M4                                 124,712        168,125
M5                                 150,375        182,167
M6                                 74,909         83,339
M7                                 25,853         29,401
total wire (mm)                    764            763
================================== ============== ==============

Setup read -4.2 ps before the flow's repair at global route, which took 11 minutes. The global-route report after repair and the final incremental route::

    wns max -1.04
    tns max -3.93
    hold: worst +7.20 ps, no endpoint failing

============================ ================= =================
Figure (global route)        r05               r06
============================ ================= =================
setup worst (ps)             -2.67             -1.04
setup TNS (ps)               -15.3             -3.9
hold worst (ps)              -10.78 (11)       +7.20 (0)
standard cells               95,711            91,246
standard-cell area (um2)     13,198.8          12,876.6
============================ ================= =================

Detailed route
--------------

Detailed routing of r06 started at the end of this session, with the group-balance step of commit 56bccb0 not yet in its tree. Its first pass ran about a fifth faster than that of r05, with about 30% fewer violations at each point, from the router's progress lines at 8 threads:

=============================== ==================== ====================
First pass                      r05                  r06
=============================== ==================== ====================
30% done                        9.8 min, 6,720       6.5 min, 4,741
60% done                        31.7 min, 12,418     26.9 min, 8,975
80% done                        46.8 min, 17,420     39.3 min, 12,270
=============================== ==================== ====================

The run had not finished its first pass when this record was written, so its end and the passes after it are not part of this record.
