# TIMING ECO on the routed database, as a stage of its own.
#
# Sourced as the flow's POST_DENSITY_FILL_TCL hook. The density-fill step
# loads 5_route.odb and, with metal fill off on this platform, only copies it
# to 6_1_fill.odb; this script then changes the database in two rounds and
# writes 6_1_fill.odb itself, which the final report reads.
#
# 1. Clock pin slew (flow/clock_slew.tcl), off (::eco_clock_slew below):
#    clock nets whose sinks see a slow edge are split by a new buffer, and
#    these nets are routed again (incremental global route, then the
#    detailed router on the whole database with every other wire kept); the
#    result would be 6_0_eco_clock.odb. On r08 the router went through the
#    whole design again at the pace of a full route.
# 2. Threshold-voltage swaps: cells take faster or slower flavours. ASAP7's
#    flavours of one cell share their layout but for the threshold implant,
#    so a swap moves no pin and needs no new routing. A repair that sized,
#    buffered or moved cells would need the detailed router again, and one
#    router pass over this design takes half an hour or more (runs r07, r08).
#
# Each round's changes are chosen in an analysis session of its own (this
# script again, with ECO_ANALYSIS set to clock or swap), on parasitics
# extracted and read for each corner, and written as a Tcl file
# (6_eco_clock.tcl, 6_eco_swaps.tcl); the hook then makes them on the
# database as loaded. Extraction rewrites the wiring that it reads, and a
# database written after it had three times the routing violations of its
# input (r07), so the database that is written never sees an extraction.

set eco_script [file normalize [info script]]

proc readable_swaps { path } {
  if { ![file readable $path] } {
    error "ECO: the analysis session wrote no $path"
  }
  return $path
}

proc eco_log { msg } {
  puts "ECO: $msg"
}

proc eco_extract { tag } {
  set spef $::env(RESULTS_DIR)/6_eco_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_ps { seconds } {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Worst slack and total negative slack of one corner, in ps.
proc eco_slack { corner min_max } {
  set scene [sta::find_scene $corner]
  return [list [eco_ps [sta::worst_slack_scene $scene $min_max]] \
    [eco_ps [sta::total_negative_slack_scene_cmd $scene $min_max]]]
}

proc eco_report { tag } {
  foreach corner {slow fast} {
    lassign [eco_slack $corner max] wns tns
    lassign [eco_slack $corner min] hwns htns
    eco_log "$tag $corner: setup WNS $wns ps, TNS $tns ps; hold WNS $hwns ps, TNS $htns ps"
  }
}

proc eco_vt_count { } {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] } {
      dict incr counts $vt
    }
  }
  return $counts
}

# CLOCK PIN SLEW
# The first round splits the clock nets whose sinks see a slow edge
# (flow/clock_slew.tcl), chosen in an analysis session on extracted
# parasitics at the slow corner, and routes the changed nets again on the
# routed database: the fillers are taken out, only the new and moved buffers
# are legalized, the changed nets lose their wires and get new global and
# detailed routes, and the fillers go back.
#
# The round is off. On r08 the detailed router, started on the routed
# database with 65 nets changed, went through the whole design again: its
# first pass had reached 10% after 8 min 20 s at 8 threads, the pace of a
# full route (2 h 33 min at 12 threads), and the run was stopped. The split
# belongs in the tree stage, before routing (runs/r08_route_and_signoff.rst).
set ::eco_clock_slew 0
set ::eco_clock_target 55.0

proc eco_clock_route { edits } {
  set block [ord::get_db_block]
  set in [open $edits]
  set count [regexp -all -line {^clock_slew::edit } [read $in]]
  close $in
  if { $count == 0 } {
    eco_log "clock slew: no clock net to split"
    return
  }
  remove_fillers
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  source $edits
  detailed_placement
  foreach inst $held {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  set nets [lsort -unique $::clock_slew::touched]
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  eco_log "clock slew: [llength $::clock_slew::made] buffers added, [llength $nets] nets to route again"
  global_route -end_incremental
  # Started again on its own wiring, the router can stop with DRT-1231 on a
  # pin whose wire ends in a via just past a worker's edge, on a net that was
  # not touched (runs/r07_pass0_analysis.rst). That net loses its wires too,
  # keeps its guide, and the router runs again, at most four times.
  for { set attempt 1 } { 1 } { incr attempt } {
    set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_clock_drc.rpt \
      -droute_end_iter 64 -verbose 1 } message]
    if { !$failed } {
      break
    }
    if { $attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name] } {
      error "ECO: the detailed router stopped: $message"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      error "ECO: the detailed router stopped on $pin_name, which is not in the design: $message"
    }
    set net [[$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] getNet]
    eco_log "clock slew: router attempt $attempt stopped on $pin_name; [$net getName] is routed again"
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if { ![design_is_routed] } {
    error "ECO: the design has unrouted nets after the clock edits"
  }
}

if { ![info exists ::env(ECO_ANALYSIS)] } {
  set swap_db 5_route.odb
  if { $::eco_clock_slew } {
    set edits $::env(RESULTS_DIR)/6_eco_clock.tcl
    file delete $edits
    exec env ECO_ANALYSIS=clock ECO_DB=5_route.odb $::env(OPENROAD_EXE) -no_init -no_splash \
      -threads $::env(NUM_CORES) -exit $eco_script >@ stdout 2>@ stderr
    source $::env(FLOW_DIR)/clock_slew.tcl
    eco_clock_route [readable_swaps $edits]
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
    set swap_db 6_0_eco_clock.odb
  }

  set swaps $::env(RESULTS_DIR)/6_eco_swaps.tcl
  file delete $swaps
  exec env ECO_ANALYSIS=swap ECO_DB=$swap_db $::env(OPENROAD_EXE) -no_init -no_splash \
    -threads $::env(NUM_CORES) -exit $eco_script >@ stdout 2>@ stderr
  source [readable_swaps $swaps]
  set shift_swaps $::env(RESULTS_DIR)/6_eco_shift_swaps.tcl
  file delete $shift_swaps
  exec env ECO_ANALYSIS=shift ECO_DB=$swap_db $::env(OPENROAD_EXE) -no_init -no_splash \
    -threads $::env(NUM_CORES) -exit $eco_script >@ stdout 2>@ stderr
  source [readable_swaps $shift_swaps]
  if { ![design_is_routed] } {
    error "ECO: the design has unrouted nets after the swaps"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  return
}

# ANALYSIS SESSIONS
# The functional constraints are read afresh once the parasitics are in, so
# that the port budgets count from this database's mean clock arrival, as at
# sign-off, and not from the register that the tree stage chose.
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/6_eco_empty.sdc w]
load_design $::env(ECO_DB) 6_eco_empty.sdc
set ::eco_swaps {}

# The shift session starts from the functional session's extraction and
# swaps, and repairs hold in the shift constraints (see SHIFT MODE below).
set ::eco_mode [expr { $::env(ECO_ANALYSIS) eq "shift" ? "shift" : "func" }]
set ::eco_func_tight [dict create]
if { $::eco_mode eq "shift" } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_before.spef
  }
  source [readable_swaps $::env(RESULTS_DIR)/6_eco_swaps.tcl]
  foreach name [split [read [open [readable_swaps $::env(RESULTS_DIR)/6_eco_func_tight.txt]]] \n] {
    if { $name ne "" } {
      dict set ::eco_func_tight $name 1
    }
  }
} else {
  eco_extract before
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/smw_$::eco_mode.sdc
set_propagated_clock [all_clocks]

if { $::env(ECO_ANALYSIS) eq "clock" } {
  source $::env(FLOW_DIR)/clock_slew.tcl
  # One round: the new nets have no parasitics until they are routed.
  clock_slew::repair $::eco_clock_target 1 {} eco
  clock_slew::write $::env(RESULTS_DIR)/6_eco_clock.tcl
  exit
}
eco_report "$::eco_mode before"
set hold_before {}
foreach corner {slow fast} {
  lappend hold_before [lindex [eco_slack $corner min] 0]
}
eco_log "cells by flavour before: [eco_vt_count]"

# The flow's resizer cannot do this here: its threshold swap ends in a crash
# of the global router's change callback (signal 11 in addDirtyNet), and its
# other moves need parasitics from global routes that the routed database does
# not hold (RSZ-0074). The swap is therefore made by this loop: each pass takes
# the worst path to every failing endpoint at the slow corner and gives every
# combinational cell on it its SLVT flavour, with the extracted parasitics
# kept, until no endpoint fails or no cell is left to swap. Registers, latches
# and clock gates keep their flavour, so no launch or capture moves.
proc eco_faster_master { inst } {
  set master [$inst getMaster]
  if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt] } {
    return ""
  }
  if { [$master isSequential] || [string match "ICG*" $base] || [string match "DLL*" $base] } {
    return ""
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# No incremental global routing is opened around the swaps: its end reroutes
# the nets of every swapped cell and takes their detailed wiring away, which
# the extraction after the swaps showed as 8.5 ps of new hold miss at the fast
# corner in the trial on r07.
set swapped 0
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set ends [find_timing_paths -corner slow -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0]
  if { [llength $ends] == 0 } {
    break
  }
  set todo [dict create]
  foreach end $ends {
    # The points begin with the launch clock's path through the tree; only
    # the cells after the startpoint are data path.
    set start [get_full_name [get_property $end startpoint]]
    set in_data 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { !$in_data } {
        set in_data [expr { [get_full_name $pin] eq $start }]
        continue
      }
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if { $inst eq "NULL" || [dict exists $todo [$inst getName]] } {
        continue
      }
      set faster [eco_faster_master $inst]
      if { $faster ne "" && $faster ne "NULL" } {
        dict set todo [$inst getName] [$faster getName]
      }
    }
  }
  if { [dict size $todo] == 0 } {
    eco_log "pass $pass: [llength $ends] failing endpoints, no cell left to swap"
    break
  }
  dict for {name master} $todo {
    replace_cell $name $master
    lappend ::eco_swaps [list $name $master]
  }
  # Paths kept from before the swap point at timing arcs that the swap
  # replaced, and reading them aborts OpenSTA: time everything again.
  sta::delays_invalid
  incr swapped [dict size $todo]
  lassign [eco_slack slow max] wns tns
  eco_log "pass $pass: [llength $ends] failing endpoints, [dict size $todo] cells to SLVT;\
 slow setup WNS $wns ps, TNS $tns ps"
}
eco_log "$swapped cells swapped to SLVT"

# The instance terminal that drives the net of an instance terminal, or "".
proc eco_driver { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return $other
    }
  }
  return ""
}

# USEFUL SKEW AT THE CAPTURE LEAF (functional session only)
# Where an endpoint still fails at SS with no data cell left to swap, its
# capture clock can come later: the leaf buffer that drives its clock pin
# takes the next slower flavour (SLVT to LVT, LVT to RVT), which keeps its
# layout and adds about 10 ps at SS and 4 ps at FF to a BUFx12 with 23 to
# 46 fF of load. In release 1.0 the last setup miss (-5.8 ps) had a launch
# leaf 53 ps later than its capture leaf on the r10 trial's tree. Every flop
# on the leaf then launches later and captures later, so a swap stays only
# if the slow-corner setup WNS improves and TNS does not worsen, the
# fast-corner hold WNS stays at or above the lesser of its value before and
# 2 ps, and every pin of the leaf's net keeps its edge within the 55 ps
# clock-pin target at SS. A leaf that drives anything but flops is left as it is. Shift hold is
# repaired after it in the shift session.
proc eco_clock_slower_master { inst } {
  if { ![regexp {^(BUF[^_]*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base vt] } {
    return ""
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $vt]]
}

proc eco_port_registers { } {
  set found [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if { [string first / [get_full_name $end]] >= 0 } {
      dict set found [[[sta::sta_to_db_pin $end] getInst] getName] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 100] {
    set start [get_property $path startpoint]
    if { [string first / [get_full_name $start]] >= 0 } {
      dict set found [[[sta::sta_to_db_pin $start] getInst] getName] 1
    }
  }
  return $found
}

# The leaf buffer that clocks an endpoint's flop, if it may be slowed.
proc eco_capture_leaf { end } {
  set pin [get_property $end endpoint]
  if { [string first / [get_full_name $pin]] < 0 } {
    return ""
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL" } {
    return ""
  }
  set out [eco_driver [$inst findITerm CLK]]
  if { $out eq "" } {
    return ""
  }
  set leaf [$out getInst]
  if { [eco_clock_slower_master $leaf] in {"" NULL} } {
    return ""
  }
  foreach iterm [[$out getNet] getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      set master [[$iterm getInst] getMaster]
      if { ![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock] } {
        return ""
      }
    }
  }
  return $leaf
}

# Port registers must stay within 5% of the period of their clock's mean
# arrival (47.2 ps on core_clk) at sign-off. A leaf that clocks port
# registers is slowed only while they stay within 30 ps of the mean, read on
# the loaded corners' latest arrivals. The port-register balance of the tree
# stage puts a buffer above registers that lie early, so slowing such a leaf
# brings them nearer the mean.
set ::eco_port_offset 30.0

proc eco_clock_of { name } {
  if { ![info exists ::eco_register_clock] } {
    set ::eco_register_clock [dict create]
    foreach clock {core_clk fabric_clk} {
      foreach cell [all_registers -clock $clock] {
        dict set ::eco_register_clock [[sta::sta_to_db_inst $cell] getName] $clock
      }
    }
  }
  if { ![dict exists $::eco_register_clock $name] } {
    return ""
  }
  return [dict get $::eco_register_clock $name]
}

proc eco_clock_mean { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if { [string is double -strict $time] && abs($time) < 1e9 } {
      set total [expr { $total + $time }]
      incr count
    }
  }
  return [expr { $count > 0 ? $total / $count : 0.0 }]
}

# The largest distance of the named registers' clock arrival from their
# clock's mean, in ps (0 for none; a register on no functional clock counts
# as over the limit).
proc eco_port_offset { names } {
  set worst 0.0
  set means [dict create]
  foreach name $names {
    set clock [eco_clock_of $name]
    if { $clock eq "" } {
      return 1e9
    }
    if { ![dict exists $means $clock] } {
      dict set means $clock [eco_clock_mean $clock]
    }
    set time [get_property [get_pins $name/CLK] arrival_max_rise]
    set worst [expr { max($worst, abs($time - [dict get $means $clock])) }]
  }
  return $worst
}

# The slowest edge on any pin of a net, in ps, at the loaded corners.
source [file join $::env(FLOW_DIR) grt_fanout.tcl]
proc eco_net_edge { db_net } {
  return [grt_fanout::edge $db_net]
}

proc eco_leaf_registers { leaf } {
  set names {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}

set delayed 0
if { $::eco_mode eq "func" } {
  set port_registers ""
  set tried [dict create]
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    set ends [find_timing_paths -corner slow -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0]
    if { [llength $ends] == 0 } {
      break
    }
    set leaves {}
    foreach end $ends {
      set leaf [eco_capture_leaf $end]
      if { $leaf ne "" && ![dict exists $tried [$leaf getName]] } {
        dict set tried [$leaf getName] 1
        lappend leaves $leaf
      }
    }
    if { [llength $leaves] == 0 } {
      eco_log "clock leaf pass $pass: [llength $ends] failing endpoints, no leaf left to slow"
      break
    }
    if { $port_registers eq "" } {
      set port_registers [eco_port_registers]
    }
    foreach leaf $leaves {
      set on_port {}
      foreach name [eco_leaf_registers $leaf] {
        if { [dict exists $port_registers $name] } {
          lappend on_port $name
        }
      }
      lassign [eco_slack slow max] wns tns
      set hold [lindex [eco_slack fast min] 0]
      set master [[$leaf getMaster] getName]
      set slower [[eco_clock_slower_master $leaf] getName]
      replace_cell [$leaf getName] $slower
      sta::delays_invalid
      lassign [eco_slack slow max] new_wns new_tns
      set new_hold [lindex [eco_slack fast min] 0]
      set edge [eco_net_edge [[$leaf findITerm Y] getNet]]
      set offset [eco_port_offset $on_port]
      set keep [expr { $new_wns > $wns && $new_tns >= $tns
        && $new_hold >= min($hold, 2.0) && $edge <= $::eco_clock_target && $offset <= $::eco_port_offset }]
      eco_log [format "clock leaf %s to %s: slow setup WNS %s to %s ps, TNS %s to %s ps; fast hold WNS %s to %s ps; edge %.1f ps; %d port registers, %.1f ps from their clock's mean; %s" \
        [$leaf getName] $slower $wns $new_wns $tns $new_tns $hold $new_hold $edge [llength $on_port] $offset \
        [expr { $keep ? "kept" : "undone" }]]
      if { $keep } {
        lappend ::eco_swaps [list [$leaf getName] $slower]
        incr delayed
      } else {
        replace_cell [$leaf getName] $master
        sta::delays_invalid
      }
    }
  }
}
eco_log "$delayed clock leaf buffers given a slower flavour"

# CLOCK PIN SLEW (functional session only)
# The project's clock-slew check holds every pin of the tree to 55 ps at SS.
# A clock net with a pin over it whose driver is a buffer of the LVT or RVT
# flavour takes the next faster flavour (same layout, no routing), whose
# steeper output edge reaches the far loads sooner: on r10's global-route
# parasitics a BUFx12 leaf with 43 ps at its output read 60 ps at loads 54 um
# apart. The swap moves the net's flops earlier, so it stays only if the
# slowest edge on the net falls, the slow-corner setup WNS stays at or above
# the lesser of its value and 0 with TNS no worse, and the fast-corner hold
# WNS stays at or above the lesser of its value and 2 ps.
proc eco_clock_faster_master { inst } {
  if { ![regexp {^(BUF[^_]*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt] } {
    return ""
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {R L L SL} $vt]]
}

# One pass over the nets of one kind (CLOCK or SIGNAL) with a pin over the
# limit (ps); faster names the procedure that gives a driver's faster master
# or "", and steps how many swaps one driver may take.
proc eco_edge_pass { kind limit faster steps tag } {
  set slow_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq $kind && [eco_net_edge $net] > $limit } {
      lappend slow_nets $net
    }
  }
  eco_log "$tag: [llength $slow_nets] nets with a pin over $limit ps"
  set swaps 0
  foreach net $slow_nets {
    for { set step 0 } { $step < $steps } { incr step } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      set master [$faster $inst]
      if { $master in {"" NULL} } {
        break
      }
      set edge [eco_net_edge $net]
      if { $edge <= $limit } {
        break
      }
      lassign [eco_slack slow max] wns tns
      set hold [lindex [eco_slack fast min] 0]
      set old [[$inst getMaster] getName]
      replace_cell [$inst getName] [$master getName]
      sta::delays_invalid
      set new_edge [eco_net_edge $net]
      lassign [eco_slack slow max] new_wns new_tns
      set new_hold [lindex [eco_slack fast min] 0]
      set keep [expr { $new_edge < $edge && $new_wns >= min($wns, 0.0) && $new_tns >= $tns
        && $new_hold >= min($hold, 2.0) }]
      eco_log [format "%s: %s to %s, edge %.1f to %.1f ps; slow setup WNS %s to %s ps; fast hold WNS %s to %s ps; %s" \
        $tag [$inst getName] [$master getName] $edge $new_edge $wns $new_wns $hold $new_hold \
        [expr { $keep ? "kept" : "undone" }]]
      if { !$keep } {
        replace_cell [$inst getName] $old
        sta::delays_invalid
        break
      }
      lappend ::eco_swaps [list [$inst getName] [$master getName]]
      incr swaps
    }
  }
  set left 0
  foreach net $slow_nets {
    if { [eco_net_edge $net] > $limit } {
      incr left
    }
  }
  eco_log "$tag: $swaps drivers given a faster flavour; $left nets still over $limit ps"
}

if { $::eco_mode eq "func" } {
  eco_edge_pass CLOCK $::eco_clock_target eco_clock_faster_master 2 "clock slew"
}

# SIGNAL SLEW (functional session only)
# Sign-off holds every signal pin to 0.32 ns at each corner. After the
# route a net can only be helped without new wiring by a faster driver: a
# net with a pin over 300 ps (20 ps kept for the step from this extraction to
# sign-off's) gives its driver the SLVT flavour on the same terms as above.
# In release 1.0 one net read 0.331 ns at FF at sign-off.
set ::eco_signal_target 300.0
if { $::eco_mode eq "func" } {
  eco_edge_pass SIGNAL $::eco_signal_target eco_faster_master 1 "signal slew"
}

# The faster cells also shorten hold paths through them. Each pass takes
# every endpoint within 2 ps of a hold miss at the fast corner and walks back
# from it through the cells that drive it, up to four cells, to the first
# one that can take the next slower flavour (SLVT to LVT, LVT to RVT) with
# more than 40 ps of setup slack at its output, and swaps that one. The walk
# goes on past a cell only through its single input. (Reading the points of a
# hold path after the swaps aborts OpenSTA in Path::prevArc, so the path
# itself is not read.)
proc eco_slower_master { inst } {
  set master [$inst getMaster]
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt] } {
    return ""
  }
  if { [$master isSequential] || [string match "ICG*" $base] || [string match "DLL*" $base] } {
    return ""
  }
  set slower [dict get {SL L L R} $vt]
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$slower]
}


proc eco_hold_candidate { endpoint } {
  set iterm [sta::sta_to_db_pin $endpoint]
  for { set level 0 } { $level < 4 && $iterm ne "NULL" && $iterm ne "" } { incr level } {
    set out [eco_driver $iterm]
    if { $out eq "" } {
      return ""
    }
    set inst [$out getInst]
    if { [[$inst getMaster] isSequential] } {
      return ""
    }
    set slower [eco_slower_master $inst]
    # In the shift constraints a cell is slowed only where the functional
    # session found 40 ps or more of setup slack at its output, so that no
    # functional path is slowed unseen. In r09, with one load a cell as the
    # rule, 7 shift hold endpoints at FF kept -6.9 ps.
    if { $::eco_mode eq "shift" && [dict exists $::eco_func_tight [$inst getName]] } {
      set slower ""
    }
    if { $slower ne "" && $slower ne "NULL" } {
      set pin [get_pins [$inst getName]/[[$out getMTerm] getName]]
      set setup_slack [get_property $pin slack_max]
      if { $setup_slack eq "INF" || $setup_slack > 40 } {
        return [list [$inst getName] [$slower getName]]
      }
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] } {
        lappend inputs $other
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# The endpoints within margin ps of a hold miss, read as pin slacks: after
# the swaps, reading a path end of find_timing_paths at min aborted OpenSTA
# (r08, in Properties::getProperty), as reading a hold path's points did (r07).
# The pins are kept as timer objects: a pin's full name has no escapes, and
# the database's instance names have them, so a lookup by name found none of
# the bus registers (in r08 only 2 cells were slowed).
# Register data and asynchronous pins, and the macros' inputs other than
# their clocks: in r09 at global route the worst shift hold path ended at a
# register file's read enable (m_axi_awready to u_line_store.mask ren_in).
proc eco_hold_pins { } {
  set pins [concat [all_registers -data_pins] [all_registers -async_pins]]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK" } {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc eco_hold_ends { margin } {
  set ends {}
  foreach pin [eco_hold_pins] {
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] && $slack < $margin } {
      lappend ends $pin
    }
  }
  return $ends
}

set slowed 0
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set ends [eco_hold_ends 2.0]
  if { [llength $ends] == 0 } {
    break
  }
  set todo [dict create]
  foreach end $ends {
    set candidate [eco_hold_candidate $end]
    if { $candidate ne "" } {
      dict set todo {*}$candidate
    }
  }
  if { [dict size $todo] == 0 } {
    eco_log "hold pass $pass: [llength $ends] endpoints within 2 ps, no cell left to slow"
    break
  }
  dict for {name master} $todo {
    replace_cell $name $master
    lappend ::eco_swaps [list $name $master]
  }
  sta::delays_invalid
  incr slowed [dict size $todo]
  lassign [eco_slack fast min] hwns htns
  lassign [eco_slack slow max] wns tns
  eco_log "hold pass $pass: [llength $ends] endpoints within 2 ps, [dict size $todo] cells slowed;\
 fast hold WNS $hwns ps, TNS $htns ps; slow setup WNS $wns ps"
}
eco_log "$slowed cells given a slower flavour"

eco_log "cells by flavour after: [eco_vt_count]"
eco_extract [expr { $::eco_mode eq "shift" ? "shift_after" : "after" }]
eco_report "$::eco_mode after"

foreach corner {slow fast} before $hold_before {
  set after [lindex [eco_slack $corner min] 0]
  if { $after < 0 && $after < $before } {
    error "ECO: hold at the $corner corner went from $before ps to $after ps"
  }
}

# FUNCTIONAL SETUP FOR THE SHIFT SESSION
# The cells with under 40 ps of functional setup slack at SS at an output,
# which the shift session must not slow.
if { $::eco_mode eq "func" } {
  set tight [open $::env(RESULTS_DIR)/6_eco_func_tight.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if { [string is double -strict $slack] && $slack < 40 } {
        puts $tight [$inst getName]
        break
      }
    }
  }
  close $tight
}

set out [open $::env(RESULTS_DIR)/[expr { $::eco_mode eq "shift" ? "6_eco_shift_swaps.tcl" : "6_eco_swaps.tcl" }] w]
puts $out "# Cell swaps chosen by flow/eco.tcl in the $::eco_mode constraints ([llength $::eco_swaps]); generated, not edited."
foreach swap $::eco_swaps {
  puts $out "replace_cell [list [lindex $swap 0]] [lindex $swap 1]"
}
close $out
