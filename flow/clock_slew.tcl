# CLOCK PIN SLEW
# Sign-off holds every clock pin to 60 ps of transition at TT. On run r08's
# global-route database (global-route parasitics) 119 sink pins were over it
# at TT and 359 at SS, on about ten nets of two kinds:
# - an SRAM clock pin hung on the leaf whose driver stands nearest to the
#   macro, which can still be 27 um away, so that the long branch to the
#   macro's pin slows the registers on its way (144 ps at TT);
# - a leaf or a low level of the tree that spans 35 to 40 um.
# Each such net is split: the loads that see a slow edge, and those that lie
# nearer to them than to the driver, move to a new buffer placed at their
# centre. Behind a buffer the new one is its sibling, driven from the same
# net, so its loads are clocked about as before; where that net is a clock
# gate's or a port's, it becomes a child of the net. Where every load is
# slow, the driver moves to the loads instead. A clock gate or a port that
# drives a slow net gets a buffer beside it for its far loads.
#
# The timing ECO of the final stage (flow/eco.tcl) chooses the edits in an
# analysis session on extracted parasitics, writes them with
# clock_slew::write, and makes the same edits on the routed database, whose
# changed nets it routes again.

namespace eval clock_slew {
  variable made {}
  variable touched {}
}

# The largest transition at a pin over the corners that are loaded, in the
# SDC's unit (ps).
proc clock_slew::pin_slew {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    return 0.0
  }
  return $slew
}

proc clock_slew::iterm_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_slew: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [clock_slew::pin_slew $pin]
}

proc clock_slew::location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Clock nets whose loads see more than target ps: a list of
# {db_net worst_ps {db_iterm slew ...}}.
proc clock_slew::violators {target} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      error "clock_slew: the timer has no net [$net getName]"
    }
    # Every pin of the tree counts at its own edge, macro clock pins and
    # buffer inputs too, as the clock slew check on the final layout reads
    # them. In run r09 the buffer inputs counted at half, and 75 of them
    # stayed over 55 ps after routing.
    set worst 0.0
    set slews {}
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set slew [clock_slew::pin_slew $pin]
      lappend slews [sta::sta_to_db_pin $pin] $slew
      set worst [expr {max($worst, $slew)}]
    }
    # The driver's own pin counts too: with macro clock pins (25 fF each) on
    # a net it can read 15 ps above every load.
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [get_ports -quiet -of_objects $sta_net] {
        set worst [expr {max($worst, [clock_slew::pin_slew $port])}]
      }
    } else {
      set worst [expr {max($worst, [clock_slew::iterm_slew $driver])}]
    }
    if {$worst > $target} {
      lappend found [list $net $worst $slews]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

# The mean location of instance terminals.
proc clock_slew::centre {iterms} {
  set cx 0.0
  set cy 0.0
  foreach iterm $iterms {
    lassign [clock_slew::location $iterm] x y
    set cx [expr {$cx + $x / double([llength $iterms])}]
    set cy [expr {$cy + $y / double([llength $iterms])}]
  }
  return [list $cx $cy]
}

proc clock_slew::is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {BUF*} $master] || [string match {CLK*} $master]}]
}

proc clock_slew::distance {iterm x y} {
  lassign [clock_slew::location $iterm] lx ly
  return [expr {abs($lx - $x) + abs($ly - $y)}]
}

proc clock_slew::driven_by_buffer {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [clock_slew::is_buffer [$driver getInst]]}]
}

# Splits one net; returns the new instance.
proc clock_slew::split {net slews target tag} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set driver_inst ""
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    lassign [clock_slew::location $driver] dx dy
  } else {
    # A port drives the net.
    set bterm [lindex [$net getBTerms] 0]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set loads {}
  set slow {}
  foreach {iterm slew} $slews {
    lappend loads $iterm
    if {$slew > $target} {
      lappend slow $iterm
    }
  }
  set worst [clock_slew::worst $slews]
  variable made
  set name "clock_slew_${tag}_[llength $made]"

  # WEAK DRIVERS
  # A clock gate (ICGx1) or a port cannot drive a long wire: in run r09 each
  # group gate drove a buffer 35 um away at 132 ps. A buffer placed at the
  # driver takes the loads that lie more than 5 um off, or all of them.
  if {$driver_inst eq "" || ![clock_slew::is_buffer $driver_inst]} {
    set far {}
    foreach iterm $loads {
      if {[clock_slew::distance $iterm $dx $dy] > 5000} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      if {[llength $loads] == 1 && [clock_slew::is_buffer [[lindex $loads 0] getInst]]} {
        puts "clock_slew: [$net getName] left as it is, one buffer beside its driver"
        return ""
      }
      set far $loads
    }
    puts [format "clock_slew: %s (%.1f ps) split, %d of %d loads to a buffer at the driver" \
      [$net getName] $worst [llength $far] [llength $loads]]
    return [clock_slew::edit split $name BUFx12_ASAP7_75t_L [$net getName] [$net getName] \
      [lmap iterm $far { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
      [expr {int($dx)}] [expr {int($dy)}]]
  }

  # BUFFERED NETS
  # A buffer weaker than BUFx12 is first made a BUFx12, which keeps the tree
  # as it is.
  # The balance and delay buffers keep their size, which is their delay.
  set master [[$driver_inst getMaster] getName]
  if {[regexp {^BUFx([0-9]+)} $master -> drive] && $drive < 12
      && ![regexp {^(clock_balance|delaybuf)_} [$driver_inst getName]]} {
    puts [format "clock_slew: %s (%.1f ps), driver %s made a BUFx12" [$net getName] $worst $master]
    return [clock_slew::edit resize [$driver_inst getName] BUFx12_ASAP7_75t_L]
  }
  if {[llength $slow] == 0} {
    # Only the driver's pin is slow: the farther half of the loads goes.
    if {[llength $loads] < 2} {
      puts "clock_slew: [$net getName] left as it is, its driver has one load"
      return ""
    }
    set by_distance [lsort -real -index 1 [lmap iterm $loads { list $iterm [clock_slew::distance $iterm $dx $dy] }]]
    set far [lmap entry [lrange $by_distance [expr {[llength $loads] / 2}] end] { lindex $entry 0 }]
    lassign [clock_slew::centre $far] cx cy
  } else {
    # Two centres: the driver and the centre of the slow loads; every load
    # goes to the nearer one, and the second centre follows its loads.
    lassign [clock_slew::centre $slow] cx cy
    for {set i 0} {$i < 5} {incr i} {
      set far {}
      foreach iterm $loads {
        if {[clock_slew::distance $iterm $cx $cy] < [clock_slew::distance $iterm $dx $dy]} {
          lappend far $iterm
        }
      }
      if {[llength $far] == 0} {
        set far $slow
      }
      lassign [clock_slew::centre $far] cx cy
    }
  }
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  # The new buffer is the driver's sibling, fed from the same net, so that
  # its loads are clocked about as before; but a net that a clock gate or a
  # port drives takes no further load, and the new buffer is then a child.
  set sibling [clock_slew::driven_by_buffer $feed]
  if {[llength $far] == [llength $loads]} {
    if {[llength $loads] == 1} {
      set load [lindex $loads 0]
      set distance [clock_slew::distance $load $dx $dy]
      if {![clock_slew::is_buffer [$load getInst]] && $distance < 5000
          || [clock_slew::is_buffer [$load getInst]] && $distance < 30000} {
        puts "clock_slew: [$net getName] left as it is, its one load lies near"
        return ""
      }
    }
    if {$sibling} {
      # With every load on the slow side the driver moves to their centre.
      puts [format "clock_slew: %s (%.1f ps), driver moved" [$net getName] $worst]
      return [clock_slew::edit move [$driver_inst getName] [expr {int($cx)}] [expr {int($cy)}]]
    }
  }
  if {$sibling} {
    set master [[$driver_inst getMaster] getName]
    lassign [clock_slew::location [$feed getFirstOutput]] fx fy
  } else {
    set master BUFx12_ASAP7_75t_L
    set feed $net
    set fx $dx
    set fy $dy
  }
  # Loads more than 30 um from the new buffer's own driver get it halfway,
  # as a repeater: placed at the loads, its input wire was as slow as the
  # net that it split, one level up in the next round.
  if {abs($cx - $fx) + abs($cy - $fy) > 30000} {
    set cx [expr {($cx + $fx) / 2.0}]
    set cy [expr {($cy + $fy) / 2.0}]
  }
  puts [format "clock_slew: %s (%.1f ps) split, %d of %d loads to a %s" [$net getName] $worst \
    [llength $far] [llength $loads] [expr {$sibling ? "sibling" : "child"}]]
  return [clock_slew::edit split $name $master [$feed getName] [$net getName] \
    [lmap iterm $far { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
    [expr {int($cx)}] [expr {int($cy)}]]
}

# EDITS
# Every change goes through clock_slew::edit, which makes it and records it,
# so that the ECO can choose its changes on one database in a session with
# extracted parasitics and make the same changes in another (clock_slew::write).
namespace eval clock_slew {
  variable edits {}
}

proc clock_slew::edit {args} {
  variable edits
  lappend edits $args
  return [clock_slew::do_[lindex $args 0] {*}[lrange $args 1 end]]
}

proc clock_slew::write {path} {
  variable edits
  set out [open $path w]
  puts $out "# Clock slew edits chosen by flow/clock_slew.tcl ([llength $edits]); generated, not edited."
  foreach edit $edits {
    puts $out [concat clock_slew::edit $edit]
  }
  close $out
}

proc clock_slew::find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "clock_slew: no net $name"
  }
  return $net
}

proc clock_slew::do_move {inst_name x y} {
  variable touched
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "clock_slew: no instance $inst_name"
  }
  clock_slew::place $inst $x $y
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend touched [$iterm getNet]
    }
  }
  return $inst
}

proc clock_slew::do_resize {inst_name master_name} {
  variable touched
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "clock_slew: no instance $inst_name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend touched [$iterm getNet]
    }
  }
  return $inst
}

proc clock_slew::do_split {name master_name feed_name net_name far x y} {
  variable made
  variable touched
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set feed [clock_slew::find_net $feed_name]
  set net [clock_slew::find_net $net_name]
  set inst [odb::dbInst_create $block $master $name]
  set below [odb::dbNet_create $block "${name}_net"]
  $below setSigType CLOCK
  foreach pair $far {
    lassign $pair inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne $net} {
      error "clock_slew: $inst_name/$pin is not on $net_name"
    }
    $iterm disconnect
    $iterm connect $below
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $below
    }
  }
  clock_slew::place $inst $x $y
  lappend made $inst
  lappend touched $net $below $feed
  return $inst
}

# Puts an instance on the site grid at a point; the legalizer then finds it
# a free site nearby.
proc clock_slew::place {inst cx cy} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {int($cx) - [[$inst getMaster] getWidth] / 2}]
  set y [expr {int($cy)}]
  # The ECO holds every other cell LOCKED around its legalization.
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
  $inst setPlacementStatus PLACED
}

proc clock_slew::worst {slews} {
  set worst 0.0
  foreach {iterm slew} $slews {
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Splits every violating net once a round; estimate is the command that
# renews the parasitics after a round (the new nets have no wires yet).
proc clock_slew::repair {target rounds estimate tag} {
  for {set round 0} {$round < $rounds} {incr round} {
    set nets [clock_slew::violators $target]
    puts "clock_slew: round $round, [llength $nets] clock nets with a load over $target ps"
    if {[llength $nets] == 0} {
      return 0
    }
    foreach entry $nets {
      lassign $entry net worst slews
      clock_slew::split $net $slews $target "${tag}$round"
    }
    eval $estimate
  }
  set left [clock_slew::violators $target]
  foreach entry $left {
    puts [format "clock_slew: left %s at %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
  }
  return [llength $left]
}
