Run r05: hold pick ahead, pool write and iterator load
=======================================================

Run r05 is the flow at 8 threads on RTL commit 3d7e0e2, through detailed placement. It follows r04, whose worst paths were read from the placement before legalization (``3_4_place_resized.odb``), since r04 itself was stopped before it wrote its final database.

Cause
-----

In r04 three groups of paths missed, all on the core clock:

=============================================================== ========= ==========
Group (r04, before legalization)                                Endpoints Worst (ps)
=============================================================== ========= ==========
``u_merge`` control to ``u_merge`` control (closed counts)      139       -63.7
``u_merge`` control to ``u_scheduler`` hold register            644       -53.5
``u_ingress`` descriptor to iterator state                      11        -42.7
``u_scheduler`` hold register to ``u_merge`` free pool          346       -26.4
=============================================================== ========= ==========

The first two start at ``hold_ack_q``. The hold close was picked in the deciding cycle from the registered request, the registered acknowledge and the close-queue room, and the pick then blocked the vector decision. About 500 ps of the period went before ``act_vec`` was known, and ``vec_ready`` still had to fan out to about 1,000 flops of the scheduler's hold register::

    u_merge.g_control[3].part_q[445]$_SDFFE_PP0P_/D   885.5   949.1   -63.7 (VIOLATED)
    u_scheduler.g_slice[0].hold_part_q[125]$_DFFE_PP_/D  883.5   937.0   -53.5 (VIOLATED)

The free-pool write enable waited for the window compare, because a retire that bypasses the pool into the head must not be written. The descriptor load decremented each 16-bit count and tested the result for zero before the level select.

Fix
---

* The hold pick is made one cycle ahead and registered. Its inputs are the unregistered request from the hazard unit, the current pick (which is the next cycle's acknowledge) and the next close-queue count, so the pick, the acknowledge and the room rule are the same cycle by cycle as before.
* Every retire writes the free-pool entry at the write pointer. A bypass happens only with the pool empty, so the entry it writes is never read before the next push overwrites it.
* The ingress gives each iterator a count-of-one flag, which equals a decremented count of zero.

The bench gave the same figures before and after (throughput_pct 100, hazard_decision_cycles 3), and the mutant check the same result (30 of 30, 18 of 20 control, the same two survivors).

Result
------

============================ ================= =================
Figure                       r04               r05
============================ ================= =================
core WNS (ps)                -71.1             -41.7
core TNS (ns)                -31.1             -0.12
core failing endpoints       about 1,150       6
fabric WNS (ps)              not read          +42.0
hold, ideal clocks (ps)      not read          -13.4 (663 endpoints, before the tree)
cells after placement        not read          81,240 standard cells, 14 macros
standard-cell area (um2)     not read          11,707.5
============================ ================= =================

The six remaining endpoints are three iterator paths in ``u_ingress`` (the level-carry select of a step), one from ``c0_vector_q`` and two from the ``evt_ready`` input into the event counter. The worst::

    u_ingress.g_stream[3].u_iterator.g_slice[3].part_q[412]$_DFFE_PP_/D  891.7  933.4  -41.7 (VIOLATED)

Core WNS is now within the first-pass aim of -47 ps (5% of the period) and fabric within -62 ps. Shift mode, read with ``constraints/smw_shift.sdc`` on this placement after the reset paths were bounded to one ``scan_clk`` period (commit ff38571), has +749.6 ps of setup and +9.5 ps of hold with ideal clocks. The shift hold figure is before the tree and says little.
