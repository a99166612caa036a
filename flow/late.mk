# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
# Clock pins must stay within 60 ps of transition at the typical corner. Run
# r07 missed that on 10 pins at the ends of long leaf wires (87 ps), so the
# leaf clusters are kept smaller than the builder's default.
export CTS_CLUSTER_DIAMETER = 30

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# REPAIR MARGINS
# Extraction after routing read slews up to 12% above the global-route
# estimate in run r07 (89 pins over 0.32 ns), so slew and load are repaired
# with a margin.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
