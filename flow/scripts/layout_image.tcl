read_db $::env(D2C_IMAGE_DB)

# The picture is drawn by the GUI, which runs offscreen here and closes when the script is done. A placed database
# shows its standard cells as a placement density map, which stays legible at a small size. A routed one shows its
# signal wires on M2 to M6 over the macros instead.
if {[info exists ::env(D2C_IMAGE_ROUTING)]} {
  set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
} else {
  set view {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 3
    gui::set_heatmap Placement GridY 3
    gui::set_heatmap Placement ShowLegend 1
  }
}
set commands [concat gui::fit \; $view \; {
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(D2C_IMAGE_RESOLUTION) $::env(D2C_IMAGE_PNG)
  gui::hide
}]
gui::show $commands false
