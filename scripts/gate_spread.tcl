foreach name {SPREAD_DEF SPREAD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
if {![file readable $::env(SPREAD_DEF)]} {
    puts "Error: cannot read $::env(SPREAD_DEF)"
    exit 1
}

source flow/common/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(SPREAD_LEF)]} {
    read_lef $::env(SPREAD_LEF)
}
read_def $::env(SPREAD_DEF)
set block [ord::get_db_block]
set micron [$block getDefUnits]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# sinks behind a gate: walk its output through the tree's buffers and inverters
proc gate_sinks {term} {
    set ::tree_buffers 0
    set sinks {}
    set nets [list [$term getNet]]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                incr ::tree_buffers
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

set out [open $::env(SPREAD_OUT) w]
puts $out "gate\tsinks\tbuffers\tx\ty\twidth\theight\tfarthest"
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
        continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
        puts "Error: $master has no GCLK pin"
        exit 1
    }
    set sinks [gate_sinks $output]
    if {[llength $sinks] == 0} {
        puts "Error: gate [$inst getName] drives no sink"
        exit 1
    }
    lassign [centre $inst] gate_x gate_y
    set xs {}
    set ys {}
    set farthest 0.0
    foreach sink $sinks {
        lassign [centre $sink] x y
        lappend xs $x
        lappend ys $y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance > $farthest} {
            set farthest $distance
        }
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    puts $out [format "%s\t%d\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" [$inst getName] [llength $sinks] $::tree_buffers \
        $gate_x $gate_y $width $height $farthest]
    incr gates
}
close $out

if {$gates == 0} {
    puts "Error: no clock gate in [$block getName]"
    exit 1
}
puts "SPREAD FINISHED $gates gates"
