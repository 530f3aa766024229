# ASAP7 platform files and library choices

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours: flops, clock buffers and ties come from the first
set vt_flavours {L R}
set vt_repair_flavours {SL}

# Corners as the platform's Liberty names them
set corner_names {SS TT FF}

proc cell_libraries {corner flavours} {
  global lib_dir
  set files {}
  foreach vt $flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# SRAM macros: one typical view serves every corner
set macro_names {fakeram_256x128 fakeram7_64x28 fakeram7_64x256 fakeregfile_64x64}
set macro_libraries {}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_libraries $lib_dir/$macro.lib
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt [concat $vt_flavours $vt_repair_flavours] {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# DFFHQx4 has no scan twin, and the stock list bars the weakest sizes. Synthesis maps no
# scan flop or clock gate; placement may resize the scan flops that the swap put in.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set place_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_*}

set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]
set tie_high_cell TIEHIx1_ASAP7_75t_[lindex $vt_flavours 0]
set tie_low_cell TIELOx1_ASAP7_75t_[lindex $vt_flavours 0]
set buffer_cell BUFx2_ASAP7_75t_[lindex $vt_flavours 0]
