# ASAP7 views, read where the platform keeps them

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# macros by master name
set macro_names {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform/lef/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# Standard-cell Liberty of one corner (SS, TT or FF), LVT first
proc cell_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Cells no stage may pick. DFFHQx4 has no scan twin, the x*p* sizes crowd the
# pins, and SDF, ICG and DLL cells come only from the RTL wrappers and the scan step.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG* DLL* DHL* DFFL* DFFASRHQN*}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
