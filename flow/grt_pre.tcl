# GLOBAL ROUTE STAGE SETTINGS
# Sourced as the flow's PRE_GLOBAL_ROUTE_TCL hook, so that these hold for the
# global-route stage alone.
source [file join [file dirname [info script]] grt_layers.tcl]

# FANOUT
# Extraction after the detailed route reads high-fanout nets slower than the
# global-route estimate does: on the release 1.0 database the eleven nets
# with a load slew of 0.24 ns or more at FF had 44 to 102 loads each, and
# read 1.10 to 1.44 times their global-route estimate at SS (the worst, 88
# loads behind one BUFx10, 0.331 ns extracted against 0.231 ns estimated,
# over the 0.32 ns limit). No net with fewer loads came near the limit. The
# repair after global routing therefore splits every net of more than 64
# loads (80 nets on the r10 trial's tree; 75 fanout violations, 174 buffers
# in r10).
set_max_fanout 64 [current_design]

# DESIGN REPAIR
# In r10 the fanout split left the nets that it made unrepaired: 43 of its
# BUFx2 buffers drove 64 loads each at 350 to 409 ps on the global-route
# estimate itself, and 22 nets were still over 300 ps after the final ECO's
# faster flavours. The stage's design repair therefore runs a second time,
# for the nets that the first one made.
#
# HIGH-FANOUT DRIVERS AND CLOCK REPEATERS
# The drivers of high-fanout nets are then sized for the extraction
# (flow/grt_fanout.tcl), and a long clock net of one load gets a repeater
# (flow/grt_clock.tcl); the stage's legalization and incremental global
# route that follow the design repair take the new and resized cells. A
# try of both just before the timing repair instead stopped that repair
# with EST-0104 (inconsistent parasitics state) after the sizing. Two nets
# that the second design repair makes read 320.0 ps to the sizing, before
# and after their global route, behind buffers that it had already made
# BUFx16f (a placement estimate reads 40 ps); a size that does not speed a
# net up is therefore taken back, and such a net is named in the log.
source [file join [file dirname [info script]] grt_fanout.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] grt_clock.tcl]
if { [info procs ::orfs_repair_design_helper] eq "" } {
  rename ::repair_design_helper ::orfs_repair_design_helper
}
proc ::repair_design_helper { } {
  ::orfs_repair_design_helper
  ::orfs_repair_design_helper
  ::grt_fanout::size_drivers 32 220.0
  ::grt_clock::repeat
}

# SETUP MARGIN
# The repair after global routing keeps 20 ps of setup slack for the step
# from global-route estimates to extracted parasitics, which it cannot see:
# run r09 read -5.2 ps at SS at global route and -28.6 ps on the routed
# database before the final ECO, and its release -5.8 ps at sign-off on an
# endpoint that the ECO could not mend. The mode sessions after the tree
# keep 20 ps for the step before it (flow/mode_timing.tcl).
set ::env(SETUP_SLACK_MARGIN) 20
