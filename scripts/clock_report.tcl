set project [file normalize [file join [file dirname [info script]] ..]]
set check_name clock_report
source [file join $project scripts own_util.tcl]

# The specification's skew allowance (Flop to flop), ps
set skew_allowance 30.0
set clock_pins {core_clk u_core_groups fabric_clk u_fabric_groups}

# CORNERS
# Each corner is loaded in a session of its own, so that latencies of the two
# corners never mix.
if {![info exists ::env(CORNER)]} {
  set failed {}
  foreach corner {slow fast} {
    set ::env(CORNER) $corner
    set status [catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]
    set lines [lsearch -all -inline -regexp [split $output \n] {^(clock_report|  )}]
    if {[lsearch -regexp $lines {^clock_report: (PASS|FAIL)}] < 0} {
      lappend lines "clock_report: FAIL, the $corner corner gave no verdict"
      lappend lines {*}[lrange [split $output \n] end-10 end]
    }
    puts [join $lines \n]
    if {$status != 0 || [lsearch -regexp $lines {^clock_report: PASS}] < 0} {
      lappend failed $corner
    }
  }
  if {[llength $failed] > 0} {
    fail "at the [join $failed { and }] corner"
  }
  puts "clock_report: PASS at both corners"
  exit 0
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  fail "CORNER is '$corner', not slow or fast"
}

# LIBERTY
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_corner [dict get {slow SS fast FF} $corner]
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavor {RVT LVT SLVT} {
    set path [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavor}_${lib_corner}_nldm_$date.lib*]
    if {[llength $path] != 1} {
      fail "no single $family $flavor library at $lib_corner in $lib_dir"
    }
    read_liberty $path
  }
}
set sram_lib_dir [setting SRAM_LIB_DIR $project/build/flow/lib]
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty [readable $sram_lib_dir/$macro.lib]
}

# DESIGN AND CONSTRAINTS
read_db [readable [setting ODB $project/build/flow/results/asap7/smw/base/6_final.odb]]
if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) $project/constraints
}
set ::clock_tree_built 1
read_sdc [readable [setting SDC $::env(CONSTRAINTS_DIR)/smw_flow.sdc]]
set_propagated_clock [all_clocks]
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc [readable $::env(EXTRA_SDC)]
}

# PARASITICS
# Without a SPEF the wires are estimated from placement, with the clock wires
# on M5 as the tree stage estimates them.
if {[info exists ::env(SPEF)]} {
  read_spef [readable $::env(SPEF)]
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  source [readable $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# CLOCK FAN-OUT
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set register_pins [get_full_name $pin] 1
  }
}
set srams [get_cells -quiet -hierarchical * -filter "ref_name =~ fakeregfile*"]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  return [get_nets -quiet [[$bterm getNet] getName]]
}

# Walks the clock network from a net through buffers, inverters and clock
# gates. The walk stops at the instances named in stops and returns the sink
# pins, the stops reached and any other loads.
proc clock_fanout {start stops} {
  set sinks {}
  set stopped {}
  set others {}
  set seen [dict create]
  set pending [list $start]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      if {[get_full_name $inst] in $stops} {
        lappend stopped [get_full_name $inst]
      } elseif {[get_property $inst is_clock_gate] || [get_property $inst is_buffer]
                || [get_property $inst is_inverter]} {
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          lappend pending [get_nets -quiet -of_objects $output]
        }
      } elseif {[string match fakeregfile* [get_property $inst ref_name]]
                && [get_property $load lib_pin_name] in {wclk rclk}} {
        lappend sinks [list $load sram]
      } elseif {[dict exists $::register_pins [get_full_name $load]]} {
        lappend sinks [list $load register]
      } else {
        lappend others [get_full_name $load]
      }
    }
  }
  return [list $sinks $stopped $others]
}

# Insertion delay is the late arrival of the clock's rising edge at the sink.
# An unreached sink has no finite arrival.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e9} {
    return ""
  }
  return $time
}

proc format_ps {value} {
  format %.1f $value
}

set failures {}
set reached 0
set notes {}
set rows {}
set spreads {}
foreach {clock_pin groups} $clock_pins {
  set port_net [port_net $clock_pin]
  if {$port_net eq ""} {
    fail "no net on port $clock_pin"
  }
  set found [dict create]
  foreach gate [get_cells -quiet -hierarchical "$groups.group*.gate.gate"] {
    if {[regexp {group\\?\[(\d+)\\?\]} [get_full_name $gate] -> index]} {
      dict set found $index $gate
    }
  }
  set gates {}
  set gate_names {}
  foreach index {0 1 2 3} {
    if {![dict exists $found $index]} {
      fail "no group gate $groups.group\[$index\].gate.gate"
    }
    lappend gates [dict get $found $index]
    lappend gate_names [get_full_name [dict get $found $index]]
  }

  # Registers on the pin's own tree, ahead of the group gates
  lassign [clock_fanout $port_net $gate_names] sinks stopped others
  foreach name $gate_names {
    if {$name ni $stopped} {
      lappend failures "$name is not clocked from $clock_pin"
    }
  }
  set ungated [llength $sinks]
  set reached [expr {$reached + $ungated}]
  if {[llength $others] > 0} {
    lappend notes "  $clock_pin also drives [llength $others] pins that are no clock sinks, first [lindex $others 0]"
  }

  set means {}
  foreach gate $gates index {0 1 2 3} {
    set gclk [get_pins -of_objects $gate -filter "direction == output"]
    lassign [clock_fanout [get_nets -quiet -of_objects $gclk] {}] sinks stopped others
    set reached [expr {$reached + [llength $sinks]}]
    set times {}
    set counts [dict create register 0 sram 0]
    set unreached {}
    foreach sink $sinks {
      lassign $sink pin kind
      dict incr counts $kind
      set time [arrival $pin]
      if {$time eq ""} {
        lappend unreached [get_full_name $pin]
      } else {
        lappend times $time
      }
    }
    if {[llength $sinks] == 0} {
      lappend failures "$clock_pin group $index has no sinks"
    }
    if {[llength $unreached] > 0} {
      lappend failures "$clock_pin group $index has [llength $unreached] sinks that the clock does not reach, first [lindex $unreached 0]"
    }
    if {[llength $others] > 0} {
      lappend notes "  $clock_pin group $index also drives [llength $others] pins that are no clock sinks, first [lindex $others 0]"
    }
    if {[llength $times] == 0} {
      lappend rows [format "  %-10s %5d %9d %5d %8s %8s %8s %7s" $clock_pin $index [dict get $counts register] \
        [dict get $counts sram] - - - -]
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend means $mean
    lappend rows [format "  %-10s %5d %9d %5d %8s %8s %8s %7s" $clock_pin $index [dict get $counts register] \
      [dict get $counts sram] [format_ps $low] [format_ps $mean] [format_ps $high] [format_ps [expr {$high - $low}]]]
  }
  lappend rows [format "  %-10s %5s %9d %5s   registers ahead of the group gates" $clock_pin - $ungated -]

  if {[llength $means] == 4} {
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    lappend spreads [format "  %-10s spread of group means %s ps (allowance %s)" $clock_pin [format_ps $spread] \
      [format_ps $skew_allowance]]
    if {$spread > $skew_allowance} {
      lappend failures "$clock_pin group means spread over [format_ps $spread] ps, above the allowance of [format_ps $skew_allowance] ps"
    }
  }
}

set sink_count [expr {[dict size $register_pins] + 2 * [llength $srams]}]
if {$reached != $sink_count} {
  lappend notes "  the walk reached $reached sinks of the $sink_count register and SRAM clock pins"
}

# REPORT
puts "clock_report: $corner corner ($lib_corner), $parasitics, [file tail [setting ODB 6_final.odb]]"
puts "  late arrival of the rising edge at each sink, ps"
puts [format "  %-10s %5s %9s %5s %8s %8s %8s %7s" pin group registers srams min mean max skew]
puts [join $rows \n]
puts [join $spreads \n]
if {[llength $notes] > 0} {
  puts [join $notes \n]
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "clock_report: FAIL, $failure"
  }
  exit 1
}
puts "clock_report: PASS at the $corner corner"
