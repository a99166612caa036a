# Bad input of the clock-slew check: the clock buffer with the most loads
# becomes the weakest buffer, on a copy of the final database.
set db [ord::get_db]
read_db $::env(ODB)
set weak [$db findMaster BUFx2_ASAP7_75t_R]
if {$weak eq "NULL"} {
  puts "clock_slew_weak_driver: no BUFx2_ASAP7_75t_R in the libraries"
  exit 1
}

set chosen ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUFx* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads > $most} {
        set most $loads
        set chosen $inst
      }
    }
  }
}
if {$chosen eq ""} {
  puts "clock_slew_weak_driver: no clock buffer found"
  exit 1
}

puts "clock_slew_weak_driver: [$chosen getName] ([[$chosen getMaster] getName], $most loads) made a BUFx2"
$chosen swapMaster $weak
write_db $::env(OUT)
