# Group gate 2 of core_clk six times as slow as its siblings.
set_timing_derate -late -cell_delay 6.0 [get_cells {u_core_groups.group\[2\].gate.gate}]
