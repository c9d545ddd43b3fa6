set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}

# liberty by corner
proc kit_liberty {corner} {
  global platform macro_masters
  set nldm $platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the macros come last because their files are in ns and the first file sets the units
  foreach master $macro_masters {
    lappend files $nldm/$master.lib
  }
  return $files
}

# lef
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $platform/lef/$master.lef }]

# cells kept out of synthesis and repair
# Flops are limited to the DFFHQN family because only it has a scan twin (SDFH) with the same output pin.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
}

# layout keeps the synthesis list but frees the scan flops and the RTL's clock gates, which repair
# and the tree builder may then size
set dont_use_layout [lsearch -all -inline -not [lsearch -all -inline -not $dont_use SDF*] ICG*]
lappend dont_use_layout SDFL*

# scan twin of each flop that synthesis may use
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

set site asap7sc7p5t
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R
set hold_buffer_master BUFx2_ASAP7_75t_R
