Release 1.2: release run
========================

Release 1.2 is release 1.1's database with the release-order ECO (``runs/eco1_release_order.rst``). Its release run is ``make signoff`` in a fresh clone with ``build/`` linked to a new, empty folder, then ``signoff run --release`` on ``signoff/smw_eco1.toml`` and on ``signoff/smw.toml``. The run spans more than one session: where a session stops, ``make signoff`` is started again in the same clone and build, and the content stamps let it go on from the stage that was cut off. This record says at which commit each stage was made.

The run
-------

A fresh clone of ff28975 was started at 14:50 UTC on 2026-12-30, on a machine of 15 cores and 47 GB, with ``build/`` linked to an empty folder. The flow runs at the Makefile's 8 threads and its detailed route at 12; the ECO's placement and global route at 8 and its detailed route at 14, alone on the machine.

``make sram_libs eco_src`` first, then ``make final`` (release 1.1's database) with ``make eco_synth`` (the patched RTL's synthesis) beside it, then ``make eco_grt``; the next ``make signoff`` in the same clone and build finds these stages up to date.

=========================== ======= =========== =========== ===================================================
stage                       commit  started     time        result
=========================== ======= =========== =========== ===================================================
ECO synthesis               ff28975 14:50       4 min       ``eco1/1_2_yosys.v``
synthesis                   ff28975 14:50       5 min
floorplan                   ff28975 14:55       3 min
placement                   ff28975 14:58       19 min
tree and mode sessions      ff28975 15:17       47 min
global route                ff28975 16:04       36 min      no overflow
detailed route              ff28975 16:40       2 h 25 min  26,850, 2,647, 1,415, 21 and 0 violations in five
                                                            passes; peak 35.4 GB
final stage                 ff28975 19:05       27 min      ECO from -8.4 to +1.6 ps (1 cell to SLVT, 2 clock
                                                            leaf buffers to a slower flavour)
ECO edits to global route   ff28975 19:32       6 min       2,059 cells and 120 flops added, 152 swept; 3,006
                                                            nets routed; 3 cells added by the repair
=========================== ======= =========== =========== ===================================================

The final stage's ECO log (``flow/eco.tcl``) reads as release 1.1's (``runs/release_1.1.rst``)::

    ECO: func before slow: setup WNS -8.4 ps, TNS -28.2 ps; hold WNS 21.7 ps, TNS 0.0 ps
    ECO: func before fast: setup WNS 177.1 ps, TNS 0.0 ps; hold WNS 5.0 ps, TNS 0.0 ps
    ECO: 1 cells swapped to SLVT
    ECO: 2 clock leaf buffers given a slower flavour
    ECO: func after slow: setup WNS 1.6 ps, TNS 0.0 ps; hold WNS 21.7 ps, TNS 0.0 ps
    ECO: func after fast: setup WNS 177.1 ps, TNS 0.0 ps; hold WNS 5.0 ps, TNS 0.0 ps
    ECO: shift after slow: setup WNS 55.3 ps, TNS 0.0 ps; hold WNS 20.2 ps, TNS 0.0 ps
    ECO: shift after fast: setup WNS 218.6 ps, TNS 0.0 ps; hold WNS 5.0 ps, TNS 0.0 ps

and so do the four mode reports of the final database (func SS setup +1.6 ps, FF hold +5.0 ps in both modes, shift SS setup +55.3 ps). The ECO's log through global route (``build/eco1/eco1.log``)::

    start: 192929 instances, 85913 nets
    edits: 2059 cells and 120 flops added
    sweep: 152 cells removed
    place: 1083 of 2179 new cells placed outside the bin of their mean place, at most 24.8 um from it
    chain: 28 flops behind u_hazard.g_entry\[4\].entry_count_q\[1\]\[1\]$_DFFE_PP_, ahead of ...
    route: 3006 nets to route
    repair: 3 cells added
    done: global route

RTL and bench of the ECO
------------------------

``signoff run signoff/smw_eco1.toml --only lock,design,bench,coverage,mutants,faults`` ran in the clone at 2 jobs beside the flow, 14:57 to 15:06::

    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  bench        16 of 16 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 485 s
            note: survivor 97 (control): ../rel12_build/eco1/src/rtl/smw_merge.sv:484: u_merge.act_vec stuck at 1 in 'act_vec && !half_q', in the logic of u_merge.high_line_d
    PASS  faults       1 of 1 items passed, 43 s
    figures: bench_cycles=3442 bench_hazard_decision_cycles=3 bench_throughput_pct=100 ... bench_hazard_release_excess_cycles=0

The survivor is the straddle high-line mutant that ``make formal`` proves equivalent. Lock has nothing to compare in a clone.

Sign-off of release 1.1's database
----------------------------------

``make signoff_base`` (the make's own sign-off run of ``signoff/smw.toml`` at 4 jobs) ran on this run's release 1.1 final database from 19:32 to 20:16, beside the ECO's global route and the own checks::

    SIGNOFF PASS smw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=75819 ... cell_area_um2=12653 ... power_mw=54.386 period_ns=0.943 setup_slack_ns=0.001615 hold_slack_ns=0.005039 timed_endpoints=82809 ...
    PASS  record       21 of 21 items passed, 0 s

Its figures equal ``runs/signoff.csv`` (release 1.1's), which the record check compares. Lock has nothing to compare in a clone, which is why 28 checks passed where release 1.1's run gave 29.

Own checks on release 1.1's database
------------------------------------

The own checks ran on the same database beside the sign-off run, at 4 threads each: ``make -k -j2`` of the SLVT share, hold buffers, scan, floorplan, clock-slew, scan shift and clock-tree checks from 19:32 to 19:57, then the shift IR check and the bad inputs once sign-off's IR results were written. Lines from their logs::

    check_vt_share: PASS, SLVT 6502 of 85098 instances, 7.64% (limit 25%)
    check_hold_buffers: PASS, 6414 hold buffers, 467.58 of 12652.89 um2 standard-cell area, 3.70% (limit under 8%)
    check_scan: PASS
    utilization 54.0%: cells 11605, taps 181, macros 3745 over a core of 28786 um2
    check_floorplan: PASS
    func slow: check_clock_slew: PASS, func at slow, 41232 slews, worst clkbuf_0_u_drain.payload[0].gate.clk/A rise 53.3 against 55.0 (fabric_clk)
    func typical: check_clock_slew: PASS, func at typical, 41232 slews, worst clkbuf_0_u_drain.payload[0].gate.clk/A rise 48.3 against 55.0 (fabric_clk)
    func fast: check_clock_slew: PASS, func at fast, 41232 slews, worst clkbuf_0_u_drain.payload[0].gate.clk/A rise 46.2 against 55.0 (fabric_clk)
    shift slow: check_clock_slew: PASS, shift at slow, 41232 slews, worst clkbuf_0_u_drain.payload[0].gate.clk/A rise 53.3 against 55.0 (scan_clk)
    shift typical: check_clock_slew: PASS, shift at typical, 41232 slews, worst clkbuf_0_u_drain.payload[0].gate.clk/A rise 48.3 against 55.0 (scan_clk)
    shift fast: check_clock_slew: PASS, shift at fast, 41232 slews, worst clkbuf_0_u_drain.payload[0].gate.clk/A rise 46.2 against 55.0 (scan_clk)
    clock_report: PASS at both corners
    scan_shift: PASS

The shift IR check, started first before sign-off had written its report and failing for that (``cannot read .../report.json``), was run again after it and passed, as did every bad input (20:16 to 20:27)::

    func   VDD      54.386     9.503     1.358          2.400  PASS
    func   VSS      54.386     8.298     1.185          2.400  PASS
    shift  VDD      10.834     2.095     0.299          0.478  PASS
    shift  VSS      10.834     1.777     0.254          0.478  PASS
    shift_power_ir: PASS

These sign-off and own-check runs are outside ``make signoff``, which runs them again when it is resumed.

What is left
------------

The ECO's detailed route (``eco/eco1_route.tcl``, about 2 h 12 min at 14 threads and about 35 GB, alone on the machine), its final stage with ``eco/eco1_timing.tcl``, the sign-off run of ``signoff/smw_eco1.toml``, the own checks on the ECO's database (among them the clock-slew check of its tree against 55 ps), the hand-off views from it and the two ``--release`` runs. They were not started in this session, which had to end between runs; the next ``make signoff`` in the same clone and build goes on from the ECO's detailed route, if the machine keeps the build. ``runs/signoff.csv`` holds no figures of smw_eco1 yet, so its record check can pass only after a run with ``--record`` on the ECO's final database.

An earlier attempt
------------------

A fresh clone of e2b7703, started at 14:30 UTC on 2026-12-29, made the same stages with the same figures (the router's counts after each pass, every line of the final stage's ECO log and of the ECO's log through global route), and its sign-off run of ``signoff/smw.toml`` gave SIGNOFF PASS with 28 checks and release 1.1's figures, and every own check passed (tree pins 53.3 ps at SS). Its machine was replaced before the ECO's detailed route, and its clone and build went with it.

The ECO's rerouted nets
-----------------------

A ``make signoff`` of a28b0fa from a clean checkout, on two other machines, failed on one item (its reports are not in this repository)::

    smw_eco1:goals:nets_rerouted: 42199 (at most 6014)

The goal bounds a route of the patch's nets and those on macro pins (7% of release 1.1's 85,913 nets). ``eco/eco1_route.tcl`` takes every signal wire off and routes the whole design again, since both incremental routes stopped with DRT-1231 on pins of nets that the ECO had not touched (``runs/eco1_release_order.rst``), and the wires of about half the nets then differ from release 1.1's. The goal is kept as it stands and the item is listed in ``signoff/pending`` with its figure, so the ECO's sign-off run gives SIGNOFF OPEN at best, and release 1.2 cannot pass ``--release`` while the item stands.
