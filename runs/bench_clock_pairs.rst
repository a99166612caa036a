Bench at other clock pairs
==========================

Release 1.1's bench ran at the rated clocks only (0.943 ns core, 1.25 ns fabric). Release 1.2's bench (``eco/bench.patch``) reads ``+fabric_period_ns`` beside ``+period_ns``, and we ran its ten tests by hand on the patched RTL at nine legal pairs, seeds 1 to 3, with the binary that ``signoff run signoff/smw_eco1.toml --only bench`` builds::

  build/signoff/.../bench/obj/bench +verilator+seed+1 +test=resets +period_ns=2.45 +fabric_period_ns=1.25

Legal means a core period of 0.943 ns or more, a fabric period of 1.25 ns or more and a core period under twice the fabric period (SMW interface, "Ports"). Seeds 1 to 3 gave the same results, since the bench draws from its own generators.

Before and after
----------------

P pass, F fail, W watchdog, for seeds 1, 2 and 3. The six other tests (workload, sweep, flush, backpressure, mixed and reset_drain at the pairs not named below) passed at every pair before and after, except where a cause below names them.

============ ======== ======== ====== ============ =========
core/fabric  resets   straddle hazard hazard_burst after
============ ======== ======== ====== ============ =========
0.943/1.25   PPP      PPP      PPP    PPP          all pass
1.3/1.25     PPP      FFF      PPP    PPP          all pass
1.8/1.25     FFF      FFF      PPP    FFF          all pass
2.2/1.25     PPP      FFF      PPP    FFF          all pass
2.45/1.25    WWW      FFF      PPP    WWW          all pass
1.8/2.0      PPP      PPP      PPP    WWW          all pass
2.45/2.45    PPP      FFF      PPP    WWW          all pass
0.943/2.0    PPP      PPP      PPP    PPP          all pass
3.9/2.0      PPP      FFF      WWW    WWW          all pass
============ ======== ======== ====== ============ =========

Causes
------

One failure was the design against its interface, and it is a fault of the text (finding C1 of the design review). At 1.8/1.25 a core reset let the drain raise AW at the fifth fabric edge after ``core_rst_n`` fell::

  BENCH ERROR at 4741.568 ns: AW of write 35 raised at fabric edge 5 after core_rst_n fell, later than edge 4

The drain request is set at the first core edge after the fall and then crosses a two-stage synchronizer on ``fabric_clk``, so the window counts from that core edge. Counted that way the drain raised AW at the third fabric edge at the latest, at every pair. "Resets" of the SMW interface now says so; the RTL is unchanged.

The rest were the bench's assumptions about the rated clocks:

- straddle: each vector closes a line, so the result port stalls on the drain only while the core clock is well ahead of the fabric clock. The window now has its precondition. Where 1,800 vectors close more lines ahead of the drain than the free pool, the FIFO and the pipeline hold (128 + 64 + 8), the window must open and its rate is checked; elsewhere the log says it does not apply.
- resets at 2.45/1.25: a B hold stopped the writes of an accepted flush, so the next flush of the stream waited in the merge stage, as the interface says, and the case waited for four outstanding writes that could not come. A new hold now first waits for the flushes already accepted.
- hazard_burst: the B grant waited for a fabric edge 0.50 to 0.53 ns after a core edge, which round periods never give (a 50 ps grid at 2.45/1.25, a constant offset at 2.45/2.45). The window is widened to the grid step less 1 ps and stays 30 ps at the rated clocks. The fixed gap of three fabric cycles between two B grants was too short for the first group's releases where the core clock is slower; the second grant now also waits for the first group's size plus two core edges.
- hazard at 3.9/2.0: a wait for an eighth stall of the result port never ended once the result lane had finished. The wait now ends there, fails while the core clock is the faster one and otherwise logs that it does not apply.
- Reset lengths of 20 ns were 16 cycles at the rated fabric clock only. Every reset is now stretched to 16 cycles of the slower clock.

Bad inputs
----------

- Reset window bound set to 2 edges after the first core edge: reset_drain fails at the rated clocks (``AW of write 0 ... 3 after the first core edge, later than 2``) and resets at 1.8/1.25.
- Drain-bound window ignored when it opens: straddle fails at the rated clocks with ``drain-bound window never opened``.
- Second B grant without the added core edges: hazard_burst fails at 1.8/1.25 and 2.45/1.25 (``burst 2: load 14 still waited when the second group fell due in the reference``).
- Stall count never raised: hazard fails at the rated clocks (``record 166: the result port never stalled``) instead of ending at the watchdog.

Sign-off runs
-------------

The sign-off's design check allows at most 12 bench runs, so two of the pairs join the ten rated runs of ``signoff/smw_eco1.toml``: resets at 2.45/1.25 ns (the slowest legal core clock against the rated fabric clock, with the reset crossings and the line hand-off at its limit) and mixed at 0.943/2.0 ns. The matrix above was run by hand and is not repeated by ``make signoff``. On the ECO's netlist at global route (the spread placement), sign-off's gatesim passes 24 of 24 items, every one of the twelve runs. With the changed bench, ``signoff run signoff/smw_eco1.toml --only lock,design,bench,coverage,mutants,faults`` passes: bench 16 of 16, coverage, mutants (the one known survivor, as before) and faults, with the rated figures unchanged (throughput 100%, drain-bound rate 0.754 lines a cycle, worst release excess 0).

Not covered: the bench's stimulus changes (the wait before a B hold, the widened grant window, the stretched resets) also move timing at the rated clocks wherever they apply. The rated figures (throughput, drain-bound rate, release waits) are unchanged. The threshold of 200 lines for the drain-bound window is sufficient rather than exact, so pairs with a core period between about 0.89 and 1 times the fabric period may log the window as not applicable where it could open.
