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
# clock (flow/eco.tcl). The global-route estimate does not show it either:
# on r10's tree that net read under 50 ps there, where the clock nets over
# 50 ps were leaves of 11 to 30 loads that met the target after routing.
# The rule is therefore one of length: before the detailed route, a clock
# net whose one load lies 60 um or more from its driver gets a repeater
# halfway, through the resizer (insert_buffer), so that the stage's
# legalization and incremental global route take it as they take the
# buffers of the design repair. 107 um read 62.5 ps after routing, so each
# half, 54 um or less, stays well inside the target.

namespace eval grt_clock {
  variable min_length 60000
}

proc grt_clock::repeat { } {
  variable min_length
  set made 0
  set longest 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if { $driver eq "NULL" || [llength $loads] != 1 || [llength [$net getBTerms]] != 0 } {
      continue
    }
    set load [lindex $loads 0]
    lassign [clock_slew::location $driver] dx dy
    lassign [clock_slew::location $load] lx ly
    set length [expr { abs($lx - $dx) + abs($ly - $dy) }]
    if { $length < $min_length } {
      set longest [expr { max($longest, $length) }]
      continue
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pin \
      -location [list [expr { ($dx + $lx) / 2.0 / $unit }] [expr { ($dy + $ly) / 2.0 / $unit }]] \
      -buffer_name clock_grt_repeater_$made
    incr made
    puts [format "grt_clock: %s, one load %.1f um from its driver, given a repeater halfway" \
      [$net getName] [expr { $length / double($unit) }]]
  }
  puts [format "grt_clock: %d repeaters; the longest one-load clock net left is %.1f um" $made \
    [expr { $longest / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}
