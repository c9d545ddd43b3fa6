source flow/common/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(SLICE_LEF)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, slice outlines, pins and the signal wires on M7, without fillers and supply straps
# The slices' abstracts cover M1 to M6 whole, so those layers would hide them.
gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($micron)} }]
save_image -area $whole -resolution 0.32 $::env(PICTURE_PNG)

# close-up of the south band where the sample pins leave
set zoom [split $::env(PICTURE_ZOOM) " "]
if {[llength $zoom] == 4} {
  foreach layer {M5 M6} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -area $zoom -resolution 0.05 [file rootname $::env(PICTURE_PNG)]_south.png
}
