# The flow's target for the clock tree's transitions, read by the own clock
# slew check (scripts/check_clock_slew.tcl) beside each mode's constraints.
# Sign-off holds every clock pin to 60 ps at TT; the tree and the final ECO
# (flow/clock_slew.tcl) aim at 55 ps at the slow corner, which leaves margin
# at TT. The sign-off constraints of each mode carry no such limit.
set_max_transition 55 -clock_path [all_clocks]
