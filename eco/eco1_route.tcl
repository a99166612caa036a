# Detailed route, antenna repair and fill of the ECO's global-route database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_start.sdc

set block [ord::get_db_block]

# WIRES
# In an incremental route of this database the router finds no access
# point on some pins of nets that the ECO does not touch and that keep
# their wires (line-macro pins, scan-enable pins), and stops with DRT-1231
# when a pass rips such a net up; routed from nothing, those nets route.
# Every signal wire is therefore taken off, and the router routes the
# whole design again on the global routes that the database keeps, the
# patch's included. Sign-off's nets_rerouted then counts far more nets than
# the ECO's goal allows: a miss, listed in signoff/pending.
set cleared 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO1: wires of $cleared nets taken off"

# DETAILED ROUTE
# With the flow's settings.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco1_maze.log -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if { ![design_is_routed] } {
  error "ECO1: unrouted nets after the detailed route"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
