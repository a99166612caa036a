source $::env(CONSTRAINTS_DIR)/smw_func.sdc

# FLOW ONLY
# The flow repairs in this functional view. Shift mode is repaired and both
# modes are checked in sessions of their own (flow/mode_timing.tcl), one
# corner each, as sign-off reads them.
#
# scan_en and scan_phase are freed after the port budgets are set, because
# the resizer takes a net held by case analysis for a constant and leaves it
# unbuffered: with 15,677 scan enables on one net, shift setup then missed by
# 77 ns in run r08. They are timed from the core clock's source with no
# delay, which bounds their trees to about one core period, and are not
# checked for hold.
unset_case_analysis [get_ports {scan_en scan_phase[*]}]
set test_inputs [get_ports {scan_en scan_phase[*]}]
set_input_delay 0 -clock core_clk $test_inputs
set_false_path -hold -from $test_inputs

# CLOCK PATH TRANSITION
source $::env(CONSTRAINTS_DIR)/smw_clock_limit.sdc
