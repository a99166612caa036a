source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

# SELECT SCANNABLE FLOPS
set swaps {}
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match SDFH* $master]} {
      dict lappend kept "no scan equivalent ($master)" [$inst getName]
    }
    continue
  }
  lassign [scan_clock_path [$inst findITerm CLK]] port inverted gates
  if {[string match *meta_q* [$inst getName]]} {
    dict lappend kept "synchronizer first stage" [$inst getName]
  } elseif {$port eq ""} {
    dict lappend kept "clock not traced to a pin" [$inst getName]
  } elseif {[llength $gates] == 0} {
    dict lappend kept "phase register on the ungated pin clock" [$inst getName]
  } elseif {$inverted} {
    dict lappend kept "inverted clock" [$inst getName]
  } else {
    lappend swaps $inst SDFHx${drive}_ASAP7_75t_$vt
  }
}

# SWAP TO SDFH
# The instance is rebuilt under its own name because swapMaster needs matching
# pins. SI joins SE on scan_en until the stitch after global placement, so
# that no scan pin floats and the placer sees no extra net.
#
# The timing graph left by the floorplan's repair is dropped first: kept, it
# is updated at every connect, which with SE and SI joining scan_en one flop
# at a time took 12 of this script's 17 seconds. Nothing later in the stage
# times the design, and a timing command rebuilds the graph when it needs it.
sta::network_changed_non_sdc

set swapped 0
foreach {inst new_master_name} $swaps {
  set new_master [$db findMaster $new_master_name]
  if {$new_master eq "NULL"} {
    error "scan_swap: no master $new_master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  [$scan_flop findITerm SI] connect $scan_enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# REPORT
puts "scan_swap: $swapped flops swapped to SDFH"
dict for {reason names} $kept {
  puts [format "scan_swap: %6d kept, %s (%s)" [llength $names] $reason [lindex $names 0]]
}
