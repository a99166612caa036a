# GROUP BALANCE
# The tree builder balances each group tree on its own, so the four group
# means of a pin can drift apart (31.6 ps on core_clk in run r06, against the
# 30 ps skew allowance). Where they spread by more than 10 ps, every group gate
# of the pin first gets a buffer of its own, because a buffer behind the weak
# ICGx1 speeds its tree up rather than delaying it. Then an early group gets a
# further buffer, at most four rounds, until the means lie within 10 ps. A
# further buffer adds about 25 ps at SS, so a group gets one only while it is
# more than half of that early, and a round is made only if it narrows the
# spread by 5 ps or more as predicted: in run r08 three groups 15 ps early got one each and
# overtook the fourth, and the rounds swung to and fro.
set ::balance_cell BUFx4_ASAP7_75t_L
set ::balance_target 10.0
set ::balance_step 25.0

proc gate_output {gate} {
  return [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
}

proc group_mean {gate} {
  set total 0.0
  set count 0
  set seen [dict create]
  set pending [list [gate_output $gate]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      if {[get_property $inst is_clock_gate] || [get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ni {"" NULL}} {
            lappend pending $next
          }
        }
        continue
      }
      set time [get_property $load arrival_max_rise]
      if {[string is double -strict $time] && abs($time) < 1e9} {
        set total [expr {$total + $time}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "cts_balance: no timed sink below [get_full_name $gate]"
  }
  return [expr {$total / $count}]
}

# insert_buffer stops with a segmentation fault on these nets, so the buffer
# is put in by odb and takes over every load of the group gate.
# The first buffer drives the group's tree and is a BUFx12; the later ones
# only drive the next buffer beside the gate.
proc add_root_buffer {gate round} {
  add_gate_buffer [sta::sta_to_db_inst $gate] $round [expr {$round eq "first" ? "BUFx12_ASAP7_75t_L" : ""}]
}

proc add_gate_buffer {db_gate round {master ""}} {
  if {$master eq ""} {
    set master $::balance_cell
  }
  set block [ord::get_db_block]
  foreach iterm [$db_gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [$iterm getNet]
    }
  }
  set name "clock_balance_[$db_gate getId]_$round"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set below [odb::dbNet_create $block "${name}_net"]
  $below setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $below
    }
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $below
  $buffer setLocation {*}[$db_gate getLocation]
  $buffer setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach groups {u_core_groups u_fabric_groups} {
  set gates [get_cells -hierarchical "$groups.group*.gate.gate"]
  set means [lmap gate $gates { group_mean $gate }]
  puts "cts_balance: $groups as built, group means [lmap mean $means { format %.1f $mean }]"
  if {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] <= $::balance_target} {
    continue
  }
  foreach gate $gates {
    add_root_buffer $gate first
  }
  estimate_parasitics -placement
  for {set round 0} {$round < 4} {incr round} {
    set means [lmap gate $gates { group_mean $gate }]
    set latest [tcl::mathfunc::max {*}$means]
    puts "cts_balance: $groups round $round, group means [lmap mean $means { format %.1f $mean }]"
    set inserted 0
    set spread [expr {$latest - [tcl::mathfunc::min {*}$means]}]
    if {$spread <= $::balance_target} {
      break
    }
    set early {}
    set predicted {}
    foreach gate $gates mean $means {
      if {$latest - $mean > $::balance_step / 2} {
        lappend early $gate
        set mean [expr {$mean + $::balance_step}]
      }
      lappend predicted $mean
    }
    if {[tcl::mathfunc::max {*}$predicted] - [tcl::mathfunc::min {*}$predicted] > $spread - $::balance_target / 2} {
      break
    }
    foreach gate $early {
      add_root_buffer $gate $round
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# PIN BALANCE
# In shift mode one scan clock drives both pins, so paths between the core
# and fabric trees (the chain hops, the crossings and the port budgets, which
# count from the mean of both) see the difference of their insertion delays
# as skew: 75 ps at SS in run r07, with the fabric tree early. Buffers are put
# at the root of the earlier pin, one at a time, until the pin means lie
# within half a buffer's delay. The pins are asynchronous in functional mode,
# where this moves nothing.
proc pin_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts_balance: no timed register on $clock"
  }
  return [expr {$total / $count}]
}

proc add_port_buffer {port round} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set name "clock_pin_balance_${port}_$round"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_cell] $name]
  set below [odb::dbNet_create $block "${name}_net"]
  $below setSigType CLOCK
  set location ""
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      set location [[$iterm getInst] getLocation]
      $iterm disconnect
      $iterm connect $below
    }
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $below
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

estimate_parasitics -placement
for {set round 0} {$round < 8} {incr round} {
  set core [pin_mean core_clk]
  set fabric [pin_mean fabric_clk]
  puts [format "cts_balance: pin means core %.1f fabric %.1f" $core $fabric]
  if {abs($core - $fabric) <= $::balance_step / 2} {
    break
  }
  add_port_buffer [expr {$core < $fabric ? "core_clk" : "fabric_clk"}] $round
  estimate_parasitics -placement
}

# PORT REGISTER BALANCE
# The registers on port paths must lie within 5% of the period of their
# clock's mean arrival at every corner (47.2 ps on core_clk). The tree builder
# balances each functional clock gate's tree on its own, so a gate whose tree
# is short leaves all of its registers early: in run r08 the 72 input
# registers behind u_ingress.g_slice[3]'s gate were 54 to 60 ps before the
# mean at SS while the other three slices lay between -17 and +29 ps. A gate
# below the group gates whose port registers are on average more than half a
# buffer's delay early gets a buffer at its output, a round at a time, at most
# four rounds. Port registers directly below a group gate are taken by their
# leaf buffer in the same way. A late gate is reported; a buffer cannot make
# it earlier.
# Registers on port paths, as sign-off reads them in the functional mode: the
# scan ports and the scan inputs of the flops are left out.
proc port_registers {} {
  set found [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[string match scan_* [get_full_name [get_property $path startpoint]]]} {
      continue
    }
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    if {[string first / $name] >= 0 && [lindex [split $name /] end] ni {SI SE}} {
      dict set found [get_full_name [get_cells -of_objects $end]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 100] {
    if {[string match scan_* [get_full_name [get_property $path endpoint]]]} {
      continue
    }
    set start [get_property $path startpoint]
    if {[string first / [get_full_name $start]] >= 0} {
      dict set found [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  return [dict keys $found]
}

# The first clock gate above a register's clock pin, through buffers.
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getInst]
    }
    if {![regexp {^(BUF|HB|CLKBUF)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc port_gates {} {
  set clock_of [dict create]
  foreach clock {core_clk fabric_clk} {
    foreach register [all_registers -clock $clock] {
      dict set clock_of [get_full_name $register] $clock
    }
  }
  set gates [dict create]
  foreach name [port_registers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set pin [get_pins -quiet $name/CLK]
    if {$inst eq "NULL" || $pin eq ""} {
      continue
    }
    set gate [register_gate $inst]
    if {$gate eq ""} {
      continue
    }
    # Below a group gate the register's own leaf buffer stands in for a gate.
    if {[string match *_groups.group* [$gate getName]]} {
      set gate [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
      if {![regexp {^(BUF|CLKBUF)} [[$gate getMaster] getName]]} {
        continue
      }
    }
    if {![dict exists $clock_of $name]} {
      continue
    }
    dict lappend gates [$gate getName] [list [dict get $clock_of $name] $pin]
  }
  return $gates
}

proc gate_offset {entries means} {
  set total 0.0
  foreach entry $entries {
    lassign $entry clock pin
    set total [expr {$total + [get_property $pin arrival_max_rise] - [dict get $means $clock]}]
  }
  return [expr {$total / [llength $entries]}]
}

estimate_parasitics -placement
set gates [port_gates]
set block [ord::get_db_block]
for {set round 0} {$round < 4} {incr round} {
  set means [dict create core_clk [pin_mean core_clk] fabric_clk [pin_mean fabric_clk]]
  set inserted 0
  dict for {gate entries} $gates {
    set offset [gate_offset $entries $means]
    if {$round == 0 || $offset < -$::balance_step / 2} {
      puts [format "cts_balance: port registers round %d, %s (%d) %.1f ps from the mean" $round $gate \
        [llength $entries] $offset]
    }
    if {$offset < -$::balance_step / 2} {
      # A leaf takes a copy of its own driver, which keeps its edge.
      set inst [$block findInst $gate]
      set master [[$inst getMaster] getName]
      add_gate_buffer $inst port$round [expr {[string match ICG* $master] ? "" : $master}]
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}

# A clock gate whose port registers are on average more than half a buffer's
# delay late takes its clock from higher up the tree, a level at a time, up to
# six levels: in the first tree of run r09 three of the four drain payload
# gates lay 45 to 55 ps late against 62.5 ps, and in the second the ingress
# slice gates and the event output gate lay 40 to 76 ps late against 47.2 ps.
# A step is undone, and the gate stays, if it brings the gate less than 5 ps
# nearer to the mean, or leaves the gate's clock pin with an edge over twice
# the 55 ps target.
proc gate_clock_pin {gate} {
  foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return ""
}

set means [dict create core_clk [pin_mean core_clk] fabric_clk [pin_mean fabric_clk]]
dict for {gate entries} $gates {
  set inst [$block findInst $gate]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [gate_clock_pin $inst]
  for {set level 0} {$level < 6} {incr level} {
    set offset [gate_offset $entries $means]
    if {$offset <= $::balance_step / 2} {
      break
    }
    set leaf [$clock_pin getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      puts [format "cts_balance: %s %.1f ps late, its clock comes from no buffer: stays" $gate $offset]
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    estimate_parasitics -placement
    set moved [gate_offset $entries $means]
    set edge [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {abs($moved) > $offset - 5.0 || $edge > 2 * 55.0} {
      $clock_pin disconnect
      $clock_pin connect $leaf
      estimate_parasitics -placement
      puts [format "cts_balance: %s %.1f ps late, a level up gives %.1f ps with a %.1f ps edge: stays" \
        $gate $offset $moved $edge]
      break
    }
    puts [format "cts_balance: %s %.1f ps late, moved a level up to %s: %.1f ps" \
      $gate $offset [$upper getName] $moved]
  }
}
detailed_placement
