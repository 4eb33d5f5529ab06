# KIT FILES
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]

set macro_masters {fakeram7_64x28 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs [lmap name $macro_masters { string cat $platform_dir/lef/$name.lef }]
set macro_libs [lmap name $macro_masters { string cat $lib_dir/$name.lib }]

# LIBERTY BY CORNER
# LVT comes first, so that it sets the units and gives the flops and clock buffers.
proc corner_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT SLVT RVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set slow_libs [corner_libs SS]

# CELL CHOICE
# The weakest sizes crowd the routing, scan flops and clock gates come from the scan swap and
# the RTL, and every flop that synthesis picks is an LVT one with a scan twin, except the clock
# controllers' scan-side flops, which need an asynchronous clear and stay off the chains.
set dont_use_cells {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  SDF* ICG*
  DFFHQx4_* DFFLQ* DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL DHLx* DLLx*
  DFFHQN*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
