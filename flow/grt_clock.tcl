# CLOCK REPEATERS AT GLOBAL ROUTE
# Sourced by flow/grt_pre.tcl. The tree stage splits and moves clock buffers
# on placement estimates (flow/clock_slew.tcl), ten rounds at most. In the
# r10 trial's tree it moved the balance buffer clock_slew_bal8_107 to its
# loads, which left the net from clock_slew_bal9_108 to it 107 um long with
# one load; the stage ended with that net at 108.3 ps ("left ... at 108.3
# ps" in its log), and after routing its load still read 62.5 ps at SS
# against the 55 ps clock target, with the driver a BUFx12 of the fastest
# flavour (runs/r10_route_and_signoff.rst). Such a net is wire-bound: no
# stronger driver mends it, and the final ECO adds no buffer to a routed
# clock (flow/eco.tcl). Here, before the detailed route, a clock net with a
# slow edge whose one load is a buffer 30 um or more from its driver gets a
# repeater halfway, on the global-route estimate. A slow clock net of any
# other shape is named in the log and left to the tree stage.

namespace eval grt_clock {
  variable made 0
}

proc grt_clock::repeat { target } {
  variable made
  set left {}
  set nets [clock_slew::violators $target]
  foreach entry $nets {
    lassign $entry net worst slews
    set driver [$net getFirstOutput]
    set loads [lmap { iterm slew } $slews { set iterm }]
    if { $driver eq "NULL" || [llength $loads] != 1 || ![clock_slew::is_buffer [$driver getInst]]
         || ![clock_slew::is_buffer [[lindex $loads 0] getInst]] } {
      lappend left [format "%s (%.1f ps, %d loads)" [$net getName] $worst [llength $loads]]
      continue
    }
    set load [lindex $loads 0]
    lassign [clock_slew::location $driver] dx dy
    lassign [clock_slew::location $load] lx ly
    set distance [expr { abs($lx - $dx) + abs($ly - $dy) }]
    if { $distance < 30000 } {
      lappend left [format "%s (%.1f ps, one load %.1f um off)" [$net getName] $worst \
        [expr { $distance / 1000.0 }]]
      continue
    }
    set name "clock_grt_repeater_$made"
    incr made
    clock_slew::edit split $name BUFx12_ASAP7_75t_L [$net getName] [$net getName] \
      [list [list [[$load getInst] getName] [[$load getMTerm] getName]]] \
      [expr { int(($dx + $lx) / 2) }] [expr { int(($dy + $ly) / 2) }]
    puts [format "grt_clock: %s (%.1f ps, one load %.1f um off) given the repeater %s halfway" \
      [$net getName] $worst [expr { $distance / 1000.0 }] $name]
  }
  puts "grt_clock: [llength $nets] clock nets over $target ps on the estimate, $made repeaters;\
 [llength $left] left as they are: [join $left {, }]"
}
