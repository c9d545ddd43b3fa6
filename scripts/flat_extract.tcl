set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(FLAT_DATABASE)
set out $::env(FLAT_OUT)

read_db $database

# netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/rsu.v

# Extra options come from the make include. The top may still hold router shorts, and the
# extraction then needs leave to keep its result, which the report marks as an estimate.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(FLAT_EXTRACT_OPTIONS)
write_spef $out/rsu.spef
