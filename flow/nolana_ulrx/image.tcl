read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros, pins and the grid's top layers; signal nets hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Misc/Regions" visible true
save_image -resolution 2.0 $::env(IMAGE_PNG)
