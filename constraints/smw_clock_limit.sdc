# CLOCK PATH TRANSITION
# Every pin of both clock trees, at every corner and in both modes. The flow
# reads this file through its own constraints and builds the trees to meet it
# at SS, and the project's clock-slew check measures the final layout against
# it. The sign-off constraints of each mode carry no such limit.
set_max_transition -clock_path 55 [all_clocks]
