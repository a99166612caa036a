Release 1.1
===========

Release 1.1 is commit 8346384: RTL 3d7e0e2 and the flow, constraints and sign-off configuration of run r11 (the global-route stage of 5e8260e, signoff/pending empty since e01fc87). It was built as a user builds it, from a fresh clone with ``build/`` linked to a new, empty folder, by ``make signoff`` and then ``signoff run signoff/smw.toml --release``. The block is signed off: the release run gave SIGNOFF PASS.

How it was run
--------------

The flow ran at the Makefile's 8 threads and the detailed route at 12. The machine was otherwise idle but for trials of the scan hooks at 2 threads during placement and the tree stage (the speed-up of commit 0d02617, which is later than the release and leaves those databases unchanged).

================= ========== ======================================================
stage             time       result
================= ========== ======================================================
synthesis         4 min      1_synth.odb equal to r08's to the byte
floorplan         4 min      2_floorplan.odb equal to r09's to the byte
placement         21 min     3_place.odb equal to r09's to the byte, 54.0% placed
tree              47 min     5,614 hold buffers in the tree stage's repair
mode sessions     9 min      func SS +20.1 ps after its repair, FF hold +1.9 ps;
                             4_cts.odb equal to r10's (tree made at 3 threads)
                             to the byte
global route      41 min     no overflow; design repair twice, 37 high-fanout
                             resizes, one clock repeater; repair_timing ended at
                             -9.5 ps
detailed route    2 h 29 min 26,850, 2,647, 1,415, 21 and 0 violations in five
                             passes; peak 34.7 GB
final stage       28 min     ECO from -8.4 to +1.6 ps (1 cell to SLVT, 2 capture
                             leaves to RVT), 1 clock net and 3 signal nets mended
================= ========== ======================================================

From an empty ``build/`` to the final database the flow took 5 h 3 min. Every stage repeated r11. The database after the tree and mode sessions is r10's to the byte, although r10's was made at 3 threads and this one at 8. The global-route database differs from r11's in its bytes, but the lines of its repair log (each repair's end, the high-fanout sizing and the clock repeater), the router's count after each pass and every line of the ECO's log are r11's.

Sign-off
--------

``make signoff`` ran the whole sign-off at its default of 4 jobs, then the own checks and the hand-off views. ``signoff run signoff/smw.toml --release -j 6 --out build/signoff_runs/release`` was started on the same final database a minute after the make's own run began, and ended in 40 min::

    SIGNOFF PASS smw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check, which compares the release's figures with ``runs/signoff.csv`` (r11's), passed on all 21 items. The figures are r11's:

====================== ===============================================================
item                   release 1.1
====================== ===============================================================
setup/func/SS          +1.6 ps, u_scheduler.g_slice[3].hold_part_q[998] to
                       u_merge.g_control[2].part_q[305]
output_setup/func/SS   +61.4 ps, u_reset.fabric_pin_sync.q to res_ready
hold/func              +21.7 ps (SS), +10.9 ps (TT), +5.0 ps (FF)
output_setup/shift/SS  +55.3 ps, core_rst_n to evt_valid; registers +441.2 ps
hold/shift             +20.2 ps (SS), +5.0 ps (FF)
removal/shift          +33.2 ps (SS), +19.6 ps (TT), +14.1 ps (FF), fabric_rst_n
slew                   0.298 ns (SS), 0.263 ns (TT), 0.272 ns (FF), no pin over 0.32 ns
clocks                 clock-pin slew 45.9 ps at TT; port registers within 23.0 ps
                       (core_clk) and 32.6 ps (fabric_clk) of their means at SS
ir                     VDD 1.36%, VSS 1.19% (limit 2.4%)
power                  54.4 mW at TT on the bench workload
routing                0 of 85,911 signal nets open, no short, no rule violation
rtl                    677 outputs, 2,036 macro inputs and 15,599 of 15,621 registers
                       proved; the other 22 by 64 random runs of 20,000 cycles
mutants                30 of 30, 19 of 20 control (the survivor proved equivalent)
cells                  12,653 um2 of standard cells, 643,740 um of wire
====================== ===============================================================

DRC (the deck on 64 of the die's 320 windows, as sign-off draws them), LVS (metal traced to the cells' pins, no device extraction in ASAP7), equiv, gatesim, crossings, sdc, exceptions, constrained, macros, grid, structure, placement and goals passed as well.

Own checks and hand-off
-----------------------

The own checks of ``make signoff`` all passed on the release database: the SLVT share (7.64%, 6,502 of 85,098 instances), hold-buffer area (3.70%, 6,414 buffers, 467.6 of 12,652.9 um2), chains and groups (3,864, 3,861, 3,861 and 3,864 scan flops; chains of 965 and 966 flops), the floorplan (54.0% placed, 57.6% final, keep-out open), the clock-slew check (worst tree pin 53.3 ps at SS and 46.2 ps at FF against 55 ps), shift IR (10.8 mW; VDD 0.299%, VSS 0.254% against 0.478%), the scan shift simulation of the final netlist through all 16 chains (no mismatch) and the clock-tree report (group means within 14.6 ps on core_clk and 8.8 ps on fabric_clk at SS). Every check then failed on its bad input. ``make handoff``, run by ``make signoff`` after the own checks, built every view in ``build/handoff/`` from the release database and the make's sign-off run (verdict PASS): GDS, the netlist with and without physical cells, SPEF at SS, TT and FF, the func and shift SDC as signed off, the LEF abstract, Liberty models of both modes at SS, TT and FF (one session each, 1,067 ports in every model), the per-mode IR maps and the bump map. The view check passed and failed on its bad input. The IR maps equal r11's (``runs/r11_ir_*.png``) byte for byte, and so does the layout picture drawn from the release database (``runs/r11_final.png``), so neither was committed again. ``make signoff`` exited with 0.

Findings
--------

These were not in the README before the run:

- The tree stage does not depend on its thread count here: at 8 threads it made r10's database, which a trial had made at 3. The README's caution that a rebuilt tree might end on either side of zero setup slack did not come true.
- The later stages also repeated r11's figures, although r11 had run them from a script of its own and not through the Makefile.
- The release run at 6 jobs took 40 min, beside the make's own run at 4 jobs, which took 53 min and gave the same verdict (SIGNOFF PASS, 29 checks).

Record
------

A release run cannot renew the record (``--release --record`` is refused), and its figures equal r11's, which ``runs/signoff.csv`` already holds, so the record was left as it was. The worst path of each mode is in ``runs/release_1.1_worst_paths.txt``, made by ``scripts/worst_paths.py`` from the release run's timing reports. 
