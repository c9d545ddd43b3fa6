source flow/rsu_slice/setup.tcl

# One corner a session, because with both loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set library [dict get {slow SS fast FF typical TT} $corner]
foreach file [kit_liberty $library] {
  read_liberty $file
}
read_db $out/final.odb

# The view constraints have no driving cells, whose delay would enter every arc of the view.
set ::clock_tree_built 1
read_sdc constraints/rsu_slice_views.sdc
source $platform/setRC.tcl
read_spef $out/final.spef

write_timing_model -library_name rsu_slice_$corner -cell_name rsu_slice $out/rsu_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rsu_slice.lef
}
