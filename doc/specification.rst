SMW specification
=================

The store-merge write engine (SMW) sits behind the execute stage of a vector DSP core. It takes store vectors of 32 bytes from the result port, gives each the next address of its stream's affine iterator, merges the vectors into 64-byte lines in a write-combining buffer of 128 lines, and writes each closed line as one beat on a 512-bit AXI4 write master. Loads that must see those stores are announced on the load-hazard port and held until the lines that they overlap have been written back.

The engine is one flat block in ASAP7 (level ``smw``, top module ``smw_top``) of 75,683 cells before scan at four streams plus 14 two-port SRAM macros. The plan's figure of about 50,000 instances was an estimate. The first synthesis (run r01) gave 76,307 cells and the frozen RTL 75,683 (run r05), with every function of the plan and the four streams that the power workload needs, so the planned size was corrected to the synthesized count rather than the design cut to the estimate. Most of the difference lies in the flops (15,400 against the plan's 12,700): the stream FIFOs keep the address, byte enables, flush flag and tag of all 64 entries in flops (about 4,700), and each of the four iterators holds its running addresses, strides and counts (about 500 flops a stream). Three streams would have come 9.6% closer to the estimate, still 38% over it, and could not run the four-stream power workload. The core pipeline runs on ``core_clk`` at 1.06 GHz and the drain on ``fabric_clk`` at 800 MHz. Behaviour at the ports, including the outcome wherever requests meet, is given in the SMW interface and is not repeated here.

Figures marked (est.) are estimates. They rest on the slow-corner Liberty tables of the standard cells, on the typical-only macro view with a 10% derate, or on first counts that the first synthesis replaces.

Data flow
---------

A packet accepted on the result port is registered and decoded. A vector takes its address from its stream's iterator and is written into its stream's share of the vector FIFO. The 256 data bits go into four 64x64 macros, one for each 64-bit quarter, while the byte enables and the address are kept in flops. Descriptors reload the iterator at once, and flushes take a FIFO entry so that they act in order with the stream's vectors.

The scheduler reads one stream's oldest entry a cycle. Its address is split into line address, offset and straddle flag, and the merge stage decides which line the vector goes to, either an open line of the stream's window or a new line from the free pool. The rotator moves the bytes and enables onto the eight 8-byte lanes of the line, and the lanes and the byte mask are written into the line store.

Closed lines are queued to the drain on ``fabric_clk``. The drain reads the ten line-store macros at the line index, loads the line into the AXI registers at the east edge and offers AW and W together. Each B response retires its line through the retire queue into the core, which returns the line to the free pool.

Sizing
~~~~~~

``NUM_STREAMS`` is 4 and is set after the first synthesis count. Any value from 3 to 6 must give the same throughput. The FIFO shares its 64 entries equally, rounded down.

=============== ============================ ========================================
``NUM_STREAMS`` FIFO entries a stream        Note
=============== ============================ ========================================
3               21                           one entry unused
4               16                           planned
5               12                           four entries unused
6               10                           four entries unused
=============== ============================ ========================================

Byte addresses are 40 bits wide, so a line address is bits 39:6 (34 bits) and a line index into the buffer is 7 bits.

Units
-----

One module per file, all with the prefix ``smw_``.

======================= ========= ============================================================
Unit                    Clock     Function
======================= ========= ============================================================
``smw_ingress``         core      result-port register, packet decode, one iterator a stream, FIFO write, pending-range update
``smw_iterator``        core      four nested levels, keeps the next address and its last line ready in flops
``smw_stream_fifo``     core      per-stream pointers over the four quarter macros, enables and addresses in flops
``smw_scheduler``       core      round-robin pick of one stream a cycle, FIFO read, address split
``smw_merge``           core      window compare, merge or allocate, straddle split, free pool, line close
``smw_rotate``          core      byte rotation of the vector and its enables onto the lanes and the mask
``smw_line_store``      both      the ten line macros, write port on ``core_clk``, read port on ``fabric_clk``
``smw_drain``           fabric    close-queue pop, line read, AW and W, B responses, in-flight lists
``smw_hazard``          core      announcements, per-stream counters and ranges, hold entries, responses
``smw_events``          core      event queue of 16 and the event port
``smw_async_fifo``      both      Gray-pointer FIFO for the close queue and the retire queue
``smw_reset_ctrl``      both      reset synchronizers and the core-reset handshake with the drain
``smw_clock_groups``    both      ``scan_phase`` register and four group clock gates for one clock pin
======================= ========= ============================================================

SRAMs, clock gates and synchronizers are used only through the wrappers ``smw_sram_64x64``, ``smw_sram_128x64``, ``smw_clock_gate``, ``smw_sync`` and ``smw_reset_sync``.

Core pipeline
-------------

Every stage is one ``core_clk`` cycle. A packet transferred at the port at edge 0 is in C0 until edge 1, and so on.

===== ======================================================================================
Stage Work
===== ======================================================================================
C0    Port register. ``res_ready`` for the next cycle is computed from the FIFO and event-queue room.
C1    Decode. A vector takes its stream's precomputed address and last line, the iterator steps, the stream's accepted count and pending range are updated and the FIFO entry is written. A descriptor reloads the iterator and takes no FIFO entry. A discarded packet raises its event.
C2    The scheduler picks a stream with a queued entry and issues the FIFO read (macro read address and side-field select).
C3    The macro data arrive. The address is split into line address, offset (bits 5:0) and straddle flag (offset above 32), and the second line address (line plus one) is formed.
C4    Merge decision. The line address is compared with the stream's window, the vector merges or a line is allocated, the oldest window line is evicted when the window is full, and closed lines enter the close queue. A straddle spends two cycles here, low part first.
C5    Rotation by the offset. The result is registered in the channel at each line-macro column.
C6    Write of the line macros. Only the lanes that the vector touches are enabled, the mask macro is written under the enables, and the address macro is written at allocation.
===== ======================================================================================

C0 and C1 never stall. ``res_ready`` is high only when every stream's FIFO has room for every packet that may be ahead of its write when the next transfer lands, and the event queue has room for one event from each. An accepted vector therefore reaches its FIFO, its accepted count and its pending range at a fixed edge 2 after the transfer at edge 0. The hazard checker relies on that fixed latency.

C2 to C4 stall together while C4 holds a vector. That happens for the second half of a straddle, when the free pool is empty, and while a second flush of a stream waits for the first to complete. C5 and C6 never stall, because a macro write always completes.

The merge decision is a one-cycle loop. Back-to-back vectors of a stream usually land on the same line, so the window tags, the allocation and the free-pool head are updated at the edge that ends the deciding cycle, and the next vector is compared with the updated state. The incoming line address is compared with the window tags of all streams at once, and the stream's hit is selected afterwards, which keeps the stream multiplexer out of the compare. The free pool keeps its next free line in a register, so no priority encoder sits in the loop.

Drain pipeline
--------------

===== ======================================================================================
Stage Work
===== ======================================================================================
F0    The head of the close queue, seen through the two-stage pointer synchronizer, is popped and its line index is presented to the ten read ports.
F1    The ten macros read the line. Each macro output holds its word until the next read, so a line waits there while the AXI registers are busy.
F2    The 512 data bits, the 64 mask bits and the line address and stream ID of the address word are loaded into the AXI registers at the east edge, with no logic in front.
F3    AW and W are offered together from those registers and each is held until taken. At the AW transfer the line is appended to its stream's in-flight list.
===== ======================================================================================

While the slave is ready the drain writes one line every ``fabric_clk`` cycle. A B response is matched to the head of the in-flight list of its ID, since the slave answers one ID in AW order. The list keeps a next-line pointer for each line. The retired line index, its stream and its response travel through the retire queue into the core. While the retire queue is full, ``m_axi_bready`` is low.

Memories
--------

========= ===================== ==================== ====================== ======================================================
Instances Macro                 Write port           Read port              Content
========= ===================== ==================== ====================== ======================================================
4         fakeregfile_64x64     ``core_clk``, C1     ``core_clk``, C2       vector data, one 64-bit quarter each, 64 entries shared by the streams
8         fakeregfile_128x64    ``core_clk``, C6     ``fabric_clk``, F1     line data, lane k (bytes 8k to 8k + 7) each, indexed by line
1         fakeregfile_128x64    ``core_clk``, C6     ``fabric_clk``, F1     byte mask of each line
1         fakeregfile_128x64    ``core_clk``, C6     ``fabric_clk``, F1     line address (bits 33:0) and stream ID (bits 36:34), written at allocation
========= ===================== ==================== ====================== ======================================================

The line macros are bit-masked. A data lane is written with the byte enables expanded to bit masks, so bytes outside the enables keep their value. The mask macro is written with ones under the vector's enables, so a merge needs no read. At allocation all 64 mask bits are written, ones under the enables and zeros elsewhere. Line macro m is clocked by group m mod 4 on both ports to spread the clock-pin load over the groups.

The platform's behavioural model of the fakeregfile has a single port, unlike its Liberty and LEF views, so the project simulates its own two-port model behind the wrappers. The Liberty view is typical only and takes a 10% derate. Its internal power charges 1.345 pJ on each clock edge whatever the enables (about 5 mW a macro), so a script makes a run-time copy outside the repository with enable-conditioned power at the specification's figures. The flow, the sign-off macro view and the IR scripts read that copy. The macros are not deselected in shift, so they take whatever random accesses the shifted data give them.

Ordering and hazards
--------------------

Line lifecycle
~~~~~~~~~~~~~~

========= ================================================ ================================================
State     Entered                                          Left
========= ================================================ ================================================
free      at reset, or at its retire                       allocation at C4
open      allocation into the stream's window              eviction, flush or hazard hold at C4
closed    entry into the close queue, in close order       AW transfer at F3
in flight AW transfer, appended to its stream's list       B response, retired into the core
========= ================================================ ================================================

The rules below give the port-level order of the SMW interface.

* A line is written only while it is open in its stream's window.
* Lines are written on AXI in close order. ``m_axi_awid`` is the stream ID, so the slave completes the lines of one stream in order, and two lines of a stream with the same address land in close order. The order between streams is free.
* A line returns to the free pool only after its B response, so a line index is not reused while a write of it is outstanding.
* A flush of stream s closes the open lines of s at C4 and records the count of lines that s has closed. Its ``FLUSH_DONE`` event is raised when the retired count of s reaches that figure.

Stream counters and pending range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each store stream keeps the registers below. The counts wrap and are compared by difference.

================ =========== ===================================================================
Register         Updated at  Meaning
================ =========== ===================================================================
accepted count   C1          FIFO entries written (vectors and flushes)
merged count     C4          entries that have left C4
closed count     C4          lines closed
retired count    retire      lines whose B response has reached the core
range low, high  C1          lowest and highest line of the accepted vectors, both lines of a straddle
range valid      C1          set by an accepted vector, cleared whenever the stream is quiet
================ =========== ===================================================================

A stream is quiet when its merged count equals its accepted count, its window is empty and its retired count equals its closed count. After the B response of a stream's last line, the drain's response register pushes it into the retire queue one fabric cycle later. In core cycles, the pointer then takes 3 through its synchronizer at worst, and the empty flag, the queue's output register, the merge stage's retire register, the retired count and the range or hold entry one each, so the stream is quiet, and done for a hold, 8 core cycles plus 1 fabric cycle after the B. A retire waits longer only behind the responses ahead of it in the retire queue, which the merge stage takes one a core cycle, or while a write error ahead of it waits for room in the event queue. Responses queue only while they arrive faster than one a core cycle, which needs the core clock to be the slower one. The iterator keeps the first and last line of the next vector in flops, so C1 needs only the two comparisons that widen the range.

Hazard decision
~~~~~~~~~~~~~~~

An announcement transferred at edge 0 is decided at edge 3, one cycle inside the specification's limit of 4 core cycles.

============= ===================================================================================
Cycle         Work
============= ===================================================================================
0 to 1        The window end (base plus lines minus one, 0 standing for 256) is formed.
1 to 2        The window is compared with every stream's pending range (two 34-bit comparisons a stream), and the accepted count of every stream is captured.
2 to 3        The overlaps are combined, the hold entry is written and the decision is registered on the response port.
============= ===================================================================================

Counts and ranges are updated two edges after a vector's transfer, so in the second cycle they reflect every vector transferred before edge 0 and none later. A vector transferred at edge 0 itself is neither compared nor counted, which the interface allows because that order is free.

Hold entries
~~~~~~~~~~~~

There is one hold entry for each of the 16 load IDs, so a decision never waits for a slot.

==================== ================================================================
Field                Meaning
==================== ================================================================
valid                the ID is held
waiting streams      one bit for each overlapping stream not yet done
target merged count  for each stream, its accepted count captured at the announcement
target closed count  for each stream, its closed count after the hold closed its lines
phase                for each stream, waiting for merge, then for retire
order                for each other entry, whether this one fell due first
==================== ================================================================

For each overlapping stream the hold waits until the merged count reaches the target. The merge stage then closes the stream's open lines as a flush does, and the hold records the closed count. The stream is done when its retired count reaches that figure, which in-order B responses within one AWID make exact. Lines allocated after that point never extend the hold. When no stream is waiting, a release is due.

Decisions take the response port ahead of releases, so a decision is not delayed. An entry whose streams are all done is a waiting release. One response register holds the release to send next, and it is loaded with the oldest waiting release whenever it is empty or sends. An entry that the announcement in the first pipeline stage clears is not loaded, so a new announcement of a waiting ID always drops the old release at the edge after its transfer. The order is kept in a matrix of 120 flops, one for each pair of entries, which records whether the lower ID fell due first. A pair is set while the higher ID is not waiting, cleared while only the higher ID waits, and held while both wait, so two entries that fall due together leave in ID order.

The announcement pipeline has three stages, so its valid bits tell which of the next three response cycles carry a decision, and a cycle with ``lhz_ready`` low frees the fourth. The current cycle counts only if the response register already holds a release, since a release that falls due in it is loaded there and can be sent in the next cycle at the earliest. In every cycle the unit counts the waiting releases, the one in the response register included, and these free response cycles. ``lhz_valid`` is left out of the count, since the port's input budget leaves no room for the adder behind it. While the releases outnumber the free cycles, ``lhz_ready`` is low in the next cycle, which frees the response cycle three later. k releases that fall due together under a decision in every cycle so drop ``lhz_ready`` for k cycles, and are sent in k consecutive cycles from the fourth cycle after they fall due. The last of four is sent 7 cycles after falling due.

Release 1.1 had no order matrix and one drop flag for the release in the register, so each waiting release met a new run of decisions and the last of four waited 19 cycles.

Throughput
----------

The merge stage takes one cycle for a vector within a line and two for a straddle. The drain writes at most one line a fabric cycle, which is 0.943 / 1.25 = 0.755 lines a core cycle. Contiguous vectors fill a line with each pair of vectors, so they close at most 0.5 lines a cycle and never reach the drain rate. Vectors that share no line (a stride of 64 bytes or more) close one line each and are held to 0.755 vectors a cycle by the free pool. That is a bound of the 512-bit port.

The workload run closes about 0.7 lines a core cycle, so the drain is busy in about 0.7 / 0.755 = 93% of fabric cycles while the merge rate is unchanged.

The free pool limits how long the slave may take to answer. Four streams hold at most 16 open lines, which leaves 112 lines to cover the close queue, the drain stages, the slave's response time and the retire queue. At one line a fabric cycle, and about 10 fabric cycles for the queues and stages, the drain keeps its full rate for a slave that answers within about 100 fabric cycles (est.).

The bench reports two figures that the sign-off goals judge.

================================== ===================================================================
Figure                             Definition
================================== ===================================================================
``throughput_pct``                 100 times the ideal cycles (one for each contained vector and two for each straddling vector) over the core cycles of the window. The window opens at the first cycle in which the result port stalls, once the FIFOs have filled, and closes at the last acceptance. The result port stays valid to the last acceptance and the slave is always ready. A workload that never stalls the port has no window and runs at one vector a cycle.
``hazard_decision_cycles``         the largest number of core cycles from an announcement to its decision, over every run that announces loads
================================== ===================================================================

Counting from the first acceptance would credit the cycles in which vectors were only being queued, so the window starts once the FIFOs are full.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

============== ============ ========================== =======================
Clock          Pin          Functional                 Shift
============== ============ ========================== =======================
``core_clk``   west edge    0.943 ns (1.06 GHz)        ``scan_clk``, 2.5 ns
``fabric_clk`` east edge    1.25 ns (800 MHz)          ``scan_clk``, 2.5 ns
============== ============ ========================== =======================

The two functional clocks are asynchronous. Data cross only through ``smw_async_fifo`` (close queue, retire queue), single-bit ``smw_sync`` and ``smw_reset_sync`` stages, and the ten line macros. The line macros are written on ``core_clk`` and read on ``fabric_clk`` after the close queue's pointer shows the line, which orders the read after the last write only while the ``core_clk`` period is less than twice the ``fabric_clk`` period ("Drain read after a line closes").

Modes and group gates
~~~~~~~~~~~~~~~~~~~~~

The mode is ``func`` while ``scan_en`` is 0 and ``shift`` while it is 1. Capture uses the functional clocks with ``scan_en`` low, so the ``func`` mode times it.

Every register belongs to one of four scan groups. Each clock pin feeds an ``smw_clock_groups`` instance, which drives the group clocks ``clk_g[3:0]`` of its domain through four ICGx1 gates. The enable of all four group gates is ``!scan_en``, so in functional mode all four group clocks are the pin clock. The test enable of gate g is ``scan_en`` and a registered phase equal to g.

The phase register samples the ``scan_phase[1:0]`` input on the ungated pin clock. It is cleared while ``scan_en`` is low and is not scanned. The test controller counts ``scan_phase`` through 0 to 3 at 400 MHz, so group g is clocked at the edge after the one that registered g. Each group therefore shifts at 100 MHz, 2.5 ns after the group before. Both pins sample the same input on their own clock, and the input is timed against ``scan_clk`` in shift mode, so both domains agree on the phase at every edge.

Functional clock gates (``smw_clock_gate`` on ICGx1) sit below the group gates. Their test enable is ``scan_en``, so they are all on in shift. The clock path to a flop thus passes at most two gates.

Wide data registers are split into four slices by bit position, one slice for each group. Small control registers take one group chosen per module. The groups must hold within 4% of each other in scan flops on the synthesized netlist, for every ``NUM_STREAMS`` from 3 to 6.

Clock trees
~~~~~~~~~~~

The trees are built by the flow's tree step with two hooks of our own. Before the tree is built, the four group gates of each pin are placed side by side at the centroid of the registers that they clock, so the four group trees start from one point over the same spread of sinks and come out with nearly equal insertion delays. Clock wires are estimated on M5, which the tree uses.

The tree builder would put the 28 SRAM clock pins on a macro tree of their own, clocked well before the registers that talk to the macros. We take them off the tree before it is built and join each to the nearest leaf of its own group tree, or of the functional gate that clocks it, once the tree exists. A leaf that feeds a clock gate is not used, because the long wire to a macro would delay every register behind that gate. A line macro's read clock can land 100 um from the nearest leaf of the drain's gated clock, so clock wires over 50 um are buffered again.

The constraints limit the transition at every pin of both clock trees to 55 ps (``set_max_transition -clock_path``, stated once in ``constraints/smw_clock_limit.sdc``), at every corner and in both modes, and the trees are built to meet it at SS. The repair works to a tighter 50 ps on placement estimates. A clock net with any pin over that, its driver's included, is split: its slow loads, and those nearer to them than to the driver, move to a copy of the driver placed at their centre and fed from the driver's input, so their arrival stays about the same. Up to ten rounds are made after the tree is built and again after the balance below.

The tree builder balances each group tree on its own, so nothing holds the four group means of a pin together. Where they spread by more than 10 ps, each group gate of the pin gets a root buffer, and an early group then gets further buffers until the means lie within 10 ps. The first buffer behind the weak ICGx1 speeds its tree up, so every gate of the pin gets one before any group is delayed.

The registers on port paths must lie within 5% of the period of their clock's mean arrival (47.2 ps on core_clk, 62.5 ps on fabric_clk). The builder also balances each functional gate's tree on its own, so a whole gate's registers can come out early or late. A functional gate, or below a group gate a leaf buffer, whose port registers are on average more than half a buffer's delay early gets a buffer at its output, up to four rounds. A gate whose port registers are more than a buffer's delay late takes its clock from one level higher up the tree, unless that gains under 10 ps or leaves its clock pin with a slow edge. The constraints are then read again, so that the port budgets follow the tree, and setup and hold are repaired.

``scripts/clock_report.tcl`` measures the insertion delay of every register and SRAM clock pin by group at the slow and fast corners. The four group means of a pin must lie within the 30 ps skew allowance of the flop-to-flop budget, because the data slices of one register are spread over the four groups.

Routing and timing ECO
~~~~~~~~~~~~~~~~~~~~~~

Global routing holds back half of M2, 35% of M3 and 20% of M4 to M7, so that the cell-pin layer keeps room for pin access. Setup and hold of both modes are read after global routing on parasitics estimated from the global routes, before the detailed route starts. The detailed router runs its passes to its own end at 12 threads, about two and a half hours on this design (run r08: seven passes to zero violations).

The routed design is repaired by threshold swaps only, because ASAP7's flavours of a cell share their layout and a swap needs no new wiring. On extracted parasitics, cells on failing setup paths at SS take their SLVT flavour, and then cells before hold endpoints within 2 ps of a miss take the next slower flavour where their setup slack allows. The same hold pass is then made in the shift constraints, on cells that drive a single load. The first flop of every scan chain is repaired for hold before routing with 20 ps of extra margin, because its scan_in wire comes from the north edge and its routed delay came out 14 ps shorter than estimated (run r08).

The finish stage runs a timing ECO on the routed database (``flow/eco.tcl``): parasitics extracted and read for each corner, SLVT swaps on the combinational cells of the worst path to each failing setup endpoint, then slower flavours on cells near hold-failing endpoints where setup keeps 40 ps, and extraction again. The swaps are chosen in a session of their own and then applied to the database as routed, because a database written after an extraction in the same session came out with three times the routing violations of its input. The threshold flavours of an ASAP7 cell share their layout, so the swaps need no new wiring. Registers, latches and clock gates keep their flavour, so no clock arrival moves. The ECO does not add cells, so it cannot mend hold misses that need delay.

Resets
~~~~~~

``core_rst_n`` and ``fabric_rst_n`` are active low, and either one resets the whole engine. Registers have synchronous resets, because no ASAP7 scan flop has an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * -
     - ``core_rst_n`` low
     - ``fabric_rst_n`` low
   * - port gating
     - ``res_ready``, ``lhz_ready``, ``evt_valid`` and ``lhz_rsp_valid`` low at once, without a clock
     - ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` low at once, without a clock
   * - core side
     - in reset from the next core edge, and held there until the drain reports idle
     - in reset, with the four core outputs low, from the edge at which its two-stage core synchronizer passes it
   * - fabric side
     - the drain starts writes until the request has passed its synchronizer (at most the third fabric edge after the first core edge in reset), finishes both channels of every write started on either, takes every B without a retire, then resets
     - in reset from the next fabric edge

The fabric reset reaches the core through a plain two-stage synchronizer on both edges, so the core handshake outputs change only at core edges. A fabric reset withdraws a pending core-reset request, since the drain is reset anyway.

Each reset must be held low for at least 16 cycles of both clocks, with both clocks running. While the pin is low the reset only has to be sampled by the other domain's synchronizer (up to one cycle late), pass its two stages and be registered there. That is four cycles of the slower clock. From then on the registered request, not the pin, holds the engine in reset, so the 16 cycles are four times what is needed.

A core reset lasts until the drain is idle, which takes as long as the slave needs to accept the started writes and answer every outstanding write (up to 128 lines). After that the core leaves reset through the handshake below.

=========================================================== =========== ===========
Step after the last AXI handshake                           Core cycles Fabric cycles
=========================================================== =========== ===========
last B retired in the drain, which then reports idle                    1
idle acknowledgement registered                                         1
acknowledgement through the core synchronizer (worst case)  3
request withdrawn                                           1
withdrawal through the fabric synchronizer (worst case)                 3
acknowledgement cleared                                                 1
cleared acknowledgement through the core synchronizer       3
``res_ready`` and ``lhz_ready`` registered high             1
total                                                       8           6
=========================================================== =========== ===========

At the rated clocks that is 8 x 0.943 + 6 x 1.25 = 15.0 ns. A core reset released after the drain is idle passes its own synchronizer (3 core cycles) in place of the first three steps, which gives 8 core and 4 fabric cycles, and after a fabric reset alone they rise within 4 core cycles of its release. The SMW interface therefore bounds the rise of ``res_ready`` and ``lhz_ready`` by 8 core plus 6 fabric cycles, which holds for any pair of clocks. The fabric side stays in reset for four more fabric cycles after the acknowledgement clears, so that the close-queue pointer cleared in the core has reached it before any read.

The close queue and retire queue are reset on the core side only while the fabric side is also in reset. Clearing one side alone would move a Gray pointer by more than one step while the other side still reads it.

Scan
----

================================ ====================================================================
Item                             Value
================================ ====================================================================
chains                           16, ``scan_in[c]`` to ``scan_out[c]``, chain c in group c / 4
scan cell                        SDFHx1, swapped in by a database script after floorplan
lockup latch                     DLLx1, wherever a chain passes between the two pins' clock trees
stitching                        by location within each group, one functional clock gate's flops at a time, after global placement; no chain ends on the source register of a crossing
chain length                     about 790 flops (est.), all within 5% of each other
group size                       about 3,160 flops (est.), within 4% of each other
shift time of one load           about 790 group shifts at 100 MHz, 7.9 us (est.)
================================ ====================================================================

The flow's default flop DFFHQx4 goes into ``DONT_USE_CELLS``, so that all flops have the inverting output of SDFHx1 and the swap leaves the logic unchanged. The scan flops have only an inverting output, so a chain may invert.

The 5% chain rule sets the group margin. The four chains of a group are stitched to equal length within one flop, so chains of different groups differ as their groups do. The requirement's 10% margin between groups would allow chains 8.9% apart (782 and 718 flops), so we hold the groups to 4% by assigning slices by bit position. Assignment by stream would leave a group 17% short at three streams.

These flops are not scanned.

=============================================== ==================================================================
Flops                                           Reason
=============================================== ==================================================================
``scan_phase`` registers (two bits on each pin)  they select which group shifts at the next edge
reset synchronizer stages                       a shifted value would put the engine in reset at capture
every synchronizer stage but the last           a scanned first stage feeds the chain or a lockup latch as well as the next stage, which the crossing check rejects
=============================================== ==================================================================

In the RTL the stagger acts only through the test enables of the group gates. The mutant check sets those aside while the bench holds ``scan_en`` at 0, and the scan shift simulation on the final netlist checks that group g shifts only on edges 4k + g and flushes every chain.

Floorplan
---------

Size
~~~~

The outline is 1 wide by 1.3 tall at 54% utilization, counting standard cells, tap cells and macros over the core area.

=================================================== ============== ====================================================
Item                                                Area (um2)     Basis
=================================================== ============== ====================================================
standard cells after scan and repair (est.)         9,500          12,700 flops (4,630 um2 at 0.3645 each), 37,300 gates
tap cells (est.)                                    255            about 8,700 taps at 0.108 x 0.27 um
macros                                              3,745          ten 8.36 x 33.6 um and four 8.36 x 28.0 um
total                                               13,500
core at 54%                                         25,000         138.7 x 180.3 um at 1 : 1.3
die                                                 about 25,500   about 140 x 182 um, aspect within 1.295 to 1.305
=================================================== ============== ====================================================

Leaving the taps out would size the core at 24,530 um2 and read 55.0% once placed, so the taps are counted. The first synthesis count sets the final figures, and the die-area goal joins at RTL freeze.

Placement
~~~~~~~~~

Data flow west to east, from the result port to the AXI port.

::

    north:   lhz_* (west half)                    scan_* (east half)
          +----------------------------------------------------------------------+
    west  | ingress | FIFO       | iterators      | lanes | lanes | mask | drain |  east
    res_* | regs    | macros     | scheduler      | 0-3   | 4-7   | addr | AXI   |  m_axi_*
    evt_* |         | column     | merge, hazard  |       |       |      | regs  |
          |         | [keep-out] | events, rotate |       |       |      |       |
          +----------------------------------------------------------------------+

================== ====== ============= ============================== =========================================
Column             Macros Orientation   Extent                         Placement
================== ====== ============= ============================== =========================================
FIFO               4      MY            8.4 x 112 um of macro          about 18 um from the west edge, north of the keep-out, pins facing east
lanes 0 to 3       4      R0            8.4 x 134 um of macro          east half, pins facing west
lanes 4 to 7       4      R0            8.4 x 134 um of macro          east of lanes 0 to 3, pins facing west
mask and address   2      R0            8.4 x 67 um of macro           east of lanes 4 to 7, pins facing west
================== ====== ============= ============================== =========================================

The macro pins are all on one long edge, so R0 puts them on the west side and MY on the east side. The FIFO column ends at 26.4 um, 1.6 um short of the keep-out's west edge at 28 um, which leaves no channel beside the keep-out. It is therefore placed above the keep-out, whose top is at 56.4 um, and the 124 um up to the top of the core hold its 112 um of macro with room for three gaps.

The rotator's last register for each lane sits in the channel at that macro's pins, so the tighter core-clock write path is a few microns long. The macros block M1 to M4 only. The read data cross east over the macro columns on M6 and M7 to the AXI registers at the east edge, on the slower fabric clock.

Keep-out
~~~~~~~~

The keep-out is 20 x 20 um with its lower-left corner at 20% of the die width and 20% of the die height (about 28 um, 36.4 um), in the lower-left quadrant. It holds the chip's ring-oscillator process and voltage monitor. No cells and no M1 to M7 wires go there, signal or supply. The M8 and M9 straps cross it so that the monitor can reach VDD and VSS.

Rows that cross the keep-out or only touch its edge are split at it. The rail of a row that touches the edge lies 9 nm inside the obstructions and is cut with them, so its cells would hang on their own M1 pins over 20 um. In run r08 that row took the worst static drop of both modes.

Pins and layers
~~~~~~~~~~~~~~~

========= =================================================================== ======= ==============================
Edge      Interfaces                                                          Pins    Average spacing
========= =================================================================== ======= ==============================
west      result and event ports, ``core_clk``, ``core_rst_n``                330     0.55 um
north     load-hazard port (west half), ``scan_*`` (east half)                89      1.6 um
east      AXI write master, ``fabric_clk``, ``fabric_rst_n``                  646     0.28 um
========= =================================================================== ======= ==============================

The densest edge leaves about six M4 tracks (48 nm pitch) for each pin. Signals route on M1 to M7. M8 and M9 carry only the power grid.

Power grid
~~~~~~~~~~

VDD and VSS bumps sit at 50 um pitch in both directions, centred on the die and alternating in a checkerboard. On the 152.6 x 198.45 um die that gives three columns and four rows, six bumps a rail. Each bump feeds the M9 straps wholly under its 16 um landing pad, and those points are the power sources for sign-off. The grid has M1 and M2 rails, M5 straps at 3.6 um and M6 at 5.4 um, M7 at 10.8 um, and M8 (1.8 um wide, 6.0 um a net) and M9 (2.0 um wide, 6.25 um a net, two straps of each net under every pad). M1 to M7 stop at the keep-out.

Timing budgets
--------------

Flop to flop
~~~~~~~~~~~~

Slow corner (SS, 0.63 V, 100 C), RVT cells, 5% OCV.

=================================================== ================ ==================
Item (ps)                                           ``core_clk``     ``fabric_clk``
=================================================== ================ ==================
period                                              943              1250
setup uncertainty                                   28               38
clock to output, SDFHx1 at 3 to 8 fF (est.)         100              100
setup time (est.)                                   40               40
late derate, 5% of the data path                    35               50
skew allowance (est.)                               30               30
left for logic and wire                             710              990
=================================================== ================ ==================

A simple gate (NAND2, NOR2) with a fan-out of about three and local wire takes about 60 ps at this corner (est.), so a core stage carries 11 to 12 levels and a fabric stage about 16.

Merge loop
~~~~~~~~~~

============================================================== ========
Step (C4)                                                      Levels
============================================================== ========
34-bit compare of the line address with every window tag       5
select of the stream's hits                                    2
hit or miss, choice of the evicted line                        2
next tag, line index, age and free-pool head, register enable  2
total (about 660 ps of 710, est.)                              11
============================================================== ========

The loop has no adder. The second line address of a straddle is formed in C3.

Macro paths
~~~~~~~~~~~

Macro access 218 ps and setup 50 ps from the typical view become 240 ps and 55 ps with the 10% derate.

=========================================== ======== ============================================= ================
Path                                        Clock    Fixed cost (ps)                                Left (ps, est.)
=========================================== ======== ============================================= ================
C1 to FIFO macro write pins                 core     28 + 100 + 55                                  760, for the pointer select and 20 um of wire
FIFO macro read to C3 registers             core     28 + 240 + 40                                  635, for wire
C4 register to C5 registers at each column  core     28 + 100 + 40 + 35 + 30                        710, for the rotator (about 10 levels) and 50 um of wire
C5 register to line macro write pins        core     28 + 100 + 55                                  760, for a few um of wire
line macro read to AXI registers            fabric   38 + 240 + 40 + 30                             900, for up to 65 um of M6 and M7 with repeaters
=========================================== ======== ============================================= ================

The rotator is three stages of 4-to-1 byte multiplexers (about six levels) and the masking of the straddle half, with about three levels of buffering to the three columns.

Drain read after a line closes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain must not read a line before its last write. Below, Tc is the core period and Tf the fabric period. A line closes at the edge that ends its C4 (time 0). The last vector merged into it is written at most two core edges later, and the macro model returns a written word only one write-clock period after the write, so the line can be read from 3 Tc. The close is pushed into the close queue at the next core edge, Tc. Its Gray pointer is sampled at the first fabric edge after that, whatever the phase, and passes the second synchronizer flop, the empty flag and the pop register before the macros read at the next fabric edge. The read edge therefore comes more than Tc + 4 Tf after the close, and it is late enough while Tc + 4 Tf > 3 Tc, that is while the core period is less than twice the fabric period. At the rated clocks 4 x 1.25 - 2 x 0.943 = 3.11 ns are left, which must cover the difference in insertion delay between the two clock trees at the macros.

Ports
~~~~~

There is no path from an input port to an output port. Inputs go to registers and outputs come from registers, with at most the reset gate of the ready and valid outputs behind it. The output margin below must also cover that gate.

============================== ========= =========== ===================== ======================
Interface                      Clock     Delay (ps)  Left at input (ps)    Left at output (ps)
============================== ========= =========== ===================== ======================
result, event                  core      380         495                   435
load hazard                    core      425         450                   390
AXI write                      fabric    625         547                   487
every port in shift            scan      1000        1385                  1325
============================== ========= =========== ===================== ======================

Ports are driven by BUFx2 and loaded with 5 fF.

Power and IR drop
-----------------

Power estimate
~~~~~~~~~~~~~~

Peak power is the larger of the functional workload (four streams of unaligned vectors, drain busy every cycle) and shift (random data, every clock gate on). Each SRAM is counted at the specification's figures, 1.5 mW for a 128x64 and 1.0 mW for a 64x64 accessed every cycle and 0.05 mW deselected. The standard-cell figures use about 1.3 fJ a flop for each clock cycle (clock pin, pin load and a share of the tree), 1.5 fJ a flop output toggle and 1.1 fJ a gate output toggle. These energies are estimates read from the slow-corner Liberty tables.

============================================== ================= ================
Part (mW, est.)                                func              shift
============================================== ================= ================
flop clocking                                  13.5              2.0
flop data                                      2.9               1.0
logic                                          6.3               4.1
SRAM                                           19.0              19.0
leakage                                        below 0.5         below 0.5
total                                          about 42          about 27
============================================== ================= ================

In func the flops clock at 1.06 GHz (core) and 800 MHz (fabric) with 80% left on by the clock gates, and data and logic toggle at 15% a cycle. In shift each flop clocks only at 100 MHz, and random data make about one gate output in four toggle at every 400 MHz edge. All 14 macros are counted as accessed every cycle in both modes, which is an upper bound (4 x 1.0 + 10 x 1.5 = 19 mW).

By this estimate the functional workload sets the peak, because the stagger holds each group to 100 MHz in shift. Both powers are measured from the workload run and the shift script, and the larger is the peak.

Measured on the final database of run r07 at the typical corner, the functional workload draws 58.9 mW (clock network 18.4 mW, macros 13.4 mW, leakage 0.14 mW) and shift 11.2 mW, so the functional workload sets the peak. On run r08's final database sign-off measures 53.4 mW in func (macros 13.5 mW, the clock tree's own cells 11.3 mW, leakage 0.13 mW). The functional figure is above the estimate mainly in the clock network, whose buffers and gated branches the estimate left out, and shift is below it because the macros see few accesses. The shift limit at its measured power is 2.4% x 11.2 / 58.9 = 0.457%. On the final database of release 1.1 sign-off measures 54.4 mW in func and the shift script 10.8 mW, so func sets the peak and the shift limit is 2.4% x 10.8 / 54.4 = 0.478%.

IR budget
~~~~~~~~~

The limit is 3% of 0.63 V (18.9 mV) per rail at 1.25 times peak power, in both modes. Static drop scales with current, so a mode at its own power P may drop at most 3% x P / (1.25 x peak) = 2.4% x P / peak at P.

============================================= =============== ===============
Figure (est.)                                 func            shift
============================================= =============== ===============
power P                                       42 mW           27 mW
limit at P                                    2.4% (15.1 mV)  1.5% (9.7 mV)
============================================= =============== ===============

At 1.25 times the peak each rail carries about 83 mA, or 14 mA through each of its six bumps, so the lumped resistance from the bumps to the worst cell may be at most 18.9 mV / 83 mA = 0.23 ohm (est.).

The sign-off run holds the functional drop to 2.4%. Once both powers are measured, the sign-off configuration tightens ``ir_drop_pct`` to 2.4 x func / peak and the shift IR script holds shift to 2.4 x shift / peak. Both IR maps are drawn at 1.25 times peak. Holding each mode to 2.4% of its own power would be looser than the rule whenever the other mode sets the peak.

Constraints by mode
-------------------

Each mode has its own SDC. Hold is checked at the fast corner as well, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Group
     - ``func``
     - ``shift``
   * - clocks
     - ``core_clk`` 0.943 ns and ``fabric_clk`` 1.25 ns on their pins
     - ``scan_clk`` 2.5 ns on both clock pins
   * - uncertainty
     - setup 28 ps (core) and 38 ps (fabric), hold 8 ps
     - setup 75 ps, hold 8 ps
   * - clock relation
     - asynchronous, with every crossing (Gray pointers, synchronizer inputs) bounded by ``set_max_delay -datapath_only`` at 0.943 ns
     - one clock
   * - mode pin
     - ``scan_en`` set to 0 by case analysis
     - ``scan_en`` set to 1 by case analysis
   * - port delays
     - result and event 380 ps, load hazard 425 ps, AXI 625 ps, against the port's clock
     - every port 1.0 ns against ``scan_clk``, ``scan_phase`` included
   * - reset gating
     - ``set_max_delay`` on the paths from the reset pins to the gated ready and valid outputs
     - the reset pins take the 1.0 ns input budget of every port, so the reset gate of an output is a port-to-port path with 425 ps (2.5 ns less both budgets and the uncertainty)
   * - test ports
     - ``scan_out`` false path (not functional), ``scan_in`` and ``scan_phase`` false path (ignored while ``scan_en`` is 0), each with its written reason
     - timed as above

Timing every group at the 2.5 ns ``scan_clk`` is never optimistic, since a group really shifts every 10 ns. If the stagger is modelled by generated clocks at the group gates, they are named ``scan_group_<pin>_<g>`` with a 10 ns period.

Model checking
--------------

The line lifecycle with the hazard hold, and the merge pipeline cycle by cycle, are model-checked in Murphi before the RTL of ``smw_merge`` and ``smw_hazard`` is written, at the smallest size where requests collide (two streams, three lines, two line addresses). The models check ownership of lines, data, order and deadlock. ``make model`` runs them outside CI. Their findings, the choices they forced and what each model leaves out are to be recorded here, and each counterexample becomes a bench case. No model result is recorded yet.
