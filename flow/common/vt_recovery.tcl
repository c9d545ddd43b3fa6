# margins and batch sizes
set setup_floor 20
set hold_floor 5
# cells a batch in each pass
set swap_batches {1000 1000 250}
set slower_vt {SL L L R}

# The typical corner is read for the leakage figures only. Setup is judged at slow and hold at fast.
proc read_recovery_corners {} {
  define_corners slow fast typical
  foreach {corner library} {slow SS fast FF typical TT} {
    foreach file [kit_liberty $library] {
      read_liberty -corner $corner $file
    }
  }
}

# leakage in watts of all cells and of the standard cells alone
proc leakage {scene} {
  with_output_to_variable text { report_power -scene $scene -digits 4 }
  set groups [dict create]
  foreach line [split $text "\n"] {
    if {[lindex $line 0] in {Total Macro Pad}} {
      dict set groups [lindex $line 0] [lindex $line 3]
    }
  }
  if {[dict size $groups] != 3} {
    error "vt recovery: no leakage in the power report at $scene"
  }
  set total [dict get $groups Total]
  return [list $total [expr {$total - [dict get $groups Macro] - [dict get $groups Pad]}]]
}

proc slvt_share {file} {
  report_cell_mix $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^vt_SL (\d+) ([\d.]+)%} $text -> count share]} {
    error "vt recovery: no SLVT count in $file"
  }
  return [list $count $share]
}

# Endpoints under a floor, with their slack. Only these are listed, so the search stays short
# while the floor holds.
proc short_endpoints {path_delay scene floor} {
  set found [dict create]
  if {[sta::worst_slack -$path_delay -scene $scene] >= $floor} {
    return $found
  }
  foreach end [find_timing_paths -path_delay $path_delay -scenes $scene -slack_max $floor \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $found
}

# Spare flip-flops have their clock pins tied low until an ECO uses them. They are set aside by
# name, and their count must equal the spare flip-flops placed, so that a real register left
# unclocked is still counted. A spare clock gate has no register clock pin, so it is not listed.
proc registers_without_clock {} {
  with_output_to_variable text { check_setup -verbose -no_clock }
  set count 0
  set spares 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    if {[string match spare_* $pin]} {
      incr spares
    } else {
      incr count
    }
  }
  set expected 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      incr expected
    }
  }
  if {$spares != $expected} {
    error "vt recovery: $spares spare clock pins without a clock, against $expected spare registers"
  }
  return $count
}

# The next slower master of an instance, or NULL where it stays. Clock gates and every cell with a
# pin in the clock network stay, so that the tree's loads and delays do not move.
proc slower_master {inst} {
  global slower_vt
  set master [$inst getMaster]
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} {
    return NULL
  }
  if {[string match ICG* $base] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return NULL
    }
    if {[sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $slower_vt $vt]]
}

# Setup at slow and hold at fast are kept at their floors, or where an endpoint started under a
# floor, at its starting slack. Slew and capacitance misses may not grow.
proc timing_kept {} {
  global setup_floor hold_floor timing_start timing_checks
  incr timing_checks
  foreach {path_delay scene floor} [list max slow $setup_floor min fast $hold_floor] {
    set before [dict get $timing_start $path_delay]
    dict for {endpoint slack} [short_endpoints $path_delay $scene $floor] {
      if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint]} {
        return 0
      }
    }
  }
  return [expr {[sta::max_slew_violation_count] <= [dict get $timing_start slew]
                && [sta::max_capacitance_violation_count] <= [dict get $timing_start capacitance]}]
}

# batch cells with a pin on a net of a path that ends under a floor
proc cells_on_short_paths {cells} {
  global setup_floor hold_floor
  set nets [dict create]
  foreach {path_delay scene floor} [list max slow $setup_floor min fast $hold_floor] {
    if {[sta::worst_slack -$path_delay -scene $scene] >= $floor} continue
    foreach end [find_timing_paths -path_delay $path_delay -scenes $scene -slack_max $floor \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      foreach point [get_property $end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [$iterm getNet] 1
        }
      }
    }
  }
  set found {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $nets [$iterm getNet]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Swaps a batch, given as instance, old and new master, and returns the cells that keep the new
# master. Where the batch breaks a floor, its cells on the short paths go back, a few rounds at
# most, because a swapped cell also loads the nets of its neighbours. A batch that still breaks
# a floor goes back whole and is tried again in halves.
proc try_batch {batch} {
  global rejected
  set old [dict create]
  foreach {inst from to} $batch {
    $inst swapMaster $to
    dict set old $inst $from
  }

  set reverted {}
  for {set round 0} {1} {incr round} {
    if {[timing_kept]} {
      foreach inst $reverted {
        dict set rejected $inst 1
      }
      return [dict keys $old]
    }
    if {$round == 4} break
    set suspects [cells_on_short_paths [dict keys $old]]
    if {![llength $suspects]} break
    foreach inst $suspects {
      $inst swapMaster [dict get $old $inst]
      dict unset old $inst
      lappend reverted $inst
    }
  }

  set rest {}
  foreach {inst from to} $batch {
    if {[dict exists $old $inst]} {
      $inst swapMaster $from
      lappend rest $inst $from $to
    } else {
      dict set rejected $inst 1
    }
  }
  set count [expr {[llength $rest] / 3}]
  if {$count <= 1} {
    foreach {inst from to} $rest {
      dict set rejected $inst 1
    }
    return {}
  }
  set half [expr {$count / 2 * 3}]
  return [concat [try_batch [lrange $rest 0 $half-1]] [try_batch [lrange $rest $half end]]]
}

# One pass swaps each candidate one step slower, those of most slack first. The next pass takes
# the cells that moved from SLVT to LVT on to RVT, and tries the cells that went back once more in
# smaller batches, since many of them only shared a batch with the cell that broke the floor.
proc recover_vt {} {
  global swap_batches setup_floor rejected timing_checks
  set timing_checks 0
  set swapped [dict create SL 0 L 0]
  set block [ord::get_db_block]
  set pass 0
  foreach swap_batch $swap_batches {
    incr pass
    set rejected [dict create]
    set candidates {}
    foreach inst [$block getInsts] {
      set master [slower_master $inst]
      if {$master eq "NULL"} continue
      set late 1e30
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set late [expr {min($late, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
        }
      }
      if {$late < $setup_floor} continue
      lappend candidates [list $inst $late [$inst getMaster] $master]
    }

    set kept 0
    set ordered [lsort -real -decreasing -index 1 $candidates]
    for {set first 0} {$first < [llength $ordered]} {incr first $swap_batch} {
      set batch {}
      foreach candidate [lrange $ordered $first [expr {$first + $swap_batch - 1}]] {
        lassign $candidate inst late old new
        lappend batch $inst $old $new
      }
      foreach inst [try_batch $batch] {
        regexp {_(L|R)$} [[$inst getMaster] getName] -> vt
        dict incr swapped [dict get {L SL R L} $vt]
        incr kept
      }
    }
    puts [format "vt recovery: pass %d swapped %d of %d candidates, %d timing checks so far, setup %.1f ps, hold %.1f ps" \
            $pass $kept [llength $candidates] $timing_checks [sta::worst_slack -max -scene slow] \
            [sta::worst_slack -min -scene fast]]
    if {!$kept} break
  }
  return [list [dict get $swapped SL] [dict get $swapped L] [dict size $rejected]]
}

# Timing, leakage and cell mix of one side of the stage
proc recovery_figures {file} {
  list [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::worst_slack -min -scene fast] {*}[leakage typical] {*}[leakage slow] \
    {*}[slvt_share $file] [registers_without_clock]
}

# Reads a routed database's timing, swaps and retimes, and writes the stage's figures. Timing is
# judged on freshly extracted wires, which the swaps leave as they are.
proc run_vt_recovery {stage} {
  global out platform timing_start setup_floor hold_floor
  set began [clock seconds]
  set prefix $out/reports/$stage

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$stage.spef
  foreach corner {slow fast typical} {
    read_spef -corner $corner $out/$stage.spef
  }

  set before [recovery_figures $prefix.cells_before.rpt]
  if {[lindex $before end]} {
    error "vt recovery: [lindex $before end] register clock pins have no clock, so their paths are not judged"
  }
  set timing_start [dict create \
    max [short_endpoints max slow $setup_floor] \
    min [short_endpoints min fast $hold_floor] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]

  set swaps [recover_vt]

  set after [recovery_figures $prefix.cells.rpt]
  if {[lindex $after end]} {
    error "vt recovery: [lindex $after end] register clock pins have lost their clock"
  }
  if {![timing_kept]} {
    error "vt recovery: the swapped layout breaks a timing floor"
  }

  set channel [open $prefix.rpt w]
  puts $channel [format "%-28s %14s %14s" figure before after]
  set names {setup_wns_slow_ps setup_tns_slow_ps hold_wns_fast_ps leakage_typical_w
    leakage_typical_cells_w leakage_slow_w leakage_slow_cells_w slvt_cells slvt_share_percent
    registers_without_clock}
  foreach name $names value $before later $after {
    set style [expr {[string match *_w $name] ? "%14.4e" : "%14.1f"}]
    puts $channel [format "%-28s $style $style" $name $value $later]
  }
  lassign $swaps slvt lvt taken_back
  puts $channel ""
  puts $channel "swapped_slvt_to_lvt $slvt"
  puts $channel "swapped_lvt_to_rvt $lvt"
  puts $channel "taken_back_last_pass $taken_back"
  puts $channel "seconds [expr {[clock seconds] - $began}]"
  close $channel
}
