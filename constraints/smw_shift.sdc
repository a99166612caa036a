# SCAN CLOCK
# The test controller drives the same 400 MHz clock into both clock pins. Every
# group is timed at each of its edges, although it shifts only at every fourth,
# which is never optimistic.
create_clock -name scan_clk -period 2500 [get_ports {core_clk fabric_clk}]
set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# scan_en is timed as an input rather than held at 1. OpenSTA passes no clock
# through a group clock gate whose functional enable is held at 0, and with
# scan_en free every path is timed at 2.5 ns, which is never optimistic.
set scan_outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 1000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max 1000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register-file macros have only a typical view, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
