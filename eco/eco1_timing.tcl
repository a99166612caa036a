# Threshold swaps of the ECO's own cells on its routed database.
#
# Sourced as the final report's PRE_FINAL_REPORT_TCL hook, on 6_1_fill.odb as
# loaded. The swaps are chosen in an analysis session of their own (this
# script again, with ECO1_TIMING_ANALYSIS set), on parasitics extracted from
# the routed database, and written as 6_eco1_swaps.tcl, which the hook then
# sources. The database that the final report writes never sees an
# extraction (flow/eco.tcl gives the reason).
#
# Only cells that release 1.1's database does not hold are swapped, so the
# frozen check's bounds (no start cell resized or moved) stand. A swap keeps
# the cell's layout, so no wire changes.

set eco1_timing_script [file normalize [info script]]

if { ![info exists ::env(ECO1_TIMING_ANALYSIS)] } {
  set swaps $::env(RESULTS_DIR)/6_eco1_swaps.tcl
  file delete $swaps
  exec env ECO1_TIMING_ANALYSIS=1 $::env(OPENROAD_EXE) -no_init -no_splash \
    -threads $::env(NUM_CORES) -exit $eco1_timing_script >@ stdout 2>@ stderr
  if { ![file readable $swaps] } {
    error "ECO1 timing: the analysis session wrote no $swaps"
  }
  source $swaps
  if { ![design_is_routed] } {
    error "ECO1 timing: unrouted nets after the swaps"
  }
  return
}

# ANALYSIS SESSION
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

set start_cells [dict create]
set in [open $::env(ECO_START_CELLS)]
foreach name [split [read $in] \n] {
  if { $name ne "" } {
    dict set start_cells $name 1
  }
}
close $in
if { [dict size $start_cells] == 0 } {
  error "ECO1 timing: no start cells read from $::env(ECO_START_CELLS)"
}

set spef $::env(RESULTS_DIR)/6_eco1_timing.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/smw_func.sdc
set_propagated_clock [all_clocks]

proc ps { seconds } {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc worst { corner min_max } {
  return [ps [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

proc report { tag } {
  puts "ECO1 timing: $tag: slow setup [worst slow max] ps, fast hold [worst fast min] ps,\
 slow hold [worst slow min] ps"
}

proc new_cell { inst } {
  return [expr { ![dict exists $::start_cells [$inst getName]] }]
}

# Cells on a path after its startpoint, by the pins that they drive. The
# points begin with the launch clock's way through the tree.
proc data_cells { end } {
  set names [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
  set first [lsearch -exact $names [get_full_name [get_property $end startpoint]]]
  set cells {}
  foreach point [lrange [get_property $end points] [expr { $first + 1 }] end] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" } {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return $cells
}

proc flavour { inst base_var vt_var } {
  upvar $base_var base $vt_var vt
  return [regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base vt]
}

report before
set swaps {}

# SETUP
# Each pass takes the worst path to every endpoint within the margin at the
# slow corner and gives each of the ECO's combinational cells on it its SLVT
# flavour. Start cells, registers and clock gates keep theirs. The margin
# covers the difference between this extraction and sign-off's.
set setup_margin 3.0
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set ends [find_timing_paths -corner slow -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  if { [llength $ends] == 0 } {
    break
  }
  set todo [dict create]
  foreach end $ends {
    foreach name [data_cells $end] {
      set inst [$block findInst $name]
      if { $inst eq "NULL" || ![new_cell $inst] || [[$inst getMaster] isSequential] } {
        continue
      }
      if { [flavour $inst base vt] && $vt ne "SL" && ![string match "ICG*" $base] } {
        dict set todo [$inst getName] ${base}_ASAP7_75t_SL
      }
    }
  }
  if { [dict size $todo] == 0 } {
    puts "ECO1 timing: pass $pass: [llength $ends] endpoints within the margin, no ECO cell left to swap"
    break
  }
  dict for {name master} $todo {
    replace_cell $name $master
    lappend swaps [list $name $master]
  }
  sta::delays_invalid
  puts "ECO1 timing: pass $pass: [llength $ends] endpoints within the margin, [dict size $todo] cells to SLVT,\
 slow setup [worst slow max] ps"
}

# HOLD
# The order flops' chain links run from QN straight to SI, and where two of
# them sit on different clock leaves the capture edge can come later than
# the launch by more than the flop's delay at FF. The launching flop, one of
# the ECO's, then takes its RVT flavour, which only lengthens its own
# clock-to-output delay. A miss behind an ECO gate slows that gate instead.
set hold_margin 3.0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set todo [dict create]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if { ![string is double -strict $slack] || $slack >= $hold_margin } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" || ![new_cell $driver] || ![flavour $driver base vt] } {
      puts "ECO1 timing: hold [format %.1f $slack] ps at [get_full_name $pin], no ECO driver to slow"
      continue
    }
    set slower [dict get {SL L L R R ""} $vt]
    if { $slower eq "" } {
      puts "ECO1 timing: hold [format %.1f $slack] ps at [get_full_name $pin], [$driver getName] is RVT already"
      continue
    }
    dict set todo [$driver getName] ${base}_ASAP7_75t_$slower
  }
  if { [dict size $todo] == 0 } {
    break
  }
  dict for {name master} $todo {
    replace_cell $name $master
    lappend swaps [list $name $master]
  }
  sta::delays_invalid
  puts "ECO1 timing: hold pass $pass: [dict size $todo] drivers slowed, fast hold [worst fast min] ps"
}

report after
set out [open $::env(RESULTS_DIR)/6_eco1_swaps.tcl w]
puts $out "# Threshold swaps chosen by eco/eco1_timing.tcl ([llength $swaps]); generated, not edited."
foreach swap $swaps {
  puts $out "replace_cell [list [lindex $swap 0]] [lindex $swap 1]"
}
close $out
