Release 1.2: release run
========================

Release 1.2 is release 1.1's database with the release-order ECO (``runs/eco1_release_order.rst``). Its release run is ``make signoff`` in a fresh clone with ``build/`` linked to a new, empty folder, then ``signoff run --release`` on ``signoff/smw_eco1.toml`` and on ``signoff/smw.toml``. The run spans more than one session: where a session stops, ``make signoff`` is started again in the same clone and build, and the content stamps let it go on from the stage that was cut off. This record says at which commit each stage was made.

The machine that held the earlier attempts' builds was replaced, so this run started again from nothing: a fresh clone of e2b7703 at 14:30 UTC on 2026-12-29, 15 cores and 47 GB, ``build/`` linked to an empty folder. The flow runs at the Makefile's 8 threads and its detailed route at 12; the ECO's placement and global route at 8 and its detailed route at 14, alone on the machine.

Stages
------

``make sram_libs eco_src`` first, then ``make final`` (release 1.1's database) with ``make eco_synth`` (the patched RTL's synthesis) beside it; the next ``make signoff`` finds both up to date.

=========================== ======= =========== =========== ===================================================
stage                       commit  started     time        result
=========================== ======= =========== =========== ===================================================
ECO synthesis               e2b7703 14:31       4 min       ``eco1/1_2_yosys.v``
synthesis                   e2b7703 14:30       5 min
floorplan                   e2b7703 14:35       3 min
placement                   e2b7703 14:38       18 min
tree and mode sessions      e2b7703 14:56       45 min      38 min for the tree and its repair
global route                e2b7703 15:41       53 min      no overflow
detailed route              e2b7703 16:34       2 h 7 min   26,850, 2,647, 1,415, 21 and 0 violations in five
                                                            passes; peak 34.6 GB
final stage                 e2b7703 18:41       27 min      ECO from -8.4 to +1.6 ps (1 cell to SLVT, 2 capture
                                                            leaves to RVT), one leaf over 55 ps (55.5) given
                                                            SLVT (51.9 ps)
ECO edits to global route   e2b7703 19:08       6 min       2,059 cells and 120 flops added, 152 swept; 3,006
                                                            nets routed; 3 cells added by the repair
=========================== ======= =========== =========== ===================================================

Every figure of release 1.1's database is release 1.1's (``runs/release_1.1.rst``): the router's passes, every line of the final stage's ECO log (func SS -8.4 ps before it and +1.6 ps after, FF hold +5.0 ps in both modes, shift SS +55.3 ps) and the mode reports. The ECO's log through global route repeats that of the earlier release run in ``runs/eco1_release_order.rst`` line for line (2,179 new cells ranked by slack, 1,083 placed outside the bin of their mean place, at most 24.8 um from it, the same four chain splices, 3 cells added by the repair).

Before the ECO's route, ``signoff run signoff/smw_eco1.toml --only lock,design,bench,coverage,mutants,faults`` was run in the clone at 2 jobs beside the flow::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 385 s
    PASS  faults       1 of 1 items passed, 33 s

Sign-off of release 1.1's database
----------------------------------

``make signoff_base`` (the make's own sign-off run of ``signoff/smw.toml`` at 4 jobs) ran on release 1.1's final database of this run from 19:08 to 19:56, beside the ECO's global route. It is the first whole sign-off run under the one clock-path limit of 55 ps::

    SIGNOFF PASS smw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal ``runs/signoff.csv`` (release 1.1's) and the record check passed: setup slack +1.6 ps, hold +5.0 ps, power 54.386 mW, 75,819 synthesized cells, clock-pin slew 45.9 ps at TT. Lock has nothing to compare in a clone, which is why 28 checks passed where release 1.1's run gave 29.

``make own_checks`` then ran on the same database (20:00 to 20:38) and passed, each check also failing on its bad input: SLVT share 7.64%, hold buffers 3.70%, chains and groups, floorplan, the clock-slew check (41,232 tree-pin slews a mode and corner, worst ``clkbuf_0_u_drain.payload[0].gate.clk/A`` at 53.3 ps at SS, 48.3 ps at TT and 46.2 ps at FF in both modes, against 55 ps), shift IR (VSS 0.254% against 0.478%), the scan shift simulation through all 16 chains and the clock-tree report.

What was not run
----------------

The ECO's detailed route, its final stage with ``eco/eco1_timing.tcl``, the sign-off run of ``signoff/smw_eco1.toml`` with its record, the own checks on the ECO's database, the hand-off views from it and the two ``--release`` runs were not run in this session. The ECO's route needs about 2 h 12 min at 14 threads and about 35 GB, alone on the machine, and was not started, so that the session could end between runs. ``runs/signoff.csv`` holds no figures of smw_eco1 yet, so its record check can pass only after a run with ``--record`` on the ECO's final database.

The machine was replaced before the next session, and this run's clone and build went with it, so none of the stages above is left to resume.

The ECO's rerouted nets
-----------------------

A ``make signoff`` of a28b0fa from a clean checkout, on two other machines, failed on one item (its reports are not in this repository)::

    smw_eco1:goals:nets_rerouted: 42199 (at most 6014)

The goal bounds a route of the patch's nets and those on macro pins (7% of release 1.1's 85,913 nets). ``eco/eco1_route.tcl`` takes every signal wire off and routes the whole design again, since both incremental routes stopped with DRT-1231 on pins of nets that the ECO had not touched (``runs/eco1_release_order.rst``), and the wires of about half the nets then differ from release 1.1's. The goal is kept as it stands and the item is listed in ``signoff/pending`` with its figure, so the ECO's sign-off run gives SIGNOFF OPEN at best, and release 1.2 cannot pass ``--release`` while the item stands. No run since that change has been made here.
