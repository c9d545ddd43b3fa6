source flow/common/kit.tcl

set out $::env(FLOW_OUT)
file mkdir $out/reports

# libraries for both corners
proc read_corners {} {
  define_corners slow fast
  foreach file [kit_liberty SS] {
    read_liberty -corner slow $file
  }
  foreach file [kit_liberty FF] {
    read_liberty -corner fast $file
  }
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc read_constraints {sdc} {
  global platform dont_use_layout
  read_sdc $sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use_layout
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
}
