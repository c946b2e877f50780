set design celestite_gsu
set platform $::env(PLATFORM_DIR)

# liberty by corner, rvt then lvt; the macros have a typical view only, which serves both corners
# stages up to placement read the slow corner alone
set vt_flavours {R L}
set releases {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set corner_libs [dict create]
foreach {corner suffix} {slow SS fast FF} {
  set files {}
  foreach vt {RVT LVT} {
    foreach {group release} $releases {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  dict set corner_libs $corner $files
}
set lib_files [dict get $corner_libs slow]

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

# delay cells, barred above and freed only for the call of hold repair; hb1 stays barred,
# since it delays no more than a bufx2
set hold_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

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

# scan enable tree: flops a leaf drives, and the buffer of each level
set scan_enable_leaf_size 48
set scan_enable_leaf_buffer BUFx12f_ASAP7_75t_R
set scan_enable_chain_buffer BUFx12f_ASAP7_75t_R
set scan_enable_root_buffer BUFx12f_ASAP7_75t_R

# floorplan
set target_utilization 0.52
set core_aspect 1.5
set core_margin 2.16

# outline fixed at rtl freeze, from the netlist of that commit at the target utilization; later logic may fill
# the fixed outline from a point below the target to nine above it, since the five-entry beat queues of logic
# revision 1.3 take it to about 0.61
set frozen_core {169.398 113.400}
set utilization_band {0.01 0.09}
set macro_halo_x 1.08
set macro_halo_y 1.08
set macro_channel 10.0

# tie cells of the minor revision bits
set revision_tie_pattern {u_apb.u_regs.g_minor*.u_revision.*u_tie}
set revision_bits 8

# fillers after routing
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# placement and routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62

# spare cells for metal-only changes, all named from the prefix: an island's mix as kind, cell and count,
# with every input on the island's tie-low and every output left open; the flop is clocked by core_clk, so that a
# change that takes it needs no clock wiring and the constraint check sees no unclocked register
set spare_prefix spare_
set spare_clock_port core_clk
set spare_mix {
  inv   INVx1_ASAP7_75t_R   2
  nand  NAND2x1_ASAP7_75t_R 2
  nor   NOR2x1_ASAP7_75t_R  2
  aoi   AOI21x1_ASAP7_75t_R 2
  oai   OAI21x1_ASAP7_75t_R 2
  xor   XOR2x1_ASAP7_75t_R  1
  buf   BUFx2_ASAP7_75t_R   1
  flop  SDFHx1_ASAP7_75t_R  1
  tiehi TIEHIx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
}

# islands: one beside the port registers of each interface, one amid the apb_clk registers and one in the
# south mouth of each macro channel, then more on a grid of bins, one for each so many placed cells in a bin
set spare_interfaces {
  disp {disp_*} idx {idx_*} sdat {sdat_*} wb {wb_*} cmp {cmp_*}
  ld0 {ld0_*} fill {fill_*} ld1 {ld1_*} st {st_*} apb {apb_p*}
}
set spare_grid {6 4}
set spare_cells_per_island 1800
set spare_island_width 3.0
set spare_reach 5.0

# a tie of the other value beside each minor revision bit's tie
set spare_revision_reach 2.0
