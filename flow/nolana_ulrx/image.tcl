read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and regions; nets, tracks and the grid hidden
save_image -resolution 1.5 \
  -display_option {Nets/* false} \
  -display_option {Layers/* false} \
  -display_option {Tracks/* false} \
  -display_option {Misc/Regions true} \
  $::env(IMAGE_PNG)
