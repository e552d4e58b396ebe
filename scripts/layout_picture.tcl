# Picture of a placed or routed layout from its DEF, for the documents
# Environment: PICTURE_LEFS (technology LEF first), PICTURE_DEF, PICTURE_PNG,
# PICTURE_WIDTH (pixels)

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -width $::env(PICTURE_WIDTH) -area $area $::env(PICTURE_PNG)
exit
