Tree-stage trials for r10: clock-pin slew and shift input hold
=============================================================

These trials ran the tree stage on r09's placed database (RTL 3d7e0e2) to fix the two misses that r09 left beside sign-off's shift hold: the own clock-slew check (127 tree pins over 55 ps at SS) and the shift input hold paths. No trial was routed. The figures are OpenSTA's at SS in the functional constraints, on placement parasitics read in a fresh session with the platform's clock wire resistance (51 ohm/um), over every pin of the tree (buffers, gates, clock pins of registers and macros, drivers and loads).

Why r09's tree stage missed the slew
------------------------------------

The split of slow clock nets ran at the tree stage on estimates made with `set_wire_rc -clock -layer M5`, which is what the tree builder and the mode sessions use. That estimate is optimistic for the routed tree. The same pins read on r09's tree database with the platform's clock resistance came within 8% of the final extraction for nine pins in ten (median +2%), and showed 115 pins over 55 ps, where the split, on its own estimate, had left seven nets over its target. The classes on the final layout:

- each of the four core group gates (ICGx1) drove a split buffer 35 um away, 122 to 132 ps at GCLK. The split had hung a child buffer on the gate's own net, which only added load, round after round;
- 41 of the 75 input pins over 55 ps (func, SS) were buffer inputs, which the split counted at half their edge;
- the ingress slice gates' clock pins at 80 and 97 ps, after the balance had moved them up the tree, where no split followed;
- macro clock pins (25 fF) up to 83 ps, which the split did not count, and register pins estimated at 53 ps that read 56 to 59 ps routed;
- the core_clk port pin at 68 ps, from the driving cell into two far loads.

Changes (flow/clock_slew.tcl, flow/cts_repair.tcl, flow/cts_balance.tcl)
---------------------------------------------------------------------------

- The split judges clock wires at the platform's resistance, with a target of 50 ps (the check's 55 ps less the 8%), and the M5 setting is restored after it.
- Every pin of the tree counts at its own edge, the driver's pin too.
- A clock gate or a port that drives a slow net gets a BUFx12 beside it for its loads more than 5 um away.
- A buffer weaker than BUFx12 is made a BUFx12, except balance and delay buffers, whose size is their delay.
- A new buffer more than 30 um from its own driver is placed halfway, as a repeater. Placed at the loads, its input wire was as slow as the net that it split, and the slow net moved one level up the tree each round.
- Ten rounds, and a second pass after the group and port balance.
- The group balance's first buffer, which drives the group's tree, is a BUFx12.

Trials
------

The trials after the first are the tree stage without the flow's timing repair, which leaves the tree as it is::

    tree                                       pins over 55 ps (over 50)   worst
    r09 (flow of 12c64b0)                      115 (199)                    154.1 ps
    a  first version, whole tree stage          57 (79)                     164.1 ps
    b  + weak buffers made BUFx12               66 (94)                     171.6 ps
    c  + split on the platform's resistance      8 (12)                     163.0 ps
    d  + driver pins count, half-split           1 (3)                      178.0 ps
    e  + repeaters, ten rounds, balance BUFx12   1 (1)                      117.9 ps (commit cb79c82)

The tree stage of commit cb79c82 with the flow's repair (74 min at 3 threads, on r09's placement) gave the same tree as e: one pin over 55 ps, the rest at 49.7 ps or less, and the flow's repair ended at -0.61 ps of setup (TNS -0.95 ps) and +6.2 ps of hold in the flow constraints, against +0.53 and +6.3 ps for r09's tree.

In d and e the one pin left is the input of a buffer made in the last round on the balance chain of the fabric group 3 gate, whose tree lies far from the gate. Within the tree stage's own session some new buffers read slews that a fresh session does not confirm (0 ps at an input, or 72 ps at a macro pin that its BUFx12 drives at 24 ps), which is why every figure here is from a fresh session. The split added 198 buffers, resizes and moves in d.

Shift input hold
----------------

r09's sign-off missed shift hold at FF on three input paths (m_axi_bid[0], m_axi_awready into u_line_store.mask's read enable, fabric_rst_n into its reset synchronizer), by up to 7.4 ps. Commit 612922a gave every register that an input reaches within 30 ps 20 ps more hold uncertainty in the shift repair. The release run's tree stage, which carries it, shows the cost: its shift repair at FF took 909 hold buffers, and core_rst_n to evt_valid (a port-to-port path with 425 ps of the 2.5 ns) went from +16.3 ps to -24.0 ps of shift setup at SS in the flow's mode session. The shift session at FF sees no setup problem there (167.6 ps).

The repair now gives the inputs themselves the margin, as a minimum input delay 20 ps earlier for the repair alone, which also covers the macro read enable, and keeps 185 ps of setup slack at FF in shift. Port-to-port paths take about 1.7 times as long at SS as at FF, so 185 ps at FF leaves about 20 ps at SS. On r09's tree (sessions of `flow/mode_timing.tcl`)::

    shift repair at FF                 hold buffers   shift FF hold after   shift SS setup after
    r09 (10 ps margin)                 186            +10.0 ps             +14.1 ps
    release tree, 612922a              909            +10.0 ps             -24.0 ps (core_rst_n to evt_valid)
    inputs -20 ps, no setup margin     638            +10.0 ps             not run
    inputs -20 ps, 185 ps at FF        638            +10.0 ps             +22.6 ps

The mode sessions after that tree, with the input margin and the 185 ps setup margin at FF::

    func  FF  hold +6.2 -> +10.0 ps                  func  SS  setup -56.3 -> +0.3 ps (19 endpoints), hold +20.1 ps
    shift FF  hold -52.7 -> +10.0 ps (37 endpoints;   shift SS  setup +13.9 -> +10.7 ps, hold +20.1 ps
              352 inputs with the margin)
    last reads at FF: func and shift hold +1.5 ps (u_drain.macro_valid_q to u_line_store.mask ren_in), every
    input class +25.7 ps or more; 6,247 hold buffers in the three repairs (r09: 6,537 at the end of the flow)

Global route of that tree (3 threads, 800,995 um of wire) and the four mode reports on parasitics estimated from the global routes, as the flow's grt target makes them::

    func  SS  setup -9.6 ps (7 endpoints, u_scheduler to u_merge), hold +27.0 ps
    func  FF  setup +166.7 ps, hold +10.0 ps
    shift SS  setup +16.8 ps (core_rst_n to evt_valid), hold +27.0 ps
    shift FF  setup +197.6 ps, hold +10.0 ps (every input class at +10 ps or more)
    r09 at the same point: func SS -5.2 ps (4 endpoints), shift SS +21.0 ps, shift FF hold -1.0 ps

On global-route parasitics 12 tree pins read over 55 ps at SS (the worst 61.4 ps, u_drain.list_slice[0]'s registers) and 70 over 50 ps. The same reading on r09's global-route database gave 130 pins over 55 ps, and r09's final extraction read 6% below it at the median (90% of pins within 1% to 11% below), so a few register leaves may still end over 55 ps after routing.

What is not known yet
---------------------

The new tree has not been routed. Its skew between groups and the port registers' distance from the mean must be read again after the route, since the gate buffers and repeaters add latency unevenly.
