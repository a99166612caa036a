set project [file normalize [file join [file dirname [info script]] ..]]
set check_name shift_power_ir
source [file join $project scripts own_util.tcl]

set results [setting RESULTS_DIR $project/build/flow/results/asap7/smw/base]
set out [setting OUT_DIR $project/build/shift_ir]
set python [setting PYTHON_EXE python3]
set helper $project/scripts/ir_files.py
file mkdir $out

# LIMITS
# The specification allows 3% per rail at 1.25 times the peak power, and drop
# scales with current, so a mode at its own power P may drop 2.4% x P / peak.
set limit_at_peak_pct 3.0
set peak_factor 1.25

# LIBERTY
# The power corner must be signoff's, whose power_mw is the functional figure.
set power_corner [setting POWER_CORNER TT]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The platform's own choice of files, as the flow reads them.
set cell_libs {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavor {RVT LVT SLVT} {
    set path [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavor}_${power_corner}_nldm_$date.lib*]
    if {[llength $path] != 1} {
      fail "no single $family $flavor library at $power_corner in $lib_dir"
    }
    lappend cell_libs $path
  }
}
foreach path $cell_libs {
  read_liberty $path
}
set sram_lib_dir [setting SRAM_LIB_DIR $project/build/flow/lib]
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty [readable $sram_lib_dir/$macro.lib]
}

set nominal [exec sh -c "zcat -f [lindex $cell_libs 0] | grep -m 1 nom_voltage"]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $nominal -> supply]} {
  fail "no nom_voltage in [lindex $cell_libs 0]"
}

# DESIGN
read_db [readable [setting ODB $results/6_final.odb]]
read_sdc [readable [setting SHIFT_SDC $project/constraints/smw_shift.sdc]]
read_spef [readable [setting SPEF $results/6_final.spef]]
set_propagated_clock [all_clocks]

set scan_clock [get_clocks -quiet scan_clk]
if {$scan_clock eq ""} {
  fail "the shift constraints create no scan_clk"
}
set scan_sources {}
foreach source [get_property $scan_clock sources] {
  lappend scan_sources [get_full_name $source]
}
if {[lsort $scan_sources] ne {core_clk fabric_clk}} {
  fail "scan_clk is on $scan_sources, not on both clock pins"
}

# SHIFT ACTIVITY
# This OpenROAD build crashes in report_power (signal 11) when scan_en is held
# at 1 by case analysis, so its activity holds it there instead. The clocks
# then also pass the functional clock gates, whose test enable is scan_en.
unset_case_analysis [get_ports scan_en]
set_power_activity -input -activity 0 -duty 0.5
set_power_activity -input_ports [get_ports {scan_en core_rst_n fabric_rst_n}] -activity 0 -duty 1
set_power_activity -input_ports [get_ports {scan_phase[0]}] -activity 1 -duty 0.5 -clock scan_clk
set_power_activity -input_ports [get_ports {scan_phase[1]}] -activity 0.5 -duty 0.5 -clock scan_clk

# Every clock gate is open in shift, and each lies behind a group gate that
# passes one scan_clk edge in four, so every gated clock runs at 100 MHz. The
# power tool would otherwise derive a group gate's output from its functional
# enable, which shift holds at 0.
set gate_outputs {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  lappend gate_outputs [get_pins -of_objects $gate -filter "direction == output"]
}
if {[llength $gate_outputs] == 0} {
  fail "no clock gates, so no scan group is clocked"
}
set_power_activity -pins $gate_outputs -activity 0.5 -duty 0.5 -clock scan_clk

# Random shift data toggles each flop with probability 0.5 at each shift of its
# group, which comes at every fourth scan_clk edge.
set register_outputs [all_registers -edge_triggered -output_pins]
set_power_activity -pins $register_outputs -activity 0.125 -duty 0.5 -clock scan_clk
set_power_activity -input_ports [get_ports {scan_in[*]}] -activity 0.125 -duty 0.5 -clock scan_clk
set macro_outputs [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ fakeregfile*"] \
  -filter "direction == output"]
if {[llength $macro_outputs] > 0} {
  set_power_activity -pins $macro_outputs -activity 0.125 -duty 0.5 -clock scan_clk
}

# SHIFT POWER
report_power > $out/shift_power.rpt
set shift_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1000.0}]
if {!($shift_mw > 0.0)} {
  fail "shift power is $shift_mw mW"
}

# Each register clock pin must run at a group's rate, or at scan_clk for the
# few registers on an ungated pin clock. A pin without activity means that a
# branch of the clock tree escaped the model above.
set period_s [expr {[get_property $scan_clock period] * [sta::time_ui_sta 1.0]}]
set group_rate [expr {0.5 / $period_s}]
set rates [dict create group 0 pin 0 other 0]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set density [lindex [get_property $pin activity] 0]
  if {abs($density - $group_rate) < 0.01 * $group_rate} {
    dict incr rates group
  } elseif {abs($density - 4 * $group_rate) < 0.04 * $group_rate} {
    dict incr rates pin
  } else {
    dict incr rates other
    lappend unclocked "[get_full_name $pin] ($density)"
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins run at neither 100 nor 400 MHz: [lrange $unclocked 0 4]"
}

# FUNCTIONAL POWER
set signoff_dir [setting SIGNOFF_DIR $project/build/signoff/smw]
if {[catch {exec $python $helper figure [readable $signoff_dir/report.json] power_mw} func_mw]} {
  fail $func_mw
}
set peak_mw [expr {max($func_mw, $shift_mw)}]

# GRID MODEL
# The platform gives M8 and M9 no resistance (PSM-0021). They take signoff's
# 0.01, so that both modes' drops rest on the same grid.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# SOURCES
# Each point is tied to the nearest node on the net's top layer, so a point
# given on another layer would be moved there without a word.
set fragment [readable [setting BUMP_SOURCES $project/signoff/smw.sources.toml]]
if {[catch {exec $python $helper sources $fragment $out --supply $supply} source_lines]} {
  fail $source_lines
}
set block [ord::get_db_block]
foreach line [split $source_lines \n] {
  set net [lindex $line 0]
  set layers [lrange $line 2 end]
  if {[$block findNet $net] eq "NULL"} {
    fail "no net $net"
  }
  set top_level 0
  set top_name ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_name [$layer getName]
      }
    }
  }
  if {$layers ne $top_name} {
    fail "$net sources are on $layers, and the grid's top layer is $top_name"
  }
}

# STATIC IR PER RAIL
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/shift_$net.voltage.csv
}

# Every instance that draws power must sit on a node of the grid, or the drop
# above leaves its current out.
set on_grid [dict create]
set voltages [open $out/shift_VDD.voltage.csv]
gets $voltages
while {[gets $voltages line] >= 0} {
  dict set on_grid [string map {\\ ""} [lindex [split $line ,] 0]] 1
}
close $voltages
set off_grid_mw 0.0
set off_grid {}
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  if {![dict exists $on_grid $name]} {
    set inst_mw [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 3] * 1000.0}]
    if {$inst_mw > 0.0} {
      set off_grid_mw [expr {$off_grid_mw + $inst_mw}]
      lappend off_grid $name
    }
  }
}
if {$off_grid_mw > 0.001 * $shift_mw} {
  fail "[llength $off_grid] instances draw [format %.3f $off_grid_mw] mW and reach no grid node: [lrange $off_grid 0 4]"
}

# MAPS AND VERDICT
set report [open $out/shift_power_ir.rpt w]
puts $report "power corner $power_corner, supply $supply V"
puts $report [format "func power %.3f mW (signoff), shift power %.3f mW, peak %.3f mW" $func_mw $shift_mw $peak_mw]
puts $report [format "register clock pins: %d at 100 MHz, %d at 400 MHz" [dict get $rates group] [dict get $rates pin]]
puts $report ""
puts $report [format "%-6s %-4s %10s %9s %9s %14s  %s" mode rail power_mw drop_mv drop_pct limit_pct verdict]
set failed 0
set map_errors {}
foreach mode {func shift} {
  set mode_mw [set ${mode}_mw]
  set scale [expr {$peak_factor * $peak_mw / $mode_mw}]
  set limit_pct [expr {$limit_at_peak_pct * $mode_mw / ($peak_factor * $peak_mw)}]
  foreach net {VDD VSS} {
    if {$mode eq "func"} {
      set voltages [readable $signoff_dir/ir/$net.voltage.csv]
    } else {
      set voltages $out/shift_$net.voltage.csv
    }
    set ground [expr {$net eq "VSS" ? "--ground" : ""}]
    if {[catch {exec $python $helper map $voltages $out/ir_${mode}_$net.png --supply $supply \
                  --scale $scale --limit-pct $limit_at_peak_pct {*}$ground} worst]} {
      fail $worst
    }
    lassign $worst peak_mv peak_pct

    # The readable map, with its scale, the pads and the keep-out.
    set die [$block getDieArea]
    set micron [$block getDbUnitsPerMicron]
    set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
      expr {double($value) / $micron}
    }]
    if {[catch {exec $python $project/scripts/ir_map.py $voltages $out/ir_${mode}_$net.png --net $net \
                  --mode $mode --supply $supply --die {*}$die_um --sources $fragment --scale $scale \
                  --limit-pct $limit_at_peak_pct --power-mw [expr {$peak_factor * $peak_mw}]} message]} {
      # A map that cannot be drawn fails the check, after the drop verdict.
      lappend map_errors $message
    }
    set drop_mv [expr {$peak_mv / $scale}]
    set drop_pct [expr {$peak_pct / $scale}]
    set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts $report [format "%-6s %-4s %10.3f %9.3f %9.3f %14.3f  %s" $mode $net $mode_mw $drop_mv $drop_pct $limit_pct $verdict]
  }
}
puts $report ""
puts $report "Maps ir_MODE_RAIL.png show each mode at [format %.3f [expr {$peak_factor * $peak_mw}]] mW, red at $limit_at_peak_pct%."
close $report

set summary [open $out/shift_power_ir.rpt]
puts [read $summary]
close $summary
if {$failed} {
  fail "a rail drops more than its limit[expr {[llength $map_errors] ? "; and [join $map_errors {; }]" : ""}]"
}
if {[llength $map_errors] > 0} {
  fail [join $map_errors "; "]
}
puts "shift_power_ir: PASS"
