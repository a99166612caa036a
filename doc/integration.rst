SMW integration
===============

SMW is delivered to the chip as one hard block, ``smw_top``. It is a flat ASAP7 layout of 85,098 placed cells (release 1.1) and 14 register-file macros, with its pins on the west, north and east edges, its supply on M8 and M9, and a 20 x 20 um keep-out that stays open on M1 to M7 for the chip's process and voltage monitor. The chip team takes the block from the views listed below and from nothing else. Behaviour at the ports is given in the SMW interface, and the design itself in the SMW specification.

Release 1.1 (commit 8346384) is signed off: a release run of the sign-off on a build from a clean checkout passed every check. Figures here come from release 1.1 unless they name an earlier run. The views are rebuilt from the final database by ``make handoff``.

Release 1.2 changes function only. A functional ECO on release 1.1's routed database (``make eco_final``) gives the hazard unit an order matrix and a new ``lhz_ready`` rule, so that releases that wait together are sent in consecutive cycles (SMW interface, "Load-hazard port"). The outline, pins, pin order and supply are release 1.1's, and the view check holds the abstract to release 1.1's pin table. For the chip this changes two things at the ports:

* ``lhz_ready`` can be low for k cycles in a row while k releases wait (release 1.1: one cycle at a time). An announcement can so wait up to 16 cycles behind releases; every decision still comes 3 cycles after its transfer.
* The interface now states that a core reset can still raise ``m_axi_awvalid`` and ``m_axi_wvalid`` for a line closed before it, up to the third fabric edge after the first ``core_clk`` edge in reset (the fourth after ``core_rst_n`` falls while ``core_clk`` is the faster clock), and that the write completes before the core side leaves reset. Release 1.1 behaves the same.

With release 1.2, ``make signoff`` takes every view from the ECO's final database (``build/flow/results/asap7/smw/eco1/6_final.*``) and from the sign-off run of ``signoff/smw_eco1.toml`` that judged it. Release 1.2 is not yet signed off: see the README for its state.

Views
-----

All views are written into ``build/handoff/`` from the final database and from the sign-off run that judged it. ``make handoff`` refuses a sign-off run that did not judge exactly that database, or that read other register-file views.

================================ ===================================================================== ================
file                             content                                                               modes, corners
================================ ===================================================================== ================
``smw_top.gds``                  layout, register files as empty cells                                 
``smw_top.v``                    logical netlist, every cell except taps, fill and decaps              
``smw_top.pg.v``                 physical netlist, every cell with its VDD and VSS pins                
``smw_top.lef``                  abstract: outline, pins, supply pins, obstructions                    
``spef/smw_top_C.spef``          parasitics, sign-off's own extraction                                 SS, TT, FF
``sdc/smw_top_M_C.sdc``          constraints as sign-off's timer held them                             func, shift at SS, TT, FF
``lib/smw_top_M_C.lib``          timing models                                                         func, shift at SS, TT, FF
``smw_top_bumps.png``, ``.csv``  bumps, feed points, M9 straps and the keep-out                        
``ir/``                          static drop maps of VDD and VSS at 1.25 times the peak power          func, shift
``README.md``                    sources, sign-off verdict and checksums of every view                 
================================ ===================================================================== ================

Tie cells drive logic and are kept in the logical netlist, which equals the flow's final netlist. ASAP7 has one extraction rule set, and sign-off extracts once and reads the same file at each corner, so the three SPEF files are identical. The constraint files of one mode differ between corners only in the reference pin of the port delays (see below).

The abstract is checked against the netlist, the pin table and the timing models by ``make handoff_check``, and the check is shown to fail on its bad input by ``make handoff_bad_input``.

Outline and pins
----------------

The outline is 152.604 x 198.45 um. The south edge has no pins. Every signal pin is a single 0.024 um wide, 0.084 um deep shape on the die edge. The table gives the ports of each side and the span that they take along it, measured from the south end of the west and east edges and from the west end of the north edge.

===== ===== ====== ======================================================== =================
side  layer pins   ports                                                    span (um)
===== ===== ====== ======================================================== =================
west  M4    330    ``core_clk``, ``core_rst_n``, result port, event port    51.996 to 146.748
north M5    54     load-hazard port                                         3.324 to 18.588
north M5    35     ``scan_en``, ``scan_phase``, ``scan_in``, ``scan_out``   84.252 to 94.044
east  M4    646    ``fabric_clk``, ``fabric_rst_n``, AXI write master       5.916 to 191.676
===== ===== ====== ======================================================== =================

Each side holds its ports in the order of the top level's port list, every bus in bit order, at a spacing of 0.25 um (0.288 um after snapping to the M4 and M5 tracks). The order is set by the flow (``flow/pins.tcl``). The exact order, layer and offset of every pin is the committed table ``scripts/handoff/smw_top.boundary``, generated from the final database with ``make handoff_table``. The check holds the abstract to that table pin by pin, so a run that moves any pin fails the check until the table is renewed.

Obstructions and keep-out
-------------------------

M1 to M7 are obstructed over the whole outline except in the keep-out and in a notch of one routing pitch around each pin, which keeps the pins reachable from outside. Obstructions that cover a pin leave the router no access point at the chip (DRT-0073), so the check fails on them. M8 carries only the block's supply straps, which are given as they are drawn.

The keep-out spans (30.521, 39.69) to (50.521, 59.69) um. The block places no cell there and routes nothing on M1 to M7, which ``make handoff`` checks on the database before it writes the abstract. Only the block's M8 and M9 supply straps cross it.

Supply and monitor access
-------------------------

VDD and VSS straps run on M9 upright and on M8 across. From run r08 on, the M9 straps are 2.0 um wide and those of each net repeat every 6.25 um, placed so that two straps of each net lie wholly under every bump pad, and the M8 straps are 1.8 um wide and repeat every 6.0 um for each net (r07 had 1.6 um straps every 8 um on both). The M9 straps are the supply pins of the block over their full length. The M8 straps that cross the keep-out are pin shapes too, so that the monitor can reach both rails with its own vias from M7 to M8 inside the keep-out. The other M8 straps are obstructions. The abstract takes these shapes from the database, so it follows any change of the grid; the count of straps over the keep-out is given in the hand-off README of each build.

Bumps
-----

The bumps land on the M9 straps in a checkerboard of 16 um pads at a 50 um pitch, centred on the die, with every column and row that fits a whole pad: three columns and four rows, six bumps of each net. Each bump feeds the M9 straps of its net wholly under its pad, which are the power sources of the sign-off drop analysis. The map ``smw_top_bumps.png`` shows them with the straps and the keep-out, and ``smw_top_bumps.csv`` lists them.

==== ======== ======== ============
net  x (um)   y (um)   feed points
==== ======== ======== ============
VDD  26.302   24.225   2
VDD  126.302  24.225   2
VDD  76.302   74.225   2
VDD  26.302   124.225  2
VDD  126.302  124.225  2
VDD  76.302   174.225  2
VSS  76.302   24.225   2
VSS  26.302   74.225   2
VSS  126.302  74.225   2
VSS  76.302   124.225  2
VSS  26.302   174.225  2
VSS  126.302  174.225  2
==== ======== ======== ============

No pad reaches over the keep-out.

Clocks and port budgets
-----------------------

Two modes are signed off. In func the two clock pins carry their own asynchronous clocks. In shift the test controller drives one 400 MHz ``scan_clk`` into both pins.

============== =============== ============ ============ ========================================
mode           clock           period (ns)  uncertainty  pins
============== =============== ============ ============ ========================================
func           ``core_clk``    0.943        28 ps setup  ``core_clk``
func           ``fabric_clk``  1.25         38 ps setup  ``fabric_clk``
shift          ``scan_clk``    2.5          75 ps setup  ``core_clk`` and ``fabric_clk``
============== =============== ============ ============ ========================================

The ``core_clk`` period must be less than twice the ``fabric_clk`` period, at any phase, because the drain reads a closed line from the line macros a fixed number of fabric edges after the close queue shows it (SMW specification, "Drain read after a line closes"). At the rated clocks 3.11 ns are left, which cover the difference in insertion delay of the two clock trees at the macros.

Hold uncertainty is 8 ps in both modes. Port budgets are the time that the chip may take outside the block, counted from the mean arrival of the clock at the block's registers, which sign-off finds at each corner and names as the reference pin of every port delay. Every input and output has a minimum delay of 0.

================================================= ============== ============ ==========
ports                                             clock          budget (ps)  mode
================================================= ============== ============ ==========
result and event ports                            ``core_clk``   380          func
load-hazard port                                  ``core_clk``   425          func
AXI write master                                  ``fabric_clk`` 625          func
``scan_in``, ``scan_out`` (false paths)           ``core_clk``   380          func
every port, ``scan_en`` and ``scan_phase`` too    ``scan_clk``   1000         shift
================================================= ============== ============ ==========

In func ``scan_en`` and ``scan_phase`` are held at 0, and the scan ports are not timed. Paths between the two functional clocks and from the reset pins are bounded to 943 ps and have no hold check. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF. Cell and net delays are derated by 5% early and late, and the register files by 10%.

The timing models replace these budgets at the chip. Each is written in an OpenROAD session of its own from the final database, sign-off's parasitics and the effective constraints of its mode and corner without the driving cell, because ``write_timing_model`` would count the driver into every arc. They give setup and hold at each input pin and clock to output at each output pin against the clock at the block's pin, with the block's insertion delay included. The reset pins also have combinational arcs to the outputs that they gate. The clock insertion that the func models of release 1.1 give (their minimum and maximum clock tree paths, rising edge) is as follows.

============== =============== ==============
corner         ``core_clk``    ``fabric_clk``
============== =============== ==============
SS             339 to 476 ps   379 to 541 ps
TT             253 to 355 ps   280 to 404 ps
FF             205 to 287 ps   224 to 326 ps
============== =============== ==============

For the shift models the single ``scan_clk`` is written as two clocks of the same waveform, one on each pin, because ``write_timing_model`` would otherwise give every arc of ``scan_clk`` to both pins. Each shift arc therefore names the pin whose tree clocks its register, and the insertion of each pin is as in func.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low, and either one alone resets the whole engine. Both are asserted without a clock. ``core_rst_n`` gates ``res_ready``, ``lhz_ready``, ``evt_valid`` and ``lhz_rsp_valid`` low at once, and ``fabric_rst_n`` gates ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready``. The release of each is synchronized by two stages on its own clock. ``fabric_rst_n`` also reaches the core side through a two-stage synchronizer, so a core-side handshake can still complete at the first two core edges after it falls.

The chip must hold each reset low for at least 16 cycles of both clocks, with both clocks running. A core reset alone does not reset the AXI slave, so the drain completes every write that has started and takes its B response before the core side leaves reset. ``res_ready`` and ``lhz_ready`` rise at most 8 core cycles plus 6 fabric cycles after the later of the last reset release and the last AXI handshake of those writes.

Scan
----

Scan is entered with ``scan_en`` at 1 and ``scan_clk`` on both clock pins. The test controller counts ``scan_phase`` through 0, 1, 2 and 3, one step a ``scan_clk`` cycle. Each pin registers ``scan_phase`` on its own clock and gates four flop groups, and group g is clocked at the edge after the one that registered g. Each group therefore shifts at 100 MHz, 2.5 ns after the group before it. Capture uses the functional clocks with ``scan_en`` low.

The 16 chains run from ``scan_in[c]`` to ``scan_out[c]``, and chain c holds flops of group c / 4 only. The scan flops (SDFHx1) have only an inverting output, so a chain can invert. A ``DLLx1`` lockup latch stands wherever a chain passes from one pin's flops to the other's. The chains of release 1.1 are listed below.

===== ====== ======== ======== ===========
chain group  flops    lockups  inverting
===== ====== ======== ======== ===========
0     0      966      0        no
1     0      966      0        no
2     0      966      1        no
3     0      966      1        no
4     1      965      0        yes
5     1      965      0        yes
6     1      965      1        yes
7     1      966      1        no
8     2      965      0        yes
9     2      965      0        yes
10    2      965      0        yes
11    2      966      1        no
12    3      966      0        no
13    3      966      0        no
14    3      966      1        no
15    3      966      1        no
===== ====== ======== ======== ===========

A load therefore takes 966 group shifts, 9.66 us at 100 MHz a group. 31 flops are not scanned: the four ``scan_phase`` registers, 25 synchronizer first stages and the two reset-release flops of the reset synchronizers, which have an asynchronous reset and no scan twin. A shift simulation of the final netlist of release 1.1 flushes all 16 chains.

Power
-----

Power at TT with the bench workload is 54.4 mW in func, which is the peak, and 10.8 mW in shift (the project's own shift activity), both on release 1.1. The static drop maps are drawn with each mode scaled to 1.25 times the peak for the chip's grid planning. At the measured power the drop is 1.36% on VDD and 1.19% on VSS in func, and 0.299% and 0.254% in shift, within the specification's 2.4% and its shift share of 0.478%.

Estimates
---------

These figures rest on estimates and must be read as such:

* The register files have typical-only timing views, which sign-off derates by 10% at every corner. Every path through them is an estimate, in the block and in the models.
* Their power is enable-conditioned and comes from a view that the project wrote, so the macro share of the power and of the drop is an estimate.
* They are black boxes in the GDS, and neither DRC nor LVS sees inside them.

Open items
----------

Release 1.1 leaves no check open. These points need the chip team's attention:

* Functional setup at SS passes by 1.6 ps on one scheduler-to-merge path inside the block, after the final threshold-swap ECO.
* Hold at FF passes by 5.0 ps in both modes. A chip that times the block flat, with its own clock tree and parasitics around it, should check that margin again.
* The pin order is the top level's, and the pins' positions come from the flow's pin placement. The pin table is checked against each final run by ``make handoff``.
