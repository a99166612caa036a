# HIGH-FANOUT DRIVERS AT GLOBAL ROUTE
# Sourced by flow/grt_pre.tcl. Extraction after the detailed route reads a
# net with many loads slower than the global-route estimate does, since the
# estimate leaves out the via stacks down to each load: on release 1.0's
# database the eleven nets with 0.24 ns or more at FF had 44 to 102 loads and
# read up to 1.44 times their estimate. A buffer that drives 32 or more loads
# is therefore made stronger, a size at a time, until its net reads at most
# target ps on the estimate (0.32 ns / 1.45 = 220 ps), or no stronger buffer
# is left; such a net is named in the log.

namespace eval grt_fanout {
  variable ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

  # The slowest edge on any pin of a net, in ps, at the loaded corners.
  proc edge { db_net } {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [sta::find_net [$db_net getName]]] {
      set slew [get_property $pin slew_max]
      if { [string is double -strict $slew] } {
        set worst [expr { max($worst, $slew) }]
      }
    }
    return $worst
  }

  # The next stronger buffer of the same flavour, or "".
  proc stronger { inst } {
    variable ladder
    if { ![regexp {^(BUF[^_]*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base vt] } {
      return ""
    }
    set index [lsearch -exact $ladder $base]
    if { $index < 0 || $index == [llength $ladder] - 1 } {
      return ""
    }
    set master [[ord::get_db] findMaster [lindex $ladder [expr { $index + 1 }]]_ASAP7_75t_$vt]
    return [expr { $master eq "NULL" ? "" : [$master getName] }]
  }

  proc size_drivers { min_loads target } {
    set resized 0
    set nets 0
    set left {}
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] ne "SIGNAL" } {
        continue
      }
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 < $min_loads } {
        continue
      }
      set slew [edge $net]
      if { $slew <= $target } {
        continue
      }
      incr nets
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" } {
        set inst [$driver getInst]
        while { $slew > $target } {
          set master [stronger $inst]
          if { $master eq "" } {
            break
          }
          set old [[$inst getMaster] getName]
          replace_cell [$inst getName] $master
          set new_slew [edge $net]
          # A size that does not speed the net up is taken back, and the
          # net is named below: its edge is not the driver's to mend.
          if { $new_slew >= $slew } {
            replace_cell [$inst getName] $old
            break
          }
          incr resized
          set slew $new_slew
        }
      }
      if { $slew > $target } {
        lappend left "[$net getName] ([format %.1f $slew] ps)"
      }
    }
    puts "grt_fanout: $nets nets of $min_loads or more loads over $target ps, $resized buffer resizes;\
 [llength $left] nets left over: [join $left {, }]"
  }
}
