Release 1.0
===========

Release 1.0 is commit eb285f0: RTL 3d7e0e2 and the flow, constraints and sign-off configuration of commit 612922a, whose only later changes are records and the pending list. It was built as a user builds it, from a fresh clone with ``build/`` linked to a folder that had started empty, by ``make signoff`` and then ``signoff run signoff/smw.toml --release``. The block is not signed off.

How it was run
--------------

The first attempt, a clone of 612922a, had finished synthesis and the floorplan when the previous session ended. This session's clone of eb285f0 kept the same folder, so ``make signoff`` reused synthesis and the floorplan by their content stamps (the inputs are the same files) and built everything from placement on. The flow ran at 8 threads and the detailed route at 12, alone on the machine but for tree-stage trials at 1 to 3 threads (see the r10 trial record).

================= ========== ======================================================
stage             time       result
================= ========== ======================================================
placement         21 min     54.0% utilization on the placed design
tree and modes    50 min     shift repair at FF with the register margin of
                             612922a: 909 hold buffers
global route      19 min     no overflow, 799,909 um of wire
detailed route    2 h 50 min 26,847, 2,633, 1,616, 34, 5, 5 and 0 violations in
                             seven passes; peak 34.9 GB
final stage       25 min     threshold-swap ECO, 90 cells to SLVT for func setup
                             and 9 for shift setup
================= ========== ======================================================

Sign-off
--------

``make signoff`` ran the whole sign-off (4 jobs, 51 min) and then the own checks and the hand-off views; ``signoff run signoff/smw.toml --release`` (6 jobs, 45 min) was started on the same final database once the final stage had ended, beside the make's own run, and gave the same results::

    SIGNOFF FAIL smw (not signed off): 27 passed; failed: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

The make's run, which reads ``signoff/pending``, reported slack as OPEN and electrical as FAIL. The release bars fail any open item.

======================== =========================================================== ==========================
item                     release 1.0                                                 r09
======================== =========================================================== ==========================
setup/func/SS            -5.8 ps, 1 of 32,858 endpoints (u_ingress.g_slice[0]        +2.1 ps
                         to an iterator register of stream 3)
hold/shift/FF            -7.2 ps, m_axi_awready to u_line_store.mask ren_in          -7.4 ps (m_axi_bid[0]),
                                                                                     -6.6 ps (read enable)
removal/shift/FF         +1.5 ps (fabric_rst_n)                                      -7.1 ps
output_setup/shift/SS    +75.4 ps (core_rst_n to evt_valid)                          +41.6 ps
slew/func and shift/FF   0.331 ns on 19 pins of one net (limit 0.32 ns)              0.303 ns
ir                       VDD 1.39%, VSS 1.18%                                        1.40%, 1.18%
power                    53.8 mW                                                     53.7 mW
clocks                   53.6 ps at TT; port skew 19.7 ps (core), 34.8 ps (fabric)   54.4 ps; 19.9, 33.4 ps
cells                    85,563 placed, 7,303 hold buffers (4.22% of cell area)      84,836; 6,537 (3.79%)
======================== =========================================================== ==========================

Routing (0 of 86,376 nets open, no short), DRC on the drawn windows, LVS, rtl (22 of 49,388 compare points by random cycles), equiv, gatesim, mutants (30 of 30 and 19 of 20), crossings, sdc, constrained, exceptions, goals and record passed.

Findings
--------

These were not in the README before the run:

- The register margin of 612922a cost shift setup: its repair at FF took 909 hold buffers, and core_rst_n to evt_valid went to -24.0 ps at SS in the flow's mode session. Only the final ECO, by 9 cells to SLVT, brought it back to +75.4 ps. The repair now keeps 185 ps of setup slack at FF in shift (commit dd3c741).
- The margin did not cover the line store's read enable, as expected, and it is the shift miss left (-7.2 ps).
- A new func setup miss of -5.8 ps on one ingress-to-iterator path: the ECO swapped 90 cells and had none left on that path.
- Signal slew at FF on the 88-load net of a placement buffer (BUFx10), 0.331 ns. The net's slew is nearly the same at every corner (0.317 ns at SS), so its wire dominates. On the release's global-route database with global-route parasitics the same load pin reads 0.228 ns at SS (driver 0.113 ns, 18.9 fF of wire), 28% below the extraction, so the repair at global route, with its 15% margin, saw nothing to fix. The final ECO only swaps threshold flavours and cannot split a net.
- The release run took 45 minutes at 6 jobs and the make's run 51 minutes at its default of 4, against 36 for r09's whole run at 8 jobs.

Own checks
----------

The SLVT share (7.08%, 6,057 of 85,563 instances), hold-buffer area (4.22%, 7,303 buffers), chain and group balance, floorplan (54.0% placed), shift IR (VDD 0.274%, VSS 0.248% against 0.479% at 10.7 mW), the scan shift simulation through all 16 chains and the clock-tree report (group means within 7.1 ps on core_clk and 15.5 ps on fabric_clk at SS) pass, and every check failed on its bad input. The clock-slew check fails: 132 tree pins over 55 ps at SS and 18 at FF, worst 132.5 ps at the input of a split buffer behind a core group gate, the same tree as r09's (127 pins).

Hand-off
--------

``make handoff``, run by ``make signoff`` after the own checks, built every view in ``build/handoff/`` from the release database: GDS, the netlist with and without physical cells, SPEF at SS, TT and FF, the func and shift SDC as signed off, the LEF abstract (1,065 signal pins: 330 west, 89 north, 646 east), Liberty models of both modes at SS, TT and FF, one session each, the per-mode IR maps and the bump map. The view check passed and failed on its bad input (a model without fabric_clk). ``make signoff`` then exited with the sign-off run's status, 1. The IR maps are committed as ``runs/release_1.0_ir_*.png``.

Record
------

The release run's record check passed against r09's figures. A release run with ``--record`` is refused ("CI and releases compare figures with the record"), so the record was renewed afterwards by a whole sign-off run of its own on the release database (``signoff run signoff/smw.toml --record -j 12``, 32 min), which gave the same verdict (26 passed; electrical failed, slack open against the pending list). ``runs/signoff.csv`` now holds release 1.0's figures: setup slack -5.752 ps, hold slack -7.181 ps, 53.80 mW, 12,624.9 um2 of cells and 640,660 um of wire.
