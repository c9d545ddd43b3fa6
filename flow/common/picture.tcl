source flow/common/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and the upper straps, without rows and lower metal
set options {}
foreach {control value} {
  Rows/* false Tracks/* false Instances/Physical/* false
  Layers/M1 false Layers/M2 false Layers/M3 false Layers/M4 false Layers/V1 false Layers/V2 false
  Layers/V3 false Layers/V4 false Layers/V5 false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.1 {*}$options $::env(PICTURE_PNG)
