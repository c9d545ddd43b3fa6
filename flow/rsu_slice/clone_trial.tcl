source flow/rsu_slice/setup.tcl

read_db $::env(TRIAL_PLACE)
set block [ord::get_db_block]

# Register gates whose registers spread wider than the span are cloned by placement cluster. The
# sinks are split at the median of the wider side until each part fits the span or would fall
# under the least group width, and each part beyond the first gets its own copy of the gate on the
# same clock, enable and test enable, placed at the part's centre.
proc sink_parts {sinks span least} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $sinks] < 2 * $least} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_parts [lrange $sorted 0 [expr {$half - 1}]] $span $least] \
    [sink_parts [lrange $sorted $half end] $span $least]
}

set span [expr {$::env(TRIAL_SPAN) * [$block getDefUnits]}]
set least 8
set cloned 0
set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set macro 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {$macro || ![llength $sinks]} continue

  set parts [sink_parts $sinks $span $least]
  if {[llength $parts] < 2} continue
  incr cloned
  set index 0
  foreach part $parts {
    set xs [lmap sink $part { lindex $sink 1 }]
    set ys [lmap sink $part { lindex $sink 2 }]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set copy $gate
    if {$index > 0} {
      set copy [odb::dbInst_create $block $master "[$gate getName]_part$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $block "[$net getName]_part$index"]
      $part_net setSigType CLOCK
      [$copy findITerm GCLK] connect $part_net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts [format "trial: %d gates cloned into %d more (span %s um, least %d)" $cloned $clones $::env(TRIAL_SPAN) $least]

global_connect
detailed_placement
check_placement
save_stage 3_place
