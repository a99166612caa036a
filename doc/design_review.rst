SMW design review
=================

The plan was reviewed against the requirements before design work began. Concrete cases were worked through it step by step, its budgets were recomputed, and only faults that could be shown with a failing case were kept. Findings R1 to R13 come from the first review and S1 to S6 from a second review of the revised plan. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the bench or flow run that covers it. Entries marked "planned" have no covering run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R1
     - high
     - Ranges grew only when a line was allocated at C4, so a vector still in the ingress, the FIFO or C0 to C3 was invisible. A vector to line 0x40 accepted in cycle 0 and a load over 0x40 announced in cycle 1 gave a release in cycle 3 and an allocation in cycle 5. A queued vector that reached C4 after its stream's lines had been closed by a hold allocated a new copy that the hold did not cover.
     - The iterator sits in the ingress and the range widens at C1 on acceptance. A hold first waits until the stream has merged every vector accepted before the announcement, and only then closes its lines. A load is ordered after every store accepted in an earlier cycle.
     - Hazard bench run with a load one cycle after a store to the same line, with the engine idle and with the stream's FIFO full; the release must follow the line's B (passes). Murphi lifecycle model, whose broken variant of this rule fails.
   * - R2
     - high
     - The range cleared when no line of the stream was waiting for B, while open lines still held data. With ten 32-byte vectors from 0x1000, the B of line 0x40 cleared the range while 0x41 to 0x44 were still open, and a load over them was released at once.
     - The range clears only when the stream has no vector waiting to be merged, no open line and no line waiting for B.
     - Hazard bench run of that sequence, announced 40 cycles after the first B (passes). Murphi lifecycle model, whose broken variant of this rule fails.
   * - R3
     - medium
     - One 64-byte beat a fabric cycle is 0.755 lines a core cycle. Vectors that share no line (a stride of 64 bytes or more) close a line each and hold throughput to 75.5%. The power workload also has to keep the drain busy while it measures throughput.
     - The throughput claim holds while lines close no faster than 0.755 a core cycle. That bound of the 512-bit port is stated in the SMW interface. The workload closes about 0.7 lines a cycle.
     - Workload bench run: ``throughput_pct`` 100.0 with the drain busy 90.4% of fabric cycles. Straddle bench run: the sparse-stride rate is 0.754 lines a core cycle against a drain rate of 0.754.
   * - R4
     - medium
     - With every hold slot busy, a load that overlapped nothing waited 33 cycles for a slot, and three releases in one cycle pushed a fresh decision out to cycle 5.
     - Decisions need no slot, because there is a hold entry for each of the 16 IDs. Decisions take the response port ahead of releases.
     - Hazard bench run with 16 held loads and a fresh announcement, and with releases falling due together: ``hazard_decision_cycles`` 3.
   * - R5
     - high
     - A core reset alone left the drain's per-stream lists in place, so an old B freed a line that a new stream had opened. A fabric reset alone dropped 46 lines whose retire never came, which leaked the lines and held hazards forever.
     - Either reset resets the whole engine. A reset that starts in the core first lets the drain finish its AXI writes and take every B, and the core stays in reset until that is done.
     - Resets and sweep bench runs, with each reset alone in mid-traffic with writes outstanding, both together, at the minimum length, after random traffic, in each cycle of a transfer between clocks, and with an access in the first cycle after each reset (pass).
   * - R6
     - medium
     - With synchronous register resets, ``res_ready`` and ``m_axi_awvalid`` were still high at the first edge of a reset, so a transfer was accepted and then lost.
     - Ready and valid outputs are gated at the port by the asynchronously asserted reset of their own domain, and the SDC bounds those paths. S3 changes how the fabric reset acts on the core outputs.
     - Resets bench run with a reset asserted 0.3 ns before an edge while a transfer is offered (passes). Four-state Icarus run (passes, and fails with the reset withheld).
   * - R7
     - high
     - The fakeregfile Liberty charges 1.345 pJ on each clock edge, about 75 mW for 14 macros against 19 mW by the specification's count, so sign-off IR would read about 5.7% on a grid sized for the requirement.
     - A committed script makes a run-time copy of the view with enable-conditioned power at the specification's figures. The flow, sign-off and the IR scripts read it.
     - Sign-off power on the routed r07 database with the bench workload's activity at TT: 58.9 mW in all, of which the 14 macros draw 13.4 mW against about 19 mW by the specification's count (``runs/r07_route_and_signoff.rst``). Power and IR through the macros remain estimates.
   * - R8
     - high
     - Holding each mode to 2.4% of its own power is looser than 3% at 1.25 times the larger mode's power. Shift at 8 mW reading 1.2% would pass, yet reads 7.7% when scaled to a 51 mW peak.
     - Each mode is held to 2.4% x its power / peak. The sign-off configuration tightens ``ir_drop_pct`` once both powers are measured.
     - Both powers measured on r07: func 58.9 mW (sign-off, the peak), shift 11.2 mW (own script). Func is the peak, so sign-off's 2.4% stands unchanged for it; shift is held to 0.457% by the own script. Both modes fail their limits on r07 (func 2.72% and 3.01%, shift 0.458% and 0.562%) and are listed open. The drop was read by level: the bumps (five VDD and four VSS where the plan has six of each), M2 rails fed from one side where pdngen had dropped 92 VSS stacks at a macro halo, and M1 at the keep-out edge. With six bumps a rail, wider M8 and M9 straps and M5 at 3.6 um, r07's database rebuilt with the new grid reads 1.44% and 1.37% in func at sign-off and 0.323% and 0.298% in shift (trial, not yet a flow run). The shift IR script fails on its committed single-bump input. On r08 (routed, sign-off's run): func 53.4 mW with 1.82% and 1.28% (pass), shift 10.7 mW with 0.627% on VDD against 0.480% (open) and 0.254% on VSS. The r08 drop was read by instance and layer (runs/r08_shift_ir_analysis.rst): all of shift's excess sat in the row that only touches the keep-out, whose VDD rail the keep-out's obstructions had cut, and M1 took 16.8 of its 27.4 mV at 66.7 mW. Such rows are now split; on a rebuilt grid of r08's database shift VDD reads 0.280%. Run r09 is the first flow run with the change.
   * - R9
     - medium
     - Groups within 10% allow 3,128 against 2,872 flops, whose chains are 782 and 718, 8.9% apart against the 5% chain rule. Assignment by stream leaves a group 17% short at three streams.
     - Groups within 4% in scan flops on the synthesized netlist, assigned by bit position within wide registers.
     - Chain and group balance script: groups 0.5% to 0.72% apart at ``NUM_STREAMS`` 3 to 6 by synthesis, chains 0.6% apart on the placed design, in CI.
   * - R10
     - medium
     - A scanned first synchronizer stage followed by a lockup latch, or at the end of a chain, drives something besides the next stage, so the crossing check fails after layout.
     - Every synchronizer stage but the last stays out of the chains.
     - The chain script lists the 31 unscanned flops with their reasons. Sign-off crossing check on the placed database of the frozen RTL and on the routed database of r07: every crossing listed and of its scheme.
   * - R11
     - medium
     - Test-only logic (the phase logic and the ``scan_en`` terms) changes nothing while the bench holds ``scan_en`` at 0, so its mutants survive and use up the allowance of missed mutants.
     - The stagger acts only through the test enables of the group gates, which the mutant check sets aside. The SRAM enables carry no ``scan_en`` term. The mutant draw is not changed.
     - Sign-off mutants on the frozen RTL: 30 of 30 and 19 of 20 caught. The straddle high-line survivor is proved equivalent (``make formal``). The mutant that lets the core side leave reset before the cleared acknowledgement has come back, about five core cycles early while the core ends of both queues are still in reset, is caught by the resets and sweep runs. After a core reset alone the bench requires ``res_ready`` and ``lhz_ready`` to stay low for at least 4 core and 2 fabric cycles from the later of the release and the last AXI handshake, which is the shortest time that the specification's reset handshake allows. Scan shift simulation through all 16 chains, checking that group g shifts only on its edges, on the placed and tree databases of r05 and on the final netlist of r07 (passes).
   * - R12
     - medium
     - Utilization counts tap cells (about 8,700 of them, 255 um2), so a die sized from cells and macros alone reads 55.0%, not 54%.
     - Taps are counted in the sizing.
     - Floorplan check in CI: 53.7% with taps and macros on the placed design of the frozen RTL (r05). The check holds 54% within one point on the placed design, as at freeze, and only reports the figure on a final database, which r07 read as 57.6% with the tree and hold buffers.
   * - R13
     - medium
     - The locked cell limit of 100,000 lets a 90,000-cell synthesis pass the size check.
     - No change. Synthesis settings alone move the count by up to 1.8 times, so the limit is a ceiling at twice the estimate. The count is steered to about 50,000 with ``NUM_STREAMS`` and tracked in the README, and the die-area goal joins at RTL freeze.
     - First synthesis count in the run records: 76,307 cells, four streams kept (75,683 on the frozen RTL).
   * - S1
     - high
     - A store accepted on the result port could wait in the ingress skid buffer while C1 stalled on a full FIFO. Its range had not yet grown, so a load announced in the next cycle was released past it.
     - ``res_ready`` is high only when every FIFO has room for every packet ahead of the FIFO write, so C1 never stalls and an accepted vector reaches its range at a fixed cycle.
     - Hazard bench run with a load announced after a vector accepted behind a full FIFO (passes). Murphi pipeline model, whose broken variant of this rule fails.
   * - S2
     - high
     - During a core reset alone, the drain sent W for every accepted AW but dropped a write whose W had been taken before its AW. The slave was left with an orphan W beat.
     - The drain completes both channels of every write started on either channel and takes every B before it goes idle.
     - Resets bench run with a core reset while the slave takes W ahead of AW (passes).
   * - S3
     - medium
     - The fabric reset, asserted asynchronously into the core, changed the core-clock handshake outputs at any point of a core cycle. Near an edge the core could then see a transfer that the engine did not take.
     - The assertion of ``fabric_rst_n`` is synchronized to ``core_clk`` as well, and that synchronized signal resets the core side and gates its outputs.
     - Sweep bench run with resets started at successive phases while transfers are offered (passes). Sign-off crossing check on the placed database: the fabric reset into the core is recognized as a synchronizer. The same check passes on the routed database of r07.
   * - S4
     - high
     - The two phase counters, one on each pin clock, could leave reset on different edges, and no phase was defined at the block boundary. The two domains could then shift different groups on the same edge.
     - ``scan_phase[1:0]`` is an input from the test controller, registered on each pin's clock and timed against ``scan_clk`` in shift mode.
     - Scan shift simulation through all 16 chains of the placed and the tree database of r05 (passes). Shift timing of the r05 placement with the shift constraints: +749.6 ps setup. On r07: the shift simulation through all 16 chains of the final netlist passes; sign-off's shift timing meets setup and misses hold and removal (listed open). On r08: the shift simulation through all 16 chains of the final netlist passes; sign-off's shift timing meets setup (+117.7 ps at SS) and removal, and misses hold on one scan input path, scan_in[8] to its first flop, by 8.8 ps at SS (listed open).
   * - S5
     - medium
     - With an announcement in each cycle, decisions took all the response slots, and a held load whose release had fallen due was never answered.
     - A release that has waited drops ``lhz_ready`` for one cycle, which frees a response slot for it.
     - Hazard bench run with an announcement every cycle while a hold falls due (passes). Murphi pipeline model, whose broken variant of this rule fails.
   * - S6
     - medium
     - ``throughput_pct`` counted from the first acceptance, so the cycles in which vectors were only queued in the FIFOs were credited and a merge rate below one vector a cycle could read 100.
     - Both counts start once the FIFOs have filled, and the result port stays valid up to the last acceptance.
     - Workload bench run, which fails when its measurement window never opens.

Release 1.2: release order
--------------------------

A functional probe of release 1.1 against the SMW interface, with a bench of its own, found P1 and left P2 open. The change that release 1.2 makes to the hazard unit (an order matrix and a new ``lhz_ready`` rule) was then reviewed the same way, from the requirements, the interface and the change alone, in the reviewer's own Verilator bench of the hazard unit with 300 random runs of 20,000 edges and directed cases. Its findings are E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - P1
     - high
     - Four IDs held on line 0x40 behind one B, IDs 4 to 15 announced one a cycle on other lines: the releases came at c157, c162, c167 and c172 after the B at c144, so ID 3 waited 19 cycles against 4 + 3. Release 1.1 had one release register and one drop flag, so each waiting release met a new run of decisions.
     - Order matrix (one flop for each pair of entries) and a ``lhz_ready`` rule that drops the port while waiting releases outnumber the free response cycles, so k waiting releases get k slots in turn. The interface states the rule and the bound exactly.
     - hazard_burst bench run, bursts 0 to 2: 2 and 4 IDs due together and two groups due at different edges, each with an idle reference and with an announcement every cycle (passes on release 1.2, fails on release 1.1). The sign-off fault that restores release 1.1's hazard unit.
   * - P2
     - open, now settled
     - After ``core_rst_n`` falls the drain keeps running until the request passes its synchronizer, so it may start the write of a line closed before the reset. The bench saw AW and W raised up to the fourth fabric edge after the fall in 33 of 88 placed resets, with every such write completed and its B taken before the engine left reset.
     - Meant: a raised ``m_axi_awvalid`` must stay high until it is taken, so the drain cannot withdraw such a write. "Resets" of the SMW interface now states the window (counted as in C1) and that every started write completes before the engine leaves reset.
     - reset_drain bench run: 88 core resets 2 to 12 core edges after a flush at 8 points of the cycle. It fails on a write started after the third fabric edge after the first core edge in reset (see C1) or on a line written after the reset.
   * - E1
     - high
     - Announcements every cycle but one gap at edge 37, and a release due at 40 with none ahead: it was sent at 45 against 44. The free-slot count took edge 40 as free, but a release that falls due at 40 is only loaded there and can be sent at 41 at the earliest. 7,322 of 2.68 million releases were one edge late.
     - Edge e counts as free only when the response register already holds a release. The interface's free-edge list says so.
     - hazard_burst burst 3: one release with the only idle transfer edge at due - 3 (fails on the unit before the fix with "load 7 released 5 edges after falling due"). Burst 4 places the same gap with two releases due and does not tell the two units apart.
   * - E2
     - medium
     - The rule depends on the edge at which a release falls due, which no port shows exactly: it follows merge progress and B responses through the retire queue's synchronizer.
     - The interface gives the rule on the unit's state, with the idle-port rule as the way to see the due edge, and says that a testbench checks it exactly where it knows that edge and as bounds elsewhere.
     - The bench's rule check in every run: exact in the bursts, where an idle reference gives the due edge, and as bounds elsewhere.
   * - E3
     - low
     - ID 7 waiting behind 10 and 13, announced again at edge 45: at 46 the first pipeline stage cleared entry 7 while the response register loaded it as the oldest, and at 47 the release was cancelled, so edge 47 carried nothing. The drop edge was 46 or 47 depending on state.
     - An entry that the first pipeline stage clears is not loaded, so the old release is always dropped at the edge after the transfer.
     - hazard_burst bursts 3 and 4, ten runs that announce a waiting ID again one edge before, at and after it falls due, on a quiet and a busy port. They pass on release 1.2, and also on the unit before the fix: the lost response edge is not seen at the ports in these cases. Listed as a weakness of the bench.
   * - E4
     - low
     - The path from the entry flops to ``lhz_ready`` passes the entry-done gates (about 50 loads), a popcount of 17 and the compare, 15 levels in a rough unsized mapping (1,154 ps against 887 ps).
     - Placed and repaired in the ECO with the rest of the patch. The ECO's figures are in its run record.
     - The ECO's sign-off (slack in both modes at every corner).
   * - E5
     - low
     - The interface said that a release waited about 4 cycles more for each release ahead of it in release 1.1. The frozen unit sends four releases due at edge 40 at 45, 50, 55 and 60, 5 apart.
     - The interface now says 5.
     - None needed (text).

The review also found correct: decisions three edges after their transfer, the order after an entry is released and held again, a defined value in every order flop two edges into reset, a re-announced ID at every pipeline stage, no deadlock, and no starvation of announcements, which each need an earlier release. It did not check the unit inside the engine, the crossings, gate-level simulation or the scan shift of the new flops, and it gave no formal proof of the bound.

Release 1.2: other clock pairs
------------------------------

Release 1.1's bench ran at the rated clocks only. Release 1.2's bench takes the fabric period as well as the core period, and its runs at other legal pairs found one false statement of the interface (C1). The other failures at those pairs were the bench's own assumptions about the rated clocks and are fixed in the bench (``runs/bench_clock_pairs.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - C1
     - low
     - At 1.8 ns core against 1.25 ns fabric, a core reset let the drain raise AW at the fifth fabric edge after ``core_rst_n`` fell, against the interface's fourth. The drain request is set at the first core edge after the fall and then crosses a two-stage synchronizer on ``fabric_clk``, so the window counts from that core edge.
     - Text. "Resets" of the SMW interface now counts the window from the first core edge in reset (up to its third fabric edge), which is the fourth after the fall only while ``core_clk`` is the faster clock. The RTL is unchanged and release 1.1 behaves the same.
     - The check of every bench run, which counts from the first core edge in reset. The sign-off's bench also runs resets at 2.45/1.25 ns. With the bound one edge lower, reset_drain fails at the rated clocks and resets at 1.8/1.25.

Checked and found sound
-----------------------

These parts of the plan were worked through and no failing case was found:

* the timing of the FIFO macros and the one-cycle merge loop
* the straddle split and its second allocation
* mask handling and ``m_axi_wstrb``
* the drain reading a line at least 2.5 ns after its close, against its last write 1.9 ns after the close
* line reuse after B, and same-stream order through AWID
* flush completion
* the free-pool, close-queue and all-lines-out conditions, without deadlock
* shift timing at 2.5 ns, which is never optimistic
* the area estimate of about 12,700 flops and 37,300 gates
* pin counts against the edges (330 west, 646 east, and 87 north before ``scan_phase`` added two)
* core timing of the macro read, the merge loop and the rotator broadcast
* port budgets, with no path from an input to an output
* hold buffers near 4% and SLVT within 25% of instances
* the locked clocks, port budgets, ``max_delay_ns``, top routing layer and aspect
