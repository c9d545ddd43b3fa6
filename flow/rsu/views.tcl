source flow/common/kit.tcl

set out $::env(FLOW_OUT)
set handoff $::env(HANDOFF_OUT)
set view $::env(VIEW)
if {$view ni {abstract timing constraints readback}} {
  error "views: unknown view $view"
}
file mkdir $handoff

if {$view eq "abstract"} {
  read_db $out/final.odb
  set block [ord::get_db_block]

  # the supply pins are the M9 stripes, as the power grid stage made them
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      error "views: no pins on supply $name"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          error "views: a pin of $name on [[$box getTechLayer] getName]"
        }
      }
    }
    puts "views: $name pins on [llength [$bterm getBPins]] M9 stripes"
  }

  write_abstract_lef -bloat_occupied_layers $handoff/rsu.lef
} else {
  # One corner a session, because with several loaded the fast view takes slow delays.
  set corner $::env(VIEW_CORNER)
  set library [dict get {slow SS typical TT fast FF} $corner]
  foreach file [kit_liberty $library] {
    read_liberty $file
  }
  read_liberty $::env(SLICE_VIEW)
  read_db $out/final.odb

  # The parasitics come first, so that the port delays count from a reference pin chosen on the
  # extracted clock tree.
  source $platform/setRC.tcl
  read_spef $out/final.spef
  set ::clock_tree_built 1

  if {$view eq "timing"} {
    read_sdc constraints/rsu_views.sdc
    write_timing_model -library_name rsu_$corner -cell_name rsu $handoff/rsu_$corner.lib
  } elseif {$view eq "readback"} {
    # worst slacks under the source or the written constraints of one mode, to compare them
    read_sdc $::env(READBACK_SDC)
    set channel [open $::env(READBACK_OUT) w]
    puts $channel [format "setup %.1f hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
    close $channel
  } else {
    read_sdc constraints/rsu.sdc
    set mode $::env(SDC_MODE)

    # write_sdc gives its numbers in the command units and names none, so both are set here and the
    # units line goes ahead of the written text.
    set_cmd_units -time ps -capacitance fF
    write_sdc $handoff/rsu_$mode.sdc.written
    set channel [open $handoff/rsu_$mode.sdc.written]
    set written [read $channel]
    close $channel
    set channel [open $handoff/rsu_$mode.sdc w]
    puts -nonewline $channel "set_units -time ps -capacitance fF\n$written"
    close $channel
    file delete $handoff/rsu_$mode.sdc.written
  }
}
