read_db $::env(ODB)

# Placed: macros, blockages and the density of placed cells. Routed: the
# signal and clock wires over the cells, with the supply grid left out.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Blockages/*" visible true
  if {$routed} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  save_image -resolution 0.4 $::env(PNG)
} false
