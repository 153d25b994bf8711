# Picture of the routed layout, from the final DEF

source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and the signal wiring; fill and the grid's vias stay out,
# since at this scale they only darken the picture.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/V*" visible false

# The GUI runs offscreen; the area is given, since its window has no view yet.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
  -resolution 0.4 $::env(PICTURE_PNG)
exit
