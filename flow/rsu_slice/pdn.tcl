# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 straps, M6 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing $strap_spacing_m5 -pitch $strap_pitch_m5 -offset $strap_offset_m5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 2.7

# strap pairs at the row ends beside the macros
# A rail that runs on past the last strap of its net is fed from one side only, and the SRAM clock
# leaf buffers sit right at these ends. So every row end that lies more than a quarter strap pitch
# beyond the regular pair gets a pair of its own, VSS west of VDD as in the regular set.
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $micron}]
set core_east [expr {[$core xMax] / $micron}]
set row_starts {}
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set west [expr {[$box xMin] / $micron}]
  set east [expr {[$box xMax] / $micron}]
  if {$west > $core_west} {
    lappend row_starts $west
  }
  if {$east < $core_east} {
    lappend row_ends $east
  }
}

set pair_step [expr {$strap_width_m5 + $strap_spacing_m5}]
set end_margin [expr {$strap_width_m5 / 2 + 0.048}]
set end_reach [expr {$strap_pitch_m5 / 4}]
set end_straps {}

# The pair before the first full one may have its VDD strap over the row start, so a new pair
# starts no closer to it than the regular spacing.
foreach west [lsort -real -unique $row_starts] {
  set k [expr {ceil(($west - $core_west - $strap_offset_m5 - $end_margin) / $strap_pitch_m5)}]
  set first [expr {$core_west + $strap_offset_m5 + $k * $strap_pitch_m5}]
  if {$first + $pair_step - $west > $end_reach} {
    lappend end_straps [expr {max($west + $end_margin, $first - $strap_pitch_m5 + 2 * $pair_step)}]
  }
}

# likewise the pair after the last full one may have its VSS strap over the row end
foreach east [lsort -real -unique $row_ends] {
  set k [expr {floor(($east - $core_west - $strap_offset_m5 - $pair_step - $end_margin) / $strap_pitch_m5)}]
  set last [expr {$core_west + $strap_offset_m5 + $k * $strap_pitch_m5}]
  if {$east - $last > $end_reach} {
    lappend end_straps [expr {min($east - $end_margin, $last + $strap_pitch_m5 - $pair_step) - $pair_step}]
  }
}

foreach center $end_straps {
  puts [format "row end strap pair at %.3f um" $center]
  add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing $strap_spacing_m5 -pitch $strap_pitch_m5 \
    -offset [expr {$center - $core_west}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are horizontal M4 bars, tied to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
