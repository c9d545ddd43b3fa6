source flow/common/kit.tcl

set database $::env(NETLIST_DB)
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[info exists ::env(NETLIST_LEFS)]} {
    foreach lef $::env(NETLIST_LEFS) {
      read_lef $lef
    }
  }
  read_def $database
}
set block [ord::get_db_block]

# ports left out
set dropped 0
if {[info exists ::env(NETLIST_DROP_PORTS)]} {
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(NETLIST_DROP_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr dropped
        break
      }
    }
  }
}
puts "netlist: $dropped ports dropped"

# cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
