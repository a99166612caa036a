Run r05: clock tree, routing and GDS
====================================

Run r05 continues from its placement (``runs/r05_merge_pick.rst``) on RTL commit 3d7e0e2, with the tree hooks of commit 9ba347c, at 8 threads.

Clock tree
----------

The tree step placed the four group gates of each pin at the centroid of their registers, took the 28 SRAM clock pins off the tree and built it with BUFx12, BUFx8 and BUFx4 on M5 wire estimates. The flow log::

    u_core_groups: 4 gates placed at (68.977, 110.115) um for 8435 sinks
    u_fabric_groups: 4 gates placed at (132.466, 37.079) um for 1281 sinks
    SRAM clock pins taken off the tree: 28

Each SRAM clock pin was then joined to the nearest leaf of its own tree. The write clocks landed 3 to 29 um from their leaf driver. The read clocks of the line macros are on the drain's gated fabric clocks, whose registers sit by the AXI edge, and landed up to 103 um away. Buffering clock wires over 50 um again added 52 buffers on 33 nets. A first try stopped in that step with ``EST-0104 inconsistent parasitics state``, because the reconnected nets had no parasitics. The parasitics are now estimated before it.

``scripts/clock_report.tcl`` on the tree database (placement parasitics, late arrival, ps):

====== ============ ============== ================= ================================
Corner Pin          Mean per group Spread of means   Skew within a group (max - min)
====== ============ ============== ================= ================================
SS     core_clk     541.9 to 555.3 13.4              80.0 to 110.6
SS     fabric_clk   418.9 to 432.7 13.8              111.4 to 152.9
FF     core_clk     301.2 to 313.4 12.3              56.5 to 70.8
FF     fabric_clk   222.0 to 226.5 4.5               42.9 to 96.3
====== ============ ============== ================= ================================

The group means lie within the 30 ps skew allowance. The skew within a group is large, because the functional clock gates below the group gates sit on a macro-like tree of their own, and is left to timing repair.

After the tree the flow read the constraints again and repaired timing. Before and after repair, from the tree step's log::

    worst slack max -98.58     worst slack min -85.71      (before)
    worst slack max -1.03      worst slack min 3.53        (after)

Repair inserted 5,600 hold buffers in its last pass and raised the cell area by 4.5%. The tree database holds 9,946 instances named by the hold repair, 5.6% of the standard-cell area (own hold-buffer check).

Global route
------------

Global routing had no overflow at 26.6% of the resources (M3 the highest at 46.2%) and 764 mm of wire. Setup read -45 ps with global-route parasitics and the flow's repair brought it to +0.008 ps in 1,470 iterations (20 minutes), with 150 buffers, 426 resized cells and 408 more hold buffers. The global-route report after antenna repair and the final incremental route::

    wns max -2.67
    tns max -15.25
    hold: worst -10.78 ps, 11 endpoints

Cells after global route: 95,711 standard cells, 13,198.8 um2.

Detailed route
--------------

Detailed routing started from the global-route database at 04:00 and did not finish in this session. Its first pass took 67 minutes at 8 threads (8 h 42 min of processor time, 28 GB at its peak) and ended with 32,354 violations::

    [INFO DRT-0199]   Number of violations = 32354.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   1549      0    368      0    162      0     16
    Metal Spacing       89      0    745      0   1981      0    293      0    179
    Recheck             23      0   5846      0   3695      0    909      0    148
    Short                0      1   2831    144    987     34    206     40    220
    eolKeepOut           0      0   9006      0   1311      0    755      0     73

The second pass then reached its first 10% in 12 minutes, a tenth of the first pass's rate, so the router would have needed several more hours. Wire after the first pass was 609 mm with about a million vias, 41% of it on M3 and 19% on M2, and nothing on M7 beyond 15 mm.

Cause
-----

Most of the violations are on M2, where the cell pins are reached, and the global router had given M2 39% and M3 46% of their capacity while M4 to M7 stayed between 5% and 21%. The placement density map of the global-route database (``runs/r05_density.png``) shows where: the merge and scheduler logic between the FIFO column and the line macros, the channel between the two middle line-macro columns and the area north of the keep-out are packed at the placer's target of 0.66 (the lower bound plus 0.20), and the tree and hold repair added 13% of cell area on top, largely there. The rest of the core is near 0.5.

Fix for the next run
--------------------

Two changes are in commit db3994b and are judged at global route before the next detailed route is started:

* The placement target density is the lower bound plus 0.10 (about 0.56), which spreads the packed areas towards the average.
* Global routing holds back 50% of M2, 35% of M3 and 20% of M4 to M7 (the platform holds 25% everywhere), set just before global routing so that the routability-driven placer does not inflate cells for it.

The hold buffers are the other half of the packing. Of the 10,726 buffers named by the hold repair in the global-route database, the loads at the ends of their chains are 3,499 scan inputs, 998 macro pins, 322 flop data inputs and 2,167 logic inputs. Tracing every scan hop of the tree database back through its hold buffers gives::

    scan hops: same immediate clock gate 10871 (hold-buffered 311), different 3935 (hold-buffered 3022)

A hop between flops behind two different functional clock gates crosses between subtrees whose arrivals differ by up to the 80 to 150 ps of skew within a group, so three quarters of them needed buffers. The stitch of commit 8dc270d therefore sweeps each strip one gate's flops at a time. On the r05 placement the new order changes gate 461 times in the 16 chains, with the chain lengths unchanged (958 to 964 flops).

Run r06 (flow 8dc270d) carries all three changes.

Not reached in r05: detailed route, fill, GDS, extraction and the whole sign-off run, and with them hold and setup on extracted parasitics, IR, power, DRC and LVS.
