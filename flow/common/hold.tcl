# Clock pins of the hardened blocks, and of the registers that the blocks' outputs or the unit's data
# inputs reach through logic alone. Hold on the block paths is read worse in flat timing than through
# the blocks' views. Hold at the input port registers is read against the mean clock arrival, and
# repair on the global routes left some of them a few ps short once the nets were routed. The clocks
# and scan_en are left out, since scan_en reaches every scan flop.
proc boundary_clock_pins {{skip_ports {clk pclk scan_en}}} {
  set names {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend names [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip_ports} continue
    if {[$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          lappend names [$inst getName]/CLK
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [get_pins [lsort -unique $names]]
}
