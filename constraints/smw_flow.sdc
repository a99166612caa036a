source $::env(CONSTRAINTS_DIR)/smw_func.sdc

# TEST PORTS
# The flow leaves scan_en and scan_phase free, because OpenSTA passes no clock
# edge through a group clock gate whose enable is held at 1, and it times
# scan_in so that the chains get hold repair from their first flop. scan_en
# and scan_phase fan out into both clock domains. They are timed from the core
# clock's source with no delay, which bounds their trees to about one core
# period in either domain, and are not checked for hold.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_case_analysis [get_ports {scan_en scan_phase[*]}]
set test_inputs [get_ports {scan_en scan_phase[*]}]
set_input_delay 0 -clock core_clk $test_inputs
set_false_path -hold -from $test_inputs

# RESET GATES IN SHIFT
# The flow times only the functional constraints, but in shift the reset pins
# take the 1.0 ns input budget of every port, which leaves 425 ps from a reset
# pin to an output that it gates. Those paths are held here to 425 ps after
# each output's functional budget, so that the flow repairs them for shift.
set shift_reset_gate 425
set_max_delay [expr {$shift_reset_gate + 380}] -ignore_clock_latency -from $resets \
  -to [get_ports {res_ready evt_valid}]
set_max_delay [expr {$shift_reset_gate + 425}] -ignore_clock_latency -from $resets \
  -to [get_ports {lhz_ready lhz_rsp_valid}]
