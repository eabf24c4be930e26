read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if { $::env(IMAGE_STAGE) eq "6_final" } {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  } elseif { $::env(IMAGE_STAGE) ne "2_floorplan" } {
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  gui::fit
  save_image -width 500 $::env(IMAGE_DIR)/$::env(IMAGE_STAGE).png
} false
