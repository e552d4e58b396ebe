# Picture of a placed or routed layout from its DEF, for the documents
# Environment: PICTURE_LEFS (technology LEF first), PICTURE_DEF, PICTURE_PNG,
# PICTURE_WIDTH (pixels), PICTURE_LAYERS (shown layers, default M1 M4) and
# PICTURE_NETS (1 to show routed signal and clock wires)

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set layers {M1 M4}
if {[info exists ::env(PICTURE_LAYERS)]} {
  set layers $::env(PICTURE_LAYERS)
}
gui::set_display_controls "Layers/*" visible false
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
if {![info exists ::env(PICTURE_NETS)] || !$::env(PICTURE_NETS)} {
  gui::set_display_controls "Nets/*" visible false
} else {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -width $::env(PICTURE_WIDTH) -area $area $::env(PICTURE_PNG)
exit
