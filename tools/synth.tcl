set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# slow corner, rvt first (flops and clock buffers), then lvt; macros last
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan
set_dont_use $::env(DONT_USE_CELLS)

# the sign-off rtl check pairs registers by name, so none may be merged or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a second run keeps every module, for the cell count by module alone
set by_module [expr {[info exists ::env(SYNTH_BY_MODULE)] && $::env(SYNTH_BY_MODULE)}]
if {$by_module} {
  set_keep_hierarchy -all
}

read_rtl -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FILE)

# kit cells instantiated in the rtl stay as written: the clock gates and the reset bypass
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]

if {$by_module} {
  synthesize -effort $::env(SYNTH_EFFORT)
  report_cell_usage > $reports/synth_cells_by_module.rpt
  exit 0
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/equivalence/stages

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 20 > $reports/synth_checks.rpt
report_wns > $reports/synth_wns.rpt
report_tns > $reports/synth_tns.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt

write_netlist $results/1_synth.v
