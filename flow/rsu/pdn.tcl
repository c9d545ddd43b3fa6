# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# sample lanes kept free of M7 straps
# The lanes run over the spine-side edge of the south slices. In the south band the buses turn to
# their pins, and the band's straps stay, because the relay registers under the lanes drew their
# supply sideways on M5 and M6 without them and dropped nearly 2%.
set lane_top [expr {$band + $slice_height}]
set strap_blockages {}
foreach {west east} [list [expr {$slice_width - $sample_lane_width}] $slice_width \
    [expr {$die_width - $slice_width}] [expr {$die_width - $slice_width + $sample_lane_width}]] {
  lappend strap_blockages [odb::dbObstruction_create $block [$tech findLayer M7] \
    [expr {round($west * $micron)}] [expr {round($band * $micron)}] [expr {round($east * $micron)}] \
    [expr {round($lane_top * $micron)}]]
}

# pin bands kept free of M6 straps
# North and south pins stand on M5 and M7, and an M6 strap along the edge would lie across every
# one of them.
set die_top [expr {round($die_height * $micron)}]
set die_right [expr {round($die_width * $micron)}]
set keepout [expr {round($pin_keepout * $micron)}]
foreach {bottom top} [list 0 $keepout [expr {$die_top - $keepout}] $die_top] {
  lappend strap_blockages [odb::dbObstruction_create $block [$tech findLayer M6] 0 $bottom $die_right $top]
}

# M7 straps stand symmetric about the spine centre, so that the nearest ones keep about 1.4 um from
# the slices' pin edges, where their vias down to M6 would crowd the pins.
set strap_offset_m7 [expr {fmod($spine_centre - $strap_pitch_m7 / 4, $strap_pitch_m7)}]

# Offsets of horizontal straps count from the core, which starts one row above the die edge, so
# each is given as its height in the unit less that row.
set core_y [expr {[[$block getCoreArea] yMin] / double($micron)}]

# grid of the spine, channels and bands, with M7 over the whole unit and the M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset [expr {2.7 - $core_y}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $strap_pitch_m7 -offset $strap_offset_m7
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch $mesh_pitch -offset [expr {5.4 - $core_y}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $mesh_pitch -offset 5.4
# The mesh leaves the south band with no M8 stripe of VDD and the north band with none of VSS, so
# one more stripe of the missing net runs along each band. pdngen leaves out, without a message, a
# stripe that comes within 2.0 um of one defined before it on the same layer (twice the 1.0 um
# spacing of wide M8), so the south one is centred at 1.7 um, 2.1 um clear of the mesh's VSS stripe
# at 4.6 um.
add_pdn_stripe -grid top -layer M8 -width 1.6 -nets VDD -pitch $mesh_pitch -offset [expr {1.7 - $core_y}] -number_of_straps 1
add_pdn_stripe -grid top -layer M8 -width 1.6 -nets VSS -pitch $mesh_pitch -offset [expr {$die_height - 2.0 - $core_y}] -number_of_straps 1
# The band cells near the spine draw nearly 4 W/mm2. With one M6 pair in each band their current ran
# sideways on the rails and M5 to it, for 1.93% of drop against the top's 2%, so each band gets a
# second pair above the middle of its rows.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset [expr {5.9 - $core_y}] -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset [expr {$die_height - 6.6 - $core_y}] -number_of_straps 1
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 arrays at the default pitch break the cut spacing rule, and V8 arrays the GDS wire check
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: M7 straps down to their M6 supply pins
# the halo keeps the spine's rails and straps off the slices' pin edges
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rsu_slice \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

foreach blockage $strap_blockages {
  odb::dbObstruction_destroy $blockage
}

# supply pins on the M9 stripes
# The grid generator makes pins of the stripe ends at the die edge. The unit is fed over its M9
# stripes, so those become the pins, and the IR-drop analysis and the abstract both take them.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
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
    error "pdn: $name has no M9 stripe"
  }
  puts "pdn: $name pins on $stripes M9 stripes"
}
