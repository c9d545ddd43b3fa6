`verilator_config

// scan ports are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/spine/rsu_spine.sv" -match "*scan_*"

// the package serves the slice as well
lint_off -rule UNUSEDPARAM -file "*rtl/rsu_pkg.sv"
