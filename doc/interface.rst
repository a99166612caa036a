SMW interface
=============

The store-merge write engine takes store vectors from the execute stage of a DSP core on the result port, merges them into 64-byte lines and writes the lines on a 512-bit AXI4 write master. Loads that must see those stores are announced on the load-hazard port and answered once the stores that they depend on have been written. Completions and errors leave on the event port.

Everything below is seen at the ports. The engine has no register bus. Its configuration state is written by configuration packets on the result port.

Parameters
----------

=============== ======= =====================================================
name            value   meaning
=============== ======= =====================================================
``NUM_STREAMS`` 4       store streams, numbered 0 to ``NUM_STREAMS`` - 1
``LINES``       128     write-combining lines of 64 bytes
``WINDOW``      4       open lines per stream that a vector can merge into
``FIFO_DEPTH``  64      vector entries, ``FIFO_DEPTH / NUM_STREAMS`` a stream
``LOAD_IDS``    16      load announcements that can be outstanding
=============== ======= =====================================================

Ports
-----

=================== ===== ======= ============ ===================================================
port                dir   width   clock        use
=================== ===== ======= ============ ===================================================
``core_clk``        in    1                    core clock, 1.06 GHz
``core_rst_n``      in    1       async        core reset, active low
``fabric_clk``      in    1                    fabric clock, 800 MHz, asynchronous to core_clk
``fabric_rst_n``    in    1       async        fabric and AXI reset, active low
``res_valid``       in    1       core_clk     result packet valid
``res_ready``       out   1       core_clk     result packet taken
``res_data``        in    256     core_clk     vector bytes, or configuration packet
``res_be``          in    32      core_clk     byte enables of a vector
``res_sid``         in    3       core_clk     stream ID
``res_cfg``         in    1       core_clk     1: configuration packet, 0: vector
``evt_valid``       out   1       core_clk     event valid
``evt_ready``       in    1       core_clk     event taken
``evt_data``        out   32      core_clk     event word
``lhz_valid``       in    1       core_clk     load announcement valid
``lhz_ready``       out   1       core_clk     load announcement taken
``lhz_id``          in    4       core_clk     load ID
``lhz_base``        in    34      core_clk     first line address of the load window
``lhz_lines``       in    8       core_clk     lines in the window, 0 stands for 256
``lhz_rsp_valid``   out   1       core_clk     hazard response, one cycle, no ready
``lhz_rsp_id``      out   4       core_clk     load ID of the response
``lhz_rsp_held``    out   1       core_clk     1: held, 0: released
``m_axi_awid``      out   3       fabric_clk   stream ID
``m_axi_awaddr``    out   40      fabric_clk   line address times 64
``m_axi_awlen``     out   8       fabric_clk   0
``m_axi_awsize``    out   3       fabric_clk   6 (64 bytes)
``m_axi_awburst``   out   2       fabric_clk   1 (INCR)
``m_axi_awvalid``   out   1       fabric_clk
``m_axi_awready``   in    1       fabric_clk
``m_axi_wdata``     out   512     fabric_clk   line bytes, byte i at awaddr + i
``m_axi_wstrb``     out   64      fabric_clk   bytes written since the line was allocated
``m_axi_wlast``     out   1       fabric_clk   1
``m_axi_wvalid``    out   1       fabric_clk
``m_axi_wready``    in    1       fabric_clk
``m_axi_bid``       in    3       fabric_clk
``m_axi_bresp``     in    2       fabric_clk
``m_axi_bvalid``    in    1       fabric_clk
``m_axi_bready``    out   1       fabric_clk
``scan_en``         in    1       scan_clk     shift enable, 0 in functional mode
``scan_phase``      in    2       scan_clk     shift phase from the test controller
``scan_in``         in    16      scan_clk     chain inputs
``scan_out``        out   16      scan_clk     chain outputs, not functional
=================== ===== ======= ============ ===================================================

The ``core_clk`` period must be less than twice the ``fabric_clk`` period (2.5 ns at the rated 800 MHz), and their phase is free.

Every valid/ready port follows the AXI rule: a transfer happens at a rising edge where both are high, and a valid, once high, stays high with its data stable until the transfer. The engine never waits for a ready before raising its own valid.

Result port
-----------

A packet with ``res_cfg`` low is a vector of stream ``res_sid``. Byte i of ``res_data`` (bits 8i+7 to 8i) is written to byte address A + i where ``res_be[i]`` is set, A being the stream's current iterator address. Every vector steps its stream's iterator, whatever its enables. A vector occupies the bytes A to A + 31 modulo 2^40. It straddles two lines when A mod 64 is above 32, and the split is made by address alone, so a half whose enables are all zero still takes its line.

A packet with ``res_cfg`` high is a configuration packet. Its opcode is ``res_data[3:0]`` and ``res_be`` is ignored.

============= ============== ================================================
field         bits           meaning
============= ============== ================================================
opcode        3:0            1: descriptor, 2: flush, others reserved
base          47:8           byte address of the first vector (descriptor)
stride0 to 3  79:48 to 175:144 32-bit two's complement byte strides, level 0 first
count0 to 3   191:176 to 239:224 16-bit counts, level 0 first, 0 stands for 65536
tag           23:8           flush tag, returned in the completion event (flush)
============= ============== ================================================

Stride k occupies bits 48 + 32k upward and count k bits 176 + 16k upward. Unused bits are ignored.

Iterator
~~~~~~~~

A descriptor loads the stream's iterator at once: indices i0 to i3 are cleared and the address is the base. The vector that follows gets address base + i0 * stride0 + i1 * stride1 + i2 * stride2 + i3 * stride3 modulo 2^40. After each vector i0 counts up. When it reaches count0 it returns to 0 and i1 counts up, and so on. When i3 reaches count3 the descriptor is exhausted. A descriptor replaces the iterator even when the previous one is not exhausted. Vectors accepted before it keep the addresses that they already have.

A vector for a stream with no descriptor loaded since reset, or with its descriptor exhausted, is discarded and raises a ``NO_DESCRIPTOR`` event. It takes no FIFO entry and does not widen the pending range.

A packet with ``res_sid`` at or above ``NUM_STREAMS`` is discarded with a ``BAD_STREAM`` event, whatever its opcode. A configuration packet of a valid stream with a reserved opcode is discarded with a ``BAD_CONFIG`` event.

Flow control
~~~~~~~~~~~~

``res_ready`` is registered. It is high only when every stream's FIFO and the event queue have room for every packet that the engine may already hold ahead of its FIFO write, so an accepted vector reaches its stream's FIFO and pending range a fixed number of cycles after its transfer. Each stream has ``FIFO_DEPTH / NUM_STREAMS`` entries (16 with four streams). A full FIFO of one stream therefore stops the port for all streams. While merging waits, up to two packets more wait in the scheduler stages.

Merging
-------

Streams that have vectors queued are served in round-robin order, one packet each in turn, so no stream waits on another for more than ``NUM_STREAMS`` - 1 packets.

Each stream keeps up to four open lines, its window. A vector (or each half of a straddle, low half first) whose line is open in its stream's window is merged into that line. Otherwise a line is taken from the free pool and opened. When the window already holds four lines, the one opened earliest is closed first. A line holds the bytes written under the enables since it was opened, and ``m_axi_wstrb`` marks exactly those bytes. A later vector of a stream overwrites an earlier one byte by byte.

A line closes when it is evicted from its window, by a flush of its stream, or by a hazard hold on its stream. A flush or a hold closes the stream's open lines oldest first. Closed lines are written on AXI in close order. A line returns to the free pool after its B response. With all 128 lines closed or open and none free, merging waits for a B response.

A flush takes a FIFO entry, so it acts after every earlier vector of its stream. It closes every open line of its stream. Its ``FLUSH_DONE`` event leaves once every line of the stream closed up to and including the flush has had its B response. A stream has one flush waiting for completion at a time. A second flush of the same stream waits in the merge stage until the first has completed, and merging of all streams waits with it.

Throughput
~~~~~~~~~~

The engine merges one vector a core cycle when it lies in one line and one every two cycles when it straddles two. Lines can close no faster than the drain writes them, one line each fabric cycle, which is 0.755 lines a core cycle at the nominal clocks. A workload that closes lines faster (vectors that share no line, such as strides of 64 bytes or more) is held to that rate by the free pool. This is a bound of the 512-bit port.

AXI write master
----------------

Every line is one write of one 64-byte beat: ``awlen`` 0, ``awsize`` 6, ``awburst`` INCR, ``wlast`` 1, ``awid`` the stream ID and ``awaddr`` the line address times 64. Bytes of ``m_axi_wdata`` whose strobe is low carry no defined value. A line whose strobes are all low (the empty half of a straddle) is still written.

The address and data of a line are offered together: while a line's AW is shown its W is shown too, unless already taken, and the other way round. Either channel may be taken first and each is held until taken. W beats follow the order of the addresses. Any number of writes can be outstanding. ``m_axi_bready`` is low while the drain is in reset, which can end up to 4 fabric cycles after ``res_ready`` rises, and while the retire queue into the core domain is full.

A B response with SLVERR or DECERR retires its line as OKAY does and raises a ``WRITE_ERROR`` event. ``m_axi_bid`` selects the stream, and within each ID responses are matched to lines in AW order. A B whose ID has no write outstanding is taken and ignored.

Load-hazard port
----------------

An announcement names load ID ``lhz_id`` and the window of lines ``lhz_base`` to ``lhz_base`` + n - 1, n being ``lhz_lines`` (256 for 0). The window must not pass the top of the line address space (``lhz_base`` + n at most 2^34), and the decision for one that does is undefined. It is ordered after every vector accepted on the result port in an earlier cycle. Its order against a vector accepted in the same cycle is free.

Each store stream keeps a pending range, the lowest and highest line that its accepted vectors touch (both lines of a straddle). The range clears only when the stream has no vector waiting to be merged, no open line and no line waiting for its B response.

Every announcement gets exactly one decision on the response port, at most 4 core cycles after its transfer (a transfer at edge 0 gives ``lhz_rsp_valid`` high at one of the edges 1 to 4), whatever the traffic. When the window overlaps no pending range the decision is a release (``lhz_rsp_held`` low) and the load is free. Otherwise the decision is held (``lhz_rsp_held`` high). For each overlapping stream the hold waits until that stream has merged every vector accepted before the announcement, then closes the stream's open lines as a flush does, and then waits for the B responses of every line of the stream closed up to that point. When all overlapping streams are done, a release for the ID is sent (``lhz_rsp_held`` low). Lines opened after the hold has closed a stream's lines never extend it. A line opened in the one or two cycles between the stream reaching its count and the close is closed with the others and waited for. The close can fall between the two halves of a straddle, and the high half then opens a new line. B responses retire in the order in which they are taken, at most one a core cycle. Each retires at most 8 core cycles plus 1 fabric cycle after its B response, or one core cycle after the response taken before it, whichever is later, while the event queue has room. A stream is done, and its pending range can clear, when the response of its last line has retired.

Decisions take the response port ahead of releases. Edges below are core edges as the port samples them. A release falls due at the edge after its last stream is done, and on a port with no decision and no other release it is sent at the next edge. Waiting releases are sent oldest first: in the order in which they fell due, and by ascending ID among those that fell due at one edge. Every decision comes three edges after its transfer. At edge e the hazard unit counts the free response edges:

- edge e, if no transfer at e - 3 takes it and a release that fell due before e is still waiting at e,
- edges e + 1 and e + 2, where no transfer at e - 2 and e - 1 takes them,
- edge e + 3, if ``lhz_ready`` is low at e.

``lhz_ready`` is low at edge e + 1 exactly when, at edge e, more releases are waiting than there are free edges. Edge e + 3 is not counted while ``lhz_ready`` is high, even with ``lhz_valid`` low, so that the input port does not reach the rule's logic. A release counts as waiting from the edge at which it falls due up to and including the edge at which it is sent, or the edge after the transfer of a new announcement of its ID, which drops it. Outside reset ``lhz_ready`` is otherwise high. k waiting releases can so take k consecutive cycles of ``lhz_ready`` low, and however often loads are announced, each release is sent within 4 + k edges of falling due, k being the number of releases ahead of it in that order that are still waiting when it falls due. All 16 IDs can be held at once.

The rule is stated on the hazard unit's state. At the ports the edge at which a release falls due is seen only through the idle-port rule above, so a testbench checks the rule exactly where it knows that edge and as bounds elsewhere.

Release 1.1 kept one release in hand at a time and dropped ``lhz_ready`` once for it, so under a decision in every cycle a release waited 5 cycles more for each release ahead of it.

An ID must not be announced again until its release. If it is, the new announcement is decided as usual and the old hold is dropped without a release.

Event port
----------

============= ====== =====================================================
field         bits   meaning
============= ====== =====================================================
code          31:28  event code
stream        27:24  stream ID of the packet or of the line
detail        23:16  code-dependent
tag           15:0   code-dependent
============= ====== =====================================================

==== ================= =========================================================
code name              detail and tag
==== ================= =========================================================
1    ``FLUSH_DONE``    tag: the flush tag
2    ``WRITE_ERROR``   detail[1:0]: the B response (2 SLVERR, 3 DECERR)
3    ``NO_DESCRIPTOR`` none, a vector was discarded
4    ``BAD_CONFIG``    detail[3:0]: the reserved opcode
5    ``BAD_STREAM``    stream: the ``res_sid`` of the discarded packet
==== ================= =========================================================

The stream field is filled for every code. Other fields not named are zero. Events wait in a queue of 16. With ``evt_ready`` low, 16 events wait in the queue and one on the port. When sources raise events in one cycle they are queued in the order of the table's codes, except that a write error is always queued ahead of the completion of a flush that waits for its line. While ``evt_ready`` is low the queue fills, and then the result port, flush completion and the retire queue wait. No event is dropped.

Where requests meet
-------------------

================================================ ==================================================
case                                             outcome
================================================ ==================================================
two vectors of one stream write one byte         the later vector's byte is written
two streams write one byte                       order free: the byte holds either stream's value
one stream writes one line address twice,        both lines are written, in close order, and the
in lines closed apart                            slave completes them in order (same AWID)
load announced in the cycle a store is accepted  order free
decision and release due in one cycle            the decision goes first
a second flush of a stream before the first      waits at merge until the first completes
completes
descriptor while its stream has vectors queued   queued vectors keep their addresses
ID announced again while held                    new decision, old hold dropped
free pool empty                                  merging waits for a B response
================================================ ==================================================

Resets
------

Each reset alone resets the whole engine. No line, descriptor, hold or event survives a reset, and no port accepts a transfer while the logic behind it is in reset.

A core reset is taken at the first ``core_clk`` edge after ``core_rst_n`` falls and reaches the drain through a synchronizer on ``fabric_clk``, so the drain can still raise ``m_axi_awvalid`` and ``m_axi_wvalid`` for a line closed before the reset up to the third fabric edge after that core edge (counting the first fabric edge after it as 1, and one edge later if the synchronizer's first stage resolves late). While ``core_clk`` is the faster clock this is at most the fourth fabric edge after the fall. With a slower ``core_clk`` it can be later, for example the fifth at 1.8 ns against 1.25 ns. Every write that it has started is completed on both channels and its B is taken before the engine leaves reset. No other line is written, and none is written after the reset. A raised ``m_axi_awvalid`` must stay high until it is taken, so the drain cannot withdraw such a write.

``core_rst_n`` gates ``res_ready``, ``lhz_ready``, ``evt_valid`` and ``lhz_rsp_valid`` low from the moment it falls, without waiting for a clock. ``fabric_rst_n`` gates ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` the same way. ``fabric_rst_n`` reaches the core domain through a two-stage synchronizer on both edges, and the core side is in reset, with the same four outputs low, from that synchronized edge. A handshake on a core-side port can therefore still complete at the first two core edges after ``fabric_rst_n`` falls, and none completes from the third. Such a transfer is lost with the rest of the engine's state.

A core reset alone does not reset the AXI slave. The drain therefore keeps both AXI channels of every write that has started on either channel until each is taken, takes all their B responses, and only then resets itself. The core side stays in reset until that idle state has come back through a synchronizer. ``res_ready`` can therefore rise later than the release of ``core_rst_n`` by the time that the slave takes to answer the writes that were outstanding.

Each reset must be held low for at least 16 cycles of both clocks, with both clocks running. The engine counts as in reset, with ``res_ready`` and ``lhz_ready`` low, until both resets are released and the drain is idle. ``res_ready`` and ``lhz_ready`` rise at most 8 core cycles plus 6 fabric cycles after the later of the last reset release and the last AXI handshake of the writes that were outstanding.

Test ports
----------

In functional mode ``scan_en`` is 0 and ``scan_phase`` is ignored. In shift mode ``scan_en`` is 1 and the test controller clocks both clock pins with the same 400 MHz ``scan_clk`` and counts ``scan_phase`` 0, 1, 2, 3 once a cycle. Each pin's clock registers ``scan_phase`` and gates four flop groups: group g is clocked at the edge after the one at which ``scan_phase`` was registered as g, so each group shifts at 100 MHz, 2.5 ns after the group before. Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` through flops of group c / 4 only. The scan flops have only an inverting output, so a chain can invert. Capture uses the functional clocks with ``scan_en`` low.
