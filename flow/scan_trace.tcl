proc scan_clock_path {iterm} {
  return [scan_clock_net_path [$iterm getNet]]
}

# Paths are kept per net for the life of the session, so a caller must trace
# every clock before it changes a clock net.
proc scan_clock_net_path {net} {
  global scan_clock_paths
  if {![info exists scan_clock_paths($net)]} {
    set scan_clock_paths($net) [scan_clock_trace_net $net]
  }
  return $scan_clock_paths($net)
}

proc scan_clock_trace_net {net} {
  if {$net eq "NULL"} {
    return [list "" 0 {}]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName] 0 {}]
    }
  }
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} {
      continue
    }
    set inst [$candidate getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^ICG} {
        lassign [scan_clock_net_path [[$inst findITerm CLK] getNet]] port inverted gates
        return [list $port $inverted [linsert $gates 0 $inst]]
      }
      {^(BUF|HB)} {
        return [scan_clock_net_path [[$inst findITerm A] getNet]]
      }
      {^(INV|CKINV)} {
        lassign [scan_clock_net_path [[$inst findITerm A] getNet]] port inverted gates
        return [list $port [expr {!$inverted}] $gates]
      }
    }
    break
  }
  return [list "" 0 {}]
}

proc scan_net_value {net values_name} {
  upvar 1 $values_name values
  set key [$net getName]
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  set value X
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} {
      continue
    }
    set inst [$candidate getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIEHI* $master]} {
      set value 1
    } elseif {[string match TIELO* $master]} {
      set value 0
    } elseif {![string match {DFF*} $master] && ![string match {SDF*} $master] && ![string match {DHL*} $master] && ![string match {DLL*} $master]} {
      set cell [lindex [get_lib_cells */$master] 0]
      set function [[$cell find_liberty_port [[$candidate getMTerm] getName]] function]
      set inputs {}
      set unknown {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set pin [[$input getMTerm] getName]
          set pin_value [scan_net_value [$input getNet] values]
          dict set inputs $pin $pin_value
          if {$pin_value eq "X"} {
            lappend unknown $pin
          }
        }
      }
      # Unknown inputs are tried both ways, so a controlling constant still decides the output.
      set results {}
      for {set combination 0} {$combination < (1 << [llength $unknown])} {incr combination} {
        set trial $inputs
        set bit 0
        foreach pin $unknown {
          dict set trial $pin [expr {($combination >> $bit) & 1}]
          incr bit
        }
        set expression [regsub -all {\*} $function {\&}]
        set expression [regsub -all {\+} $expression {|}]
        dict for {pin pin_value} $trial {
          set expression [regsub -all "\\m$pin\\M" $expression $pin_value]
        }
        lappend results [expr "($expression) ? 1 : 0"]
      }
      set results [lsort -unique $results]
      if {[llength $results] == 1} {
        set value $results
      }
    }
    break
  }
  dict set values $key $value
  return $value
}

proc scan_group_gates {block} {
  set phase_flops {}
  set group_gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [scan_clock_path [$inst findITerm CLK]] port inverted gates
      if {$port ne "" && [llength $gates] == 0} {
        dict lappend group_gates $port $inst
      }
    } elseif {[regexp {^(DFF|SDF)H} $master]} {
      lassign [scan_clock_path [$inst findITerm CLK]] port inverted gates
      if {$port ne "" && [llength $gates] == 0} {
        dict lappend phase_flops $port $inst
      }
    }
  }

  # Each pin's phase register loads scan_phase in shift, and the gate whose test
  # enable then rises clocks the group of that phase at the following edge.
  set group_of {}
  dict for {port gates} $group_gates {
    if {[llength $gates] != 4 || ![dict exists $phase_flops $port]} {
      error "scan: $port has [llength $gates] group clock gates and no phase register"
    }
    for {set phase 0} {$phase < 4} {incr phase} {
      set ports [dict create]
      foreach name {scan_en scan_phase[0] scan_phase[1]} value [list 1 [expr {$phase & 1}] [expr {$phase >> 1}]] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          error "scan: port $name is missing"
        }
        dict set ports [[$bterm getNet] getName] $value
      }
      set values $ports
      set state [dict create]
      foreach flop [dict get $phase_flops $port] {
        set next [scan_net_value [[$flop findITerm D] getNet] values]
        set output [$flop findITerm QN]
        if {$next eq "X" || $output eq "NULL" || [$output getNet] eq "NULL"} {
          error "scan: phase register [$flop getName] does not follow scan_phase"
        }
        dict set state [[$output getNet] getName] [expr {!$next}]
      }
      set values [dict merge $ports $state]
      set enabled {}
      foreach gate $gates {
        set test_enable [scan_net_value [[$gate findITerm SE] getNet] values]
        set enable [scan_net_value [[$gate findITerm ENA] getNet] values]
        if {$test_enable eq "X" || $enable ne "0"} {
          error "scan: clock gate [$gate getName] is not decided by the phase in shift"
        }
        if {$test_enable} {
          lappend enabled $gate
        }
      }
      if {[llength $enabled] != 1} {
        error "scan: phase $phase enables [llength $enabled] clock gates of $port"
      }
      dict set group_of [[lindex $enabled 0] getName] [list $port $phase]
    }
  }
  return $group_of
}
