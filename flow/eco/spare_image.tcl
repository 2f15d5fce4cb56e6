read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# spare cells in the first highlight colour over the outlines of the other cells, without wires and
# fillers
# a selection needs the viewer's window, so the picture is taken in one that the script opens and
# closes; the viewer started with its window (-gui) writes no picture offscreen
file delete -force $::env(IMAGE_PNG)
set highlighted 0
gui::show [join [list \
  {gui::set_display_controls "Layers/*" visible false} \
  {gui::set_display_controls "Nets/*" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {set ::highlighted [select -type Inst -name spare_* -highlight 0]} \
  {gui::clear_selections} \
  [list save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)] \
  {gui::hide}] "\n"] false
if {!$highlighted || ![file exists $::env(IMAGE_PNG)]} {
  error "spare image: $highlighted spare cells, picture [expr {[file exists $::env(IMAGE_PNG)] ? {written} : {missing}}]"
}
puts "spare image: $highlighted spare cells in $::env(IMAGE_PNG)"
