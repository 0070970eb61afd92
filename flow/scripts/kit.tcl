set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# threshold flavours
# lvt comes first because flops, ties and clock buffers are taken from the first flavour
set flavours {LVT RVT SLVT}
set flavour_tags {L R SL}

# liberty by corner
foreach kit_corner {SS TT FF} {
  set kit_libs($kit_corner) {}
  foreach vt $flavours {
    lappend kit_libs($kit_corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
}
set flop_lib(SS) $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# sram macros
# the kit has typical views only, which every corner reads
set sram_names {fakeram7_64x21 fakeram7_128x64}
set sram_libs {}
set sram_lefs {}
foreach name $sram_names {
  lappend sram_libs $lib_dir/$name.lib
  lappend sram_lefs $platform/lef/$name.lef
}

# physical views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $flavour_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set site asap7sc7p5t

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin. scan flops come only from scan insertion, and clock gates from the
# rtl wrapper and the gating step of synthesis
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

set clock_gate_cell ICGx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
