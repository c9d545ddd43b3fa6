# What drives a net, seen through buffers, inverters and clock gates: {port NAME}, {inst INSTANCE} or nothing.
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    # a clock gate passes its clock input to the gated registers, and is open in shift
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [list inst $driver]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# scan flops by the clock port behind their clock pin
proc scan_domains {} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [source_of [[$inst findITerm CLK] getNet]] kind port
    if {$kind ne "port"} {
      error "scan: no clock port behind [$inst getName]"
    }
    dict lappend domains $port $inst
  }
  return $domains
}

# Flops and ports that reach a pin through at most depth gates, and flops that a flop's output
# reaches the same way. Both stop at flops, slices and ports.
proc fan_in {iterm depth} {
  set found {}
  set pins [list $iterm]
  for {set level 0} {$level < $depth && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          lappend found [list inst $inst]
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend next $input
            }
          }
        }
      }
    }
    set pins $next
  }
  return $found
}

proc fan_out {inst depth} {
  set found {}
  set outputs [list [$inst findITerm QN]]
  for {set level 0} {$level < $depth && [llength $outputs]} {incr level} {
    set next {}
    foreach output $outputs {
      set net [$output getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        lappend found [list port [[lindex [$net getBTerms] 0] getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set sink [$load getInst]
        if {[[$sink getMaster] isSequential] || [[$sink getMaster] isBlock]} {
          lappend found [list $sink [[$load getMTerm] getName]]
        } else {
          foreach pin [$sink getITerms] {
            if {[$pin isOutputSignal]} {
              lappend next $pin
            }
          }
        }
      }
    }
    set outputs $next
  }
  return $found
}

# Synchronizer first stages are flops with a flop of another clock, or a reset port of another
# clock, within six gates of their D pin, and whose output reaches only the D pin of one flop,
# the second stage. Each is paired with that second stage, so a chain passes from one to the other
# and never ends on a first stage. A word register that is read across the crossing can be paired
# too, which costs nothing. reset_clocks gives the clock that each reset port is synchronous to,
# or none.
proc synchronizer_pairs {domains reset_clocks} {
  set clock_of [dict create]
  dict for {port flops} $domains {
    foreach inst $flops {
      dict set clock_of $inst $port
    }
  }
  set pairs {}
  dict for {inst port} $clock_of {
    set crossing 0
    foreach source [fan_in [$inst findITerm D] 6] {
      lassign $source kind driver
      if {$kind eq "port" && [dict exists $reset_clocks $driver] && [dict get $reset_clocks $driver] ne $port} {
        set crossing 1
      } elseif {$kind eq "inst" && [dict exists $clock_of $driver] && [dict get $clock_of $driver] ne $port} {
        set crossing 1
      }
    }
    if {!$crossing} continue
    set loads [lsort -unique [fan_out $inst 3]]
    lassign [lindex $loads 0] second pin
    if {[llength $loads] == 1 && $pin eq "D" && [dict exists $clock_of $second] && [dict get $clock_of $second] eq $port} {
      lappend pairs [list [$inst getName] [$second getName]]
    }
  }

  # A second stage that is itself a first stage, or that two flops claim, would break the order.
  set firsts [lmap pair $pairs { lindex $pair 0 }]
  set seconds [lmap pair $pairs { lindex $pair 1 }]
  set kept {}
  foreach pair $pairs {
    set second [lindex $pair 1]
    if {$second in $firsts || [llength [lsearch -all -exact $seconds $second]] > 1} continue
    lappend kept $pair
  }
  return $kept
}
