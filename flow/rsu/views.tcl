source flow/common/kit.tcl

set out $::env(FLOW_OUT)
set handoff $::env(HANDOFF_OUT)
set view $::env(VIEW)
if {$view ni {abstract timing constraints}} {
  error "views: unknown view $view"
}
file mkdir $handoff

if {$view eq "abstract"} {
  read_db $out/final.odb
  set block [ord::get_db_block]

  # supply pins on the M9 stripes
  # The routed unit has its supply pins at the die edge. They are replaced in this session only,
  # and its database is never written.
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "views: no supply net $name"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set stripes 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr stripes
      }
    }
    if {!$stripes} {
      error "views: $name has no M9 stripe"
    }
    puts "views: $name pins on $stripes M9 stripes"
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
