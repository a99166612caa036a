# Functional ECO on release 1.1's routed database: the hazard unit's release
# order. Run from the Makefile through the flow's run target as variant
# eco1. The edit list (eco/eco_cones.py) names the new netlist's cells, the
# changed registers' inputs and the flops added and removed. Every cell of
# the start database keeps its place. New cells are legalized around them,
# and the nets whose pins changed get global routes; eco/eco1_route.tcl
# routes them in detail.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set edits $::env(ECO_EDITS)
set log [open $::env(ECO_LOG) w]

proc eco_note { text } {
  puts "ECO1: $text"
  puts $::log $text
  flush $::log
}

# START STATE
# Cells and nets of the start database are recorded, so that the repair can
# be held to the new logic and the changed nets can be found afterwards.
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set start_nets [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set start_nets [$net getName] [lsort $pins]
}
eco_note "start: [dict size $start_insts] instances, [dict size $start_nets] nets"

remove_fillers
global_route -start_incremental

# EDIT LIST
set new_cells {}
set new_flops {}
set touched_nets {}
set flop_group [dict create]
set group_members [dict create]

proc eco_name { name } {
  return "eco1_$name"
}

proc eco_net { name } {
  set full [eco_name $name]
  set net [$::block findNet $full]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $full]
    $net setSigType SIGNAL
  }
  return $net
}

proc eco_master { name } {
  set master [$::db findMaster $name]
  if { $master eq "NULL" } {
    error "ECO1: no master $name"
  }
  return $master
}

proc eco_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "ECO1: no instance $name"
  }
  return $inst
}

proc eco_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "ECO1: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# Input ports are read behind their input buffer, as the start database's
# own logic reads them.
proc eco_port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "ECO1: no port $name"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if { [llength $sinks] == 1 } {
    set inst [[lindex $sinks 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# A start net that the patch reads is read through a tap buffer of its own,
# placed at the net's driver. The driver, which stays as it is, sees one
# new load, and the repair can size the tap for the new ones.
set taps [dict create]
set tap_master $::env(ECO_TAP_MASTER)

proc eco_tap { net } {
  set name [$net getName]
  if { [dict exists $::taps $name] } {
    return [dict get $::taps $name]
  }
  set index [dict size $::taps]
  set inst [odb::dbInst_create $::block [eco_master $::tap_master] eco1_tap_$index]
  set out [odb::dbNet_create $::block eco1_tap_${index}_net]
  $out setSigType SIGNAL
  [eco_iterm $inst A] connect $net
  [eco_iterm $inst Y] connect $out
  lappend ::new_cells $inst
  dict set ::taps $name $out
  return $out
}

proc eco_ref { kind args } {
  switch $kind {
    new { return [eco_net [lindex $args 0]] }
    port { return [eco_tap [eco_port_net [lindex $args 0]]] }
    pin {
      set iterm [eco_iterm [eco_inst [lindex $args 0]] [lindex $args 1]]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        error "ECO1: pin [lindex $args 0]/[lindex $args 1] has no net"
      }
      return [eco_tap $net]
    }
  }
  error "ECO1: unknown reference $kind"
}

proc eco_group { gate members } {
  dict set ::group_members $gate $members
}

proc eco_cell { name master } {
  set inst [odb::dbInst_create $::block [eco_master $master] [eco_name $name]]
  lappend ::new_cells $inst
}

# New flops are scan flops from the start, like the swap at floorplan.
proc eco_flop { name master gate } {
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt] } {
    error "ECO1: no scan equivalent of $master"
  }
  set inst [odb::dbInst_create $::block [eco_master SDFHx${drive}_ASAP7_75t_$vt] $name]
  lappend ::new_flops $inst
  dict set ::flop_group $name $gate
}

proc eco_drive { cell pin net } {
  set inst [$::block findInst [eco_name $cell]]
  if { $inst eq "NULL" } {
    set inst [eco_inst $cell]
  }
  [eco_iterm $inst $pin] connect [eco_net $net]
}

proc eco_connect { cell pin args } {
  set inst [$::block findInst [eco_name $cell]]
  if { $inst eq "NULL" } {
    set inst [eco_inst $cell]
  }
  [eco_iterm $inst $pin] connect [eco_ref {*}$args]
}

set swept_from {}

proc eco_reconnect { flop pin args } {
  set iterm [eco_iterm [eco_inst $flop] $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::swept_from $old
  $iterm connect [eco_ref {*}$args]
}

# A removed flop leaves its chain: the scan input that its output fed, on its
# own or through buffers, takes the removed flop's scan input.
proc eco_scan_sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    if { $mterm eq "SI" } {
      lappend found $iterm
    } elseif { [string match BUF* [[$inst getMaster] getName]] } {
      set out [[$inst findITerm Y] getNet]
      set below [eco_scan_sinks $out]
      if { [llength $below] > 0 && [llength $below] == [llength [$out getITerms]] - 1 } {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc eco_remove_flop { name } {
  set inst [eco_inst $name]
  set scan_in [[eco_iterm $inst SI] getNet]
  set out [[eco_iterm $inst QN] getNet]
  foreach iterm [eco_scan_sinks $out] {
    $iterm disconnect
    $iterm connect $scan_in
    eco_note "chain: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now follows the removed $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend ::swept_from $net
    }
  }
  odb::dbInst_destroy $inst
}

source $edits
eco_note "edits: [llength $new_cells] cells and [llength $new_flops] flops added"

# SWEEP
# Logic that no longer drives anything is removed, from the old inputs of the
# changed registers back to the first cell that still has a load.
proc eco_dead { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 0
    }
  }
  return 1
}

# The work list holds names: a destroyed net's handle must not be read again.
set swept 0
set work {}
foreach net $swept_from {
  lappend work [$net getName]
}
while { [llength $work] > 0 } {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if { $net eq "NULL" || [$net isSpecial] || ![eco_dead $net] } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver ne "NULL" } {
    set master [[$driver getMaster] getName]
    if { [regexp {^(DFF|SDF|DLL|DHL|ICG|fakeregfile|TIE)} $master] } {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if { $input ne "NULL" && [$iterm isInputSignal] } {
        lappend work [$input getName]
      }
    }
    odb::dbInst_destroy $driver
    incr swept
  }
  odb::dbNet_destroy $net
}
eco_note "sweep: $swept cells removed"

# Nets that the sweep left without a driver would be floating inputs.
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 && $drivers == 0 } {
    error "ECO1: net [$net getName] has loads and no driver"
  }
}

# PLACEMENT
# A new cell starts at the mean place of the placed cells that it shares a
# net with, repeated so that cells inside the cone follow their neighbours.
# Every start cell is locked while the detailed placer legalizes the new ones.
proc eco_neighbours { inst placed } {
  if { [string match eco1_tap_* [$inst getName]] } {
    set source [[$inst findITerm A] getNet]
    foreach iterm [$source getITerms] {
      if { [$iterm isOutputSignal] && [dict exists $placed [[$iterm getInst] getName]] } {
        return [dict get $placed [[$iterm getInst] getName]]
      }
    }
    foreach bterm [$source getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if { $found } {
        return [list $x $y]
      }
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set pins [$net getITerms]
    if { [llength $pins] > 40 } {
      continue
    }
    foreach other $pins {
      set peer [$other getInst]
      if { $peer ne $inst && [dict exists $placed [$peer getName]] } {
        lassign [dict get $placed [$peer getName]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
    [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list $x $y]
  }
}
set new_insts [concat $new_cells $new_flops]
for { set pass 0 } { $pass < 8 } { incr pass } {
  set moved [dict create]
  foreach inst $new_insts {
    set spot [eco_neighbours $inst $placed]
    if { $spot ne {} } {
      dict set moved [$inst getName] $spot
    }
  }
  foreach {name spot} $moved {
    dict set placed $name $spot
  }
}
foreach inst $new_insts {
  if { ![dict exists $placed [$inst getName]] } {
    error "ECO1: no placed neighbour for [$inst getName]"
  }
}

# SPREAD
# The mean places draw the patch together: placed there and legalized, the
# cone filled the free sites around the hazard unit to 89% of a 15 x 15 um
# box, and the whole-design route left 127 violations in that box after ten
# passes. Each new cell therefore goes to the 5 um bin nearest its mean
# place whose row area, once the cell is added, is at most 70% filled (a
# dense region of release 1.1 routes clean at 67%). Bins count the row area
# that macros and hard blockages leave free, and the start cells by their
# centres.
set eco_bin_util 0.70
set dbu [$block getDefUnits]
set bin [expr { 5 * $dbu }]
set core [$block getCoreArea]
set bx0 [$core xMin]
set by0 [$core yMin]
set nbx [expr { ([$core xMax] - $bx0 + $bin - 1) / $bin }]
set nby [expr { ([$core yMax] - $by0 + $bin - 1) / $bin }]

proc eco_bin_add { name x0 y0 x1 y1 sign } {
  upvar #0 $name table
  set ix0 [expr { max(0, ($x0 - $::bx0) / $::bin) }]
  set ix1 [expr { min($::nbx - 1, ($x1 - 1 - $::bx0) / $::bin) }]
  set iy0 [expr { max(0, ($y0 - $::by0) / $::bin) }]
  set iy1 [expr { min($::nby - 1, ($y1 - 1 - $::by0) / $::bin) }]
  for { set ix $ix0 } { $ix <= $ix1 } { incr ix } {
    set cx0 [expr { max($x0, $::bx0 + $ix * $::bin) }]
    set cx1 [expr { min($x1, $::bx0 + ($ix + 1) * $::bin) }]
    for { set iy $iy0 } { $iy <= $iy1 } { incr iy } {
      set cy0 [expr { max($y0, $::by0 + $iy * $::bin) }]
      set cy1 [expr { min($y1, $::by0 + ($iy + 1) * $::bin) }]
      if { $cx1 > $cx0 && $cy1 > $cy0 } {
        set area [expr { $sign * double($cx1 - $cx0) * double($cy1 - $cy0) }]
        if { [info exists table($ix,$iy)] } {
          set table($ix,$iy) [expr { $table($ix,$iy) + $area }]
        } else {
          set table($ix,$iy) $area
        }
      }
    }
  }
}

array set bin_room {}
array set bin_used {}
array set bin_sent {}
foreach row [$block getRows] {
  set box [$row getBBox]
  eco_bin_add bin_room [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    eco_bin_add bin_room [$box xMin] [$box yMin] [$box xMax] [$box yMax] -1
  }
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if { [dict exists $new_names [$inst getName]] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    eco_bin_add bin_room [$box xMin] [$box yMin] [$box xMax] [$box yMax] -1
    continue
  }
  set ix [expr { min($nbx - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - $bx0) / $bin)) }]
  set iy [expr { min($nby - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - $by0) / $bin)) }]
  set area [expr { double([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) }]
  if { [info exists bin_used($ix,$iy)] } {
    set bin_used($ix,$iy) [expr { $bin_used($ix,$iy) + $area }]
  } else {
    set bin_used($ix,$iy) $area
  }
}

proc eco_bin_fits { ix iy area } {
  if { ![info exists ::bin_room($ix,$iy)] || $::bin_room($ix,$iy) <= 0 } {
    return 0
  }
  set used [expr { [info exists ::bin_used($ix,$iy)] ? $::bin_used($ix,$iy) : 0.0 }]
  return [expr { $used + $area <= $::eco_bin_util * $::bin_room($ix,$iy) }]
}

# The cells take their bins in order of slack, worst first, timed with each
# at its mean place, so that the critical cones stay where the mean places
# put them: taken in the edit list's order, the spread patch missed setup by
# 13.9 ps after its repair on global routes, where it had +20.1 ps unspread.
foreach inst $new_insts {
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
set ranked {}
set timed 0
foreach inst $new_insts {
  set worst {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "NULL" || $pin eq "" } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && ($worst eq {} || $slack < $worst) } {
      set worst $slack
    }
  }
  if { $worst eq {} } {
    set worst 1e30
  } else {
    incr timed
  }
  lappend ranked [list $worst $inst]
}
if { $timed == 0 } {
  error "ECO1: no slack read on the new cells"
}
set spread_order {}
foreach entry [lsort -real -index 0 $ranked] {
  lappend spread_order [lindex $entry 1]
}
eco_note "place: [llength $ranked] new cells ranked by slack, $timed of them timed, worst [lindex [lsort -real -index 0 $ranked] 0 0]"

set spread 0
set worst_distance 0
foreach inst $spread_order {
  lassign [dict get $placed [$inst getName]] x y
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * double([$master getHeight]) }]
  set tx [expr { min($nbx - 1, max(0, ($x - $bx0) / $bin)) }]
  set ty [expr { min($nby - 1, max(0, ($y - $by0) / $bin)) }]
  set chosen {}
  for { set ring 0 } { $ring < max($nbx, $nby) && $chosen eq {} } { incr ring } {
    set best_distance -1
    for { set ix [expr { $tx - $ring }] } { $ix <= $tx + $ring } { incr ix } {
      for { set iy [expr { $ty - $ring }] } { $iy <= $ty + $ring } { incr iy } {
        if { max(abs($ix - $tx), abs($iy - $ty)) != $ring || $ix < 0 || $iy < 0 || $ix >= $nbx || $iy >= $nby } {
          continue
        }
        if { ![eco_bin_fits $ix $iy $area] } {
          continue
        }
        # the point of the bin nearest the mean place
        set px [expr { min(max($x, $bx0 + $ix * $bin), $bx0 + ($ix + 1) * $bin - [$master getWidth]) }]
        set py [expr { min(max($y, $by0 + $iy * $bin), $by0 + ($iy + 1) * $bin - [$master getHeight]) }]
        set distance [expr { abs($px - $x) + abs($py - $y) }]
        if { $ring > 0 } {
          # A cell sent to another bin goes to the next of 16 points spread
          # over it: at the edge nearest its mean place, half of such cells
          # were legalized back into the full bin.
          set slot [expr { [info exists bin_sent($ix,$iy)] ? $bin_sent($ix,$iy) % 16 : 0 }]
          set px [expr { $bx0 + $ix * $bin + (2 * ($slot % 4) + 1) * $bin / 8 - [$master getWidth] / 2 }]
          set py [expr { $by0 + $iy * $bin + (2 * ($slot / 4) + 1) * $bin / 8 - [$master getHeight] / 2 }]
        }
        if { $best_distance < 0 || $distance < $best_distance } {
          set best_distance $distance
          set chosen [list $ix $iy $px $py]
        }
      }
    }
  }
  if { $chosen eq {} } {
    error "ECO1: no bin with room for [$inst getName]"
  }
  lassign $chosen ix iy px py
  if { $ix != $tx || $iy != $ty } {
    set bin_sent($ix,$iy) [expr { [info exists bin_sent($ix,$iy)] ? $bin_sent($ix,$iy) + 1 : 1 }]
    incr spread
    set worst_distance [expr { max($worst_distance, abs($px - $x) + abs($py - $y)) }]
  }
  set bin_used($ix,$iy) [expr { ([info exists bin_used($ix,$iy)] ? $bin_used($ix,$iy) : 0.0) + $area }]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}
eco_note [format "place: %d of %d new cells placed outside the bin of their mean place, at most %.1f um from it" \
  $spread [llength $new_insts] [expr { double($worst_distance) / $dbu }]]

proc eco_lock_start { } {
  foreach inst [$::block getInsts] {
    if { [dict exists $::start_insts [$inst getName]] && [$inst isPlaced] && ![$inst isFixed] } {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc eco_unlock_start { } {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::start_insts $name] && [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus [dict get $::start_insts $name]
    }
  }
}

eco_lock_start
detailed_placement
eco_unlock_start
check_placement

# CLOCK AND SCAN OF NEW FLOPS
# Each new flop takes the clock leaf and scan enable of the nearest flop of
# its group. The new flops of a group form one run of the chain, spliced in
# behind the group flop nearest to them, in nearest-neighbour order.
proc eco_distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc eco_nearest { inst candidates } {
  set best NULL
  set best_distance 0
  foreach other $candidates {
    set distance [eco_distance $inst $other]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set member_insts [dict create]
dict for {gate names} $group_members {
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      lappend insts $inst
    }
  }
  dict set member_insts $gate $insts
}

foreach flop $new_flops {
  set gate [dict get $flop_group [$flop getName]]
  set partner [eco_nearest $flop [dict get $member_insts $gate]]
  foreach pin {CLK SE} {
    [eco_iterm $flop $pin] connect [[eco_iterm $partner $pin] getNet]
  }
}

dict for {gate members} $member_insts {
  set run {}
  foreach flop $new_flops {
    if { [dict get $flop_group [$flop getName]] eq $gate } {
      lappend run $flop
    }
  }
  if { [llength $run] == 0 } {
    continue
  }
  # The splice point is the nearest group flop whose output feeds exactly one
  # scan input, which excludes chain ends.
  set splice NULL
  set candidates $members
  while { [llength $candidates] > 0 } {
    set candidate [eco_nearest [lindex $run 0] $candidates]
    if { [llength [eco_scan_sinks [[eco_iterm $candidate QN] getNet]]] == 1 } {
      set splice $candidate
      break
    }
    set candidates [lsearch -all -inline -not -exact $candidates $candidate]
  }
  if { $splice eq "NULL" } {
    error "ECO1: no splice point for group $gate"
  }
  set ordered {}
  set last $splice
  while { [llength $run] > 0 } {
    set next [eco_nearest $last $run]
    lappend ordered $next
    set run [lsearch -all -inline -not -exact $run $next]
    set last $next
  }
  set links [eco_scan_sinks [[eco_iterm $splice QN] getNet]]
  if { [llength $links] != 1 } {
    error "ECO1: [$splice getName] has [llength $links] scan successors"
  }
  set successor [lindex $links 0]
  set from [$successor getNet]
  $successor disconnect
  foreach flop $ordered {
    [eco_iterm $flop SI] connect $from
    set from [[eco_iterm $flop QN] getNet]
  }
  # The old successor is held during the repair, so it is reached through a
  # buffer of the patch, ahead of which the hold repair can add delay.
  set index [llength $new_cells]
  set buffer [odb::dbInst_create $block [eco_master $tap_master] eco1_scan_$index]
  lassign [[$successor getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend new_insts $buffer
  set link [odb::dbNet_create $block eco1_scan_${index}_net]
  $link setSigType SIGNAL
  [eco_iterm $buffer A] connect $from
  [eco_iterm $buffer Y] connect $link
  $successor connect $link
  eco_note "chain: [llength $ordered] flops behind [$splice getName], ahead of [[$successor getInst] getName]/[[$successor getMTerm] getName]"
}

# REPAIR OF THE NEW LOGIC
# Start cells and start nets are held, so that the repair sizes and buffers
# only the patch. A start net that new cells read keeps its driver, whose
# new load the repair reports rather than buffers.
set held_nets 0
foreach net [$block getNets] {
  if { [dict exists $start_nets [$net getName]] } {
    $net setDoNotTouch 1
    incr held_nets
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $start_insts [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
eco_note "repair: $held_nets nets held"

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Pin swaps, clones and load splits would move pins of held start nets.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
eco_lock_start
detailed_placement
eco_unlock_start
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# CHANGED NETS
# A net is routed again when it is new or its pins changed. Its old wires
# go, and the incremental global route gives it new guides.
set changed_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if { [dict exists $start_nets $name] && [dict get $start_nets $name] eq [lsort $pins] } {
    continue
  }
  incr changed_nets
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
eco_note "route: $changed_nets nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Placement estimates left the patch's long nets short: the first trial
# read -26 ps at lhz_ready from the global routes, behind a NAND2 with 8
# loads and 352 ps of slew. The patch is repaired again on the routes.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0
eco_lock_start
detailed_placement
eco_unlock_start
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# NAMES
# Cells that the repair added take the patch's prefix, hold buffers as
# hold_eco1_*, so that the hold-buffer check still counts them.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_insts $name] || [string match eco1_* $name] || [string match *older_q* $name] } {
    continue
  }
  if { [string match hold* $name] } {
    $inst rename hold_eco1_[string range $name 4 end]
  } else {
    $inst rename eco1_$name
  }
  incr renamed
}
eco_note "repair: $renamed cells added"
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
eco_note "done: global route"
close $log
