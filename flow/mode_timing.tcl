# One mode at one corner, read as sign-off reads it: that corner's Liberty
# only, the mode's own constraints sourced once the tree is built, and no
# other constraints in the session. With both corners in one session the
# port reference register is a compromise between their mean arrivals, and a
# written SDC keeps the register chosen at the tree stage for every later
# stage. Run from the Makefile through the flow's run target.
#
#   MODE         func or shift
#   MODE_CORNER  slow, typ or fast (the flow's names for SS, TT and FF)
#   MODE_IN      database read from the results folder
#   MODE_OUT     database written after repair (none: report only)
#   MODE_REPAIR  none, hold or setup_hold
#   MODE_SPEF    parasitics to read instead of placement estimates, or
#                global_route for estimates from the global routes
#   MODE_REPORT  report file

set mode $::env(MODE)
set corner $::env(MODE_CORNER)
set repair $::env(MODE_REPAIR)

# DESIGN
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(MODE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if { [info exists ::env(MODE_SPEF)] && $::env(MODE_SPEF) eq "global_route" } {
  # Placement estimates hid 46 ps of setup miss at the slow corner in run
  # r08, which extraction after the route showed.
  estimate_parasitics -global_routing
} elseif { [info exists ::env(MODE_SPEF)] && $::env(MODE_SPEF) ne "" } {
  read_spef $::env(MODE_SPEF)
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/smw_$mode.sdc

proc ps { seconds } {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc failing { min_max } {
  set count 0
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}

proc summary { tag } {
  set setup [ps [sta::worst_slack_cmd max]]
  set hold [ps [sta::worst_slack_cmd min]]
  set line [format "%s %s %s: setup %s ps (%d failing), hold %s ps (%d failing)" \
    $::mode $::corner $tag $setup [failing max] $hold [failing min]]
  puts "MODE: $line"
  return $line
}

set report [open $::env(MODE_REPORT) w]
foreach name [array names ::clock_arrival::chosen] {
  puts $report "reference $name"
}
puts $report [summary before]

# REPAIR
if { $repair ne "none" } {
  set_dont_use $::env(DONT_USE_CELLS)
  set margin $::env(MODE_HOLD_MARGIN)
  # Setup is repaired with a margin: on placement estimates the repair of
  # the r10 trial tree closed to +0.3 ps at SS, and global routing then read
  # -9.6 ps on the same endpoints (u_merge.g_control[2].part_q[277], a
  # 740 ps path already in SLVT), where the repair after global routing
  # could no longer close it (-8.7 ps) and the routed release 1.0 ended at
  # -5.8 ps with no cell left to swap. The margin is taken while cells can
  # still be sized and buffered.
  if { $repair eq "setup_hold" } {
    repair_timing -setup -setup_margin $::env(MODE_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
  }
  # In shift, input ports whose paths end within 30 ps of a hold miss are
  # repaired with 20 ps more margin, as an earlier minimum input delay for
  # the repair alone. Input wires run from the die edge, and their routed
  # delay came out shorter than estimated: in run r08 scan_in[8] to its
  # chain's first flop went from +8.4 ps at global route to -8.8 ps at
  # sign-off, and in r09 m_axi_bid[0], fabric_rst_n and m_axi_awready (into
  # a line store macro's read enable) reached -7.4 ps at FF. On r09's tree
  # this repair took 638 hold buffers (186 without the margin); a margin on
  # the capture clock pins, which covers every path into a macro, took 1,236.
  set early_inputs {}
  if { $mode eq "shift" } {
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
        -group_path_count 200000 -endpoint_path_count 4 -unique_paths_to_endpoint -slack_max 30] {
      lappend early_inputs [get_full_name [get_property $path startpoint]]
    }
    set early_inputs [lsort -unique $early_inputs]
    puts "MODE: [llength $early_inputs] inputs repaired with more hold margin"
    if { [llength $early_inputs] > 0 } {
      set_input_delay {*}$::scan_outside -min [expr { -$::env(MODE_SCAN_IN_MARGIN) }] [get_ports $early_inputs]
    }
  }
  # Shift's port-to-port paths (a reset into an output's gating) keep 425 ps
  # of their 2.5 ns, and take about 1.7 times as long at SS as at FF. Hold
  # buffers at FF must leave them 185 ps of setup slack there, or they fail
  # at SS: the 20 ps margin took core_rst_n to evt_valid from 187 to 168 ps
  # at FF and from +16 to -24 ps at SS, on r09's tree.
  set setup_margin 0
  if { $mode eq "shift" && $corner eq "fast" } {
    set setup_margin $::env(MODE_SHIFT_SETUP_MARGIN)
  }
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  if { [llength $early_inputs] > 0 } {
    set_input_delay {*}$::scan_outside -min 0 [get_ports $early_inputs]
  }
  detailed_placement
  check_placement
  estimate_parasitics -placement
  puts $report [summary after]
}

# WORST PATH BY CLASS
# Each endpoint's worst path within 50 ps of failing is filed by its start
# (port or register) and its end (port, data or scan input, reset pin).
proc path_class { path } {
  set start [get_full_name [get_property $path startpoint]]
  set from [expr { [string first / $start] < 0 ? "port" : "register" }]
  set end [get_full_name [get_property $path endpoint]]
  if { [string first / $end] < 0 } {
    return "$from to port"
  }
  set pin [lindex [split $end /] end]
  if { $pin ni {D SI SE RESETN SETN ENA} } {
    return "$from to macro"
  }
  return "$from to register $pin"
}

foreach min_max {max min} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 50] {
    set key [path_class $path]
    set slack [get_property $path slack]
    if { ![dict exists $worst $key] } {
      dict set worst $key [list $slack 0 [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    if { $slack < 0 } {
      dict set worst $key [lreplace [dict get $worst $key] 1 1 \
        [expr { [lindex [dict get $worst $key] 1] + 1 }]]
    }
  }
  dict for {key entry} $worst {
    lassign $entry slack failing start end
    puts $report [format "class\t%s\t%s\t%.1f\t%d\t%s\t%s" $min_max $key $slack $failing $start $end]
  }
}

# PATHS
close $report
foreach min_max {max min} {
  report_checks -path_delay $min_max -group_path_count 8 -endpoint_path_count 1 \
    -format end >> $::env(MODE_REPORT)
}
report_checks -path_delay min -format full_clock_expanded >> $::env(MODE_REPORT)

if { $::env(MODE_OUT) ne "none" } {
  write_db $::env(RESULTS_DIR)/$::env(MODE_OUT)
}

set report [open $::env(MODE_REPORT) a]
puts $report complete
close $report
