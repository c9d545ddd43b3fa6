foreach name {POWER_LIBS POWER_DB POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
foreach path [list {*}$::env(POWER_LIBS) $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_ACTIVITY)] {
    if {![file readable $path] || [file size $path] == 0} {
        puts "Error: cannot read $path"
        exit 1
    }
}

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_DB)

set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)

# activity
# A file ending in .tcl is the sign-off run's own annotation. Anything else is a table of
# pin (instance/port or port name), density in transitions a second and duty.
namespace eval ::so {}
set activity $::env(POWER_ACTIVITY)
if {[file extension $activity] eq ".tcl"} {
    source $activity
} else {
    array set table {}
    set file [open $activity]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] key density duty
        set table($key) [list $density $duty]
    }
    close $file
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[info exists table($name)]} { sta::set_power_input_port_activity $port {*}$table($name) }
    }
    foreach inst [sta::network_leaf_instances] {
        set instance [string map {\\ {}} [get_full_name $inst]]
        foreach pin [get_pins -quiet -of_objects $inst] {
            set key $instance/[get_property $pin lib_pin_name]
            if {[info exists table($key)]} { sta::set_power_pin_activity $pin {*}$table($key) }
        }
    }
}

# cell powers and connections
set out $::env(POWER_OUT)
file mkdir $out
set cells [open $out/cells.tsv w]
set pins [open $out/pins.tsv w]
set left [open $out/unannotated.txt w]
puts $cells "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
puts $pins "instance\tport\tdirection\tnet"
set unannotated 0
array set registers {}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set instance [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    set power($inst) [sta::instance_power $inst $scene]
    set master [$inst liberty_cell]
    if {$master ne "NULL" && ![info exists clocks($cell)]} {
        set clocks($cell) {}
        set flops($cell) 0
        foreach port [get_lib_pins -of_objects $master] {
            if {[get_property $port is_clock]} { lappend clocks($cell) [get_name $port] }
            if {[get_property $port is_register_clock]} { set flops($cell) 1 }
        }
    }
    if {$master ne "NULL" && $clocks($cell) ne ""} { set registers($inst) $clocks($cell) }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set net [string map {\\ {}} [get_full_name [$pin net]]]
        set port [get_property $pin lib_pin_name]
        set kind [get_property $pin direction]
        if {$master ne "NULL" && [lsearch -exact $clocks($cell) $port] >= 0} {
            set kind [expr {$flops($cell) ? "register_clock" : "clock"}]
        }
        puts $pins "$instance\t$port\t$kind\t$net"
        if {$master eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            puts $left [get_full_name $pin]
            incr unannotated
        }
    }
}
foreach port [get_ports *] {
    puts $pins "\t[get_full_name $port]\t[get_property $port direction]\t[get_full_name $port]"
}
close $pins
close $left
if {$unannotated > 0} {
    puts "Error: $unannotated pins have no activity (listed in $out/unannotated.txt)"
    exit 1
}

# clock pin share
# A second pass holds every pin of a register, clock gate or memory but its clock still, with the
# duty kept, so that its internal power is what the clock pin alone draws.
# Every duty is read before the first change, since each read after one propagates the activity anew.
set still {}
foreach inst [array names registers] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lsearch -exact $registers($inst) [get_property $pin lib_pin_name]] >= 0} continue
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0 $duty
}
foreach inst [sta::network_leaf_instances] {
    set clock_pin 0
    if {[info exists registers($inst)]} {
        set clock_pin [lindex [sta::instance_power $inst $scene] 0]
    }
    puts $cells [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[lrange $power($inst) 0 2] $clock_pin] \t]
}
close $cells
puts "power: [array size registers] clocked cells"
puts "POWER FINISHED"
