set design celestite_gsu
set platform $::env(PLATFORM_DIR)

# slow corner, rvt then lvt; the macros have a typical view only
set vt_flavours {R L}
set lib_files {}
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend lib_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend lib_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macro_masters {
  lappend lib_files $platform/lib/NLDM/$macro.lib
}

# views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend cell_lefs $platform/lef/$macro.lef
}

# DFFHQx4 has no scan twin; clock gates come only from the wrappers
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# plain flops and their scan twins, by drive
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set core_chains 16
set apb_chains 1

# floorplan
set target_utilization 0.52
set core_aspect 1.5
set core_margin 2.16
set macro_halo_x 1.08
set macro_halo_y 1.08
set macro_channel 10.0

# placement and routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
