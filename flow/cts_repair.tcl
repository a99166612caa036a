# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin joins the leaf net of its own group tree whose driver
# stands nearest to the pin, so it is clocked with the registers around it.
# Leaves behind a further clock gate are not used, nor leaves that feed one:
# in run r09's first tree, read clocks hung 45 to 64 um away on the leaves
# that fed the drain payload gates made all 613 payload registers 40 to 55 ps
# later than the fabric_clk mean, where port registers may lie 62.5 ps off.
set block [ord::get_db_block]

proc clock_leaves {root_net} {
  set leaves {}
  set queue [list $root_net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set has_sink 0
    set feeds_gate 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        set feeds_gate 1
      } elseif {[$master isSequential]} {
        set has_sink 1
      } elseif {[string match {BUF*} [$master getName]] || [string match {CLK*} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$has_sink && !$feeds_gate} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $net_name]
  set pin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  lassign [$inst getLocation] inst_x inst_y
  set pin_x [expr {$inst_x + [$pin_box xMin]}]
  set pin_y [expr {$inst_y + [$pin_box yMin]}]

  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name for $inst_name/$pin"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, driver %.1f um away" $inst_name $pin [$best getName] [expr {$best_distance / 1000.0}]]
}

# A read clock can land on a leaf far away where its domain has few registers
# near the macro, so long clock wires are buffered again.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

# CLOCK PIN SLEW
# Every pin of the tree must stay within the constraints' clock-path limit
# (55 ps) at the slow corner after routing. Clock nets over 50 ps on
# placement parasitics, a repair target below the limit, are split
# (flow/clock_slew.tcl). The split judges clock wires at the platform's
# resistance, not M5's: on r09's tree those estimates lay within 8% of the
# final extraction for nine pins in ten, while the M5 estimates that the tree
# stage had used missed 75 pins over 55 ps after routing.
source $::env(FLOW_DIR)/clock_slew.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
clock_slew::repair 50.0 10 {estimate_parasitics -placement} cts
set_wire_rc -clock -layer M5
detailed_placement

source $::env(FLOW_DIR)/cts_balance.tcl

# The balance moves clock gates up the tree, where their clock pins can lie
# far from the driver (97 ps in run r09), so the nets are split again.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
clock_slew::repair 50.0 10 {estimate_parasitics -placement} bal
set_wire_rc -clock -layer M5
detailed_placement

# PORT BUDGETS ON THE TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/smw_flow.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
