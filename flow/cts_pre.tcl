# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5,
# which has about 19.
set_wire_rc -clock -layer M5

# GROUP GATES AT THE ROOT
# The four group gates of a clock pin stand side by side at the middle of the
# registers that they clock, so the four group trees start from one point.
set block [ord::get_db_block]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

foreach groups {u_core_groups u_fabric_groups} {
  set gates [lmap cell [get_cells -hierarchical "$groups.group*.gate.gate"] { sta::sta_to_db_inst $cell }]
  if {[llength $gates] != 4} {
    error "expected four group gates under $groups, found [llength $gates]"
  }

  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  set center_x [expr {$sum_x / $sinks}]
  set center_y [expr {$sum_y / $sinks}]
  puts "$groups: [llength $gates] gates placed at ([expr {$center_x / 1000.0}], [expr {$center_y / 1000.0}]) um for $sinks sinks"

  set index 0
  foreach gate $gates {
    set width [[$gate getMaster] getWidth]
    set x [expr {$center_x + ($index % 2) * ($width + 4 * $site_w)}]
    set y [expr {$center_y + ($index / 2) * $row_h}]
    $gate setLocation [expr {$x - $x % $site_w}] [expr {$y - $y % $row_h}]
    $gate setPlacementStatus PLACED
    incr index
  }
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAM clock pins on a macro tree of their own,
# clocked well before the registers that talk to them. They are taken off the
# tree here and hung on a leaf of their group tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
