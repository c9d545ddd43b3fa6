source flow/common/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(SLICE_LEF)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, slices, pins and the top straps
gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($micron)} }]
save_image -area $whole -width 1400 $::env(PICTURE_PNG)

# close-up of the south band where the sample pins leave
set zoom [split $::env(PICTURE_ZOOM) " "]
if {[llength $zoom] == 4} {
  foreach layer {M5 M6} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -area $zoom -resolution 0.05 [file rootname $::env(PICTURE_PNG)]_south.png
}
