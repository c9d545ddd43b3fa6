source flow/rsu_slice/setup.tcl
source flow/common/gate.tcl
source flow/common/vt_recovery.tcl

read_corners
read_physical
read_def $::env(CLOCK_COUNT_DEF)
set ::clock_tree_built 1
read_constraints $sdc

puts "registers_without_clock [registers_without_clock]"

# OpenROAD lists the timer's scenes by name, where write_gate_report asks each scene for its
# name, so every name is made a command that returns it.
foreach scene [sta::scenes] {
  if {[info commands ::$scene] eq ""} {
    proc ::$scene {query} [list return $scene]
  }
}

# Without routed=1 the router checks are skipped, and the gate reads them as not measured.
write_gate_report 6_final
