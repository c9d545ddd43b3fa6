source flow/common/kit.tcl

set fault $::env(PLANT_FAULT)
if {$fault ni {unclocked unchained}} {
  error "plant: unknown fault $fault, unclocked or unchained expected"
}
set out $::env(PLANT_OUT)
file mkdir $out

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PLANT_DEF)
set block [ord::get_db_block]

# The spare tie nets are dont_touch, and odb refuses to connect a dont_touch net or instance
# (ODB-0369), so the flags are cleared for the move and set again.
proc move_pin {iterm net} {
  set touched [list [$iterm getInst] $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
  }
  set flags [lmap object $touched { $object isDoNotTouch }]
  foreach object $touched {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $touched flag $flags {
    $object setDoNotTouch $flag
  }
}

proc scan_loads {net register} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $register} {
      lappend loads $iterm
    }
  }
  return $loads
}

# register
# The first backend scan flop by name whose output drives the next scan input directly is taken,
# so that the chain can be closed around it on one net. Synchronizer stages are passed over.
set register NULL
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  if {![string match u_backend* $name] || [string match -nocase *sync* $name]} continue
  set inst [$block findInst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[llength [scan_loads [[$inst findITerm QN] getNet] $inst]]} {
    set register $inst
    break
  }
}
if {$register eq "NULL"} {
  error "plant: no backend scan flop that drives a scan input"
}

# tie-low net of the first island
set lows {}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    lappend lows [$net getName]
  }
}
if {![llength $lows]} {
  error "plant: the layout has no spare islands"
}
set low [$block findNet [lindex [lsort -dictionary $lows] 0]]

set name [$register getName]
set clock [[[$register findITerm CLK] getNet] getName]
if {$fault eq "unclocked"} {
  move_pin [$register findITerm CLK] $low
  puts "plant: unclocked $name, CLK moved from $clock to [$low getName]"
} else {
  set scan_in [[$register findITerm SI] getNet]
  foreach iterm [scan_loads [[$register findITerm QN] getNet] $register] {
    move_pin $iterm $scan_in
    puts "plant: chain bypasses $name, [[$iterm getInst] getName]/SI moved to [$scan_in getName]"
  }
  foreach pin {CLK D SE SI} {
    move_pin [$register findITerm $pin] $low
  }
  puts "plant: unchained $name, CLK D SE SI moved to [$low getName] (clock was $clock)"
}

# planted layout, and its netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_def $out/planted.def
write_verilog -remove_cells $physical $out/planted.v
