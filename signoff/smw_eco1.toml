include = ["signoff/smw_eco1.limits.toml", "signoff/smw_power_sources.toml", "signoff/smw_eco1_frozen.toml"]
design = "eco/design.json"
# One flat block of about 90,000 instances: every tool gets three times its time-out.
patience = 3

[files]
synth = "build/flow/results/asap7/smw/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/smw/eco1/6_final.odb"
gds = "build/flow/results/asap7/smw/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smw_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/flow/lib/fakeregfile_64x64.lib", typical = "build/flow/lib/fakeregfile_64x64.lib", fast = "build/flow/lib/fakeregfile_64x64.lib" }
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/flow/lib/fakeregfile_128x64.lib", typical = "build/flow/lib/fakeregfile_128x64.lib", fast = "build/flow/lib/fakeregfile_128x64.lib" }
model = ["rtl/sim/fakeregfile_128x64.v"]

[sim]
models = ["rtl/sim/ICGx1_ASAP7_75t_R.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplan and global placement"

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches are placed by the scan stitch wherever a chain passes from one clock pin's flops to the other's, and feed only the scan input of the next flop"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wlast"]
reason = "every write is a single 64-byte INCR beat, so the burst fields and the last flag are fixed by the interface"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "the write address is the line address times 64, so its six low bits are zero"

[[allow]]
what = "constant_output"
names = ["evt_data[20]", "evt_data[21]", "evt_data[22]", "evt_data[23]", "evt_data[27]", "evt_data[31]"]
reason = "no event code uses the top of the detail field, stream IDs are three bits wide and event codes stop at 5"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.core_pin_sync.*"]
reason = "the core reset pin is asserted without a clock and released through a two-stage reset synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_reset.fabric_pin_reset_sync.*"]
reason = "the fabric reset pin is asserted without a clock and released through a two-stage reset synchronizer on fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["fabric_rst_n"]
to = ["u_reset.fabric_pin_sync.*"]
reason = "the fabric reset pin is sampled as data by a two-stage synchronizer on core_clk, so both of its edges reach the core side on a core edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.drain_request_q"]
reason = "the drain request is a level held until the idle acknowledgement returns, and crosses to fabric_clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.ack_q"]
reason = "the idle acknowledgement is a level held until the request falls, and crosses to core_clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_close_queue.wgray_q"]
reason = "Gray-coded write pointer of the close queue, which moves one step per push, into a two-stage synchronizer on fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_close_queue.rgray_q"]
reason = "Gray-coded read pointer of the close queue, which moves one step per pop, into a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_retire_queue.wgray_q"]
reason = "Gray-coded write pointer of the retire queue, which moves one step per push, into a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_retire_queue.rgray_q"]
reason = "Gray-coded read pointer of the retire queue, which moves one step per pop, into a two-stage synchronizer on fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_close_queue.storage[*].word_q"]
to = ["u_close_queue.rdata"]
reason = "close-queue entries are written on core_clk and read on fabric_clk only after the synchronized write pointer shows them, and stay unchanged until the synchronized read pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_retire_queue.storage[*].word_q"]
to = ["u_retire_queue.rdata"]
reason = "retire-queue entries are written on fabric_clk and read on core_clk only after the synchronized write pointer shows them, and stay unchanged until the synchronized read pointer frees them"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out is driven by the last flop of each chain, whatever its clock, and is read only in shift, where both clock pins take scan_clk"

# ECO

[[fault]]
patch = "eco/faults/withdrawn_release_order.patch"
build = "make eco_src"
fails = "bench"

[[goal]]
figure = "bench_hazard_release_excess_cycles"
max = 0

# The patch's own bounds: no start cell moves or changes size, the removed
# cells are the 153 of the frozen table, and the patch stays within 3% of
# release 1.1's 85,098 cells. At most 7% of release 1.1's 85,913 nets are
# rerouted: the bound of an ECO that routes only the patch's nets and those
# on macro pins (2,455). The ECO's route takes every signal wire off
# (eco/eco1_route.tcl), so this goal is missed; signoff/pending lists it
# with its figure.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 153

[[goal]]
figure = "cells_added"
max = 2553

[[goal]]
figure = "nets_rerouted"
max = 6014
