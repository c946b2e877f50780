set stage_input 4_cts.odb
set stage_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/recover.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(BLOCK_DIR)/route.tcl

global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# port budgets again, since their reference registers are chosen from clock arrivals that now include the wires
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $results/5_1_global.odb

# repair on the routes, with the changed nets routed again
global_route -start_incremental
repair_design

# hold first on the new estimate, since a setup repair that starts from ends missing hold is taken back whole
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

set low_before [low_threshold_cells]
repair_timing -setup -setup_margin $setup_margin

# only the cells that this repair moved to the low threshold, since the tree stage settled the rest
set moved {}
foreach name [dict keys [low_threshold_cells]] {
  if {![dict exists $low_before $name]} {
    lappend moved $name
  }
}
recover_threshold $moved $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
check_placement -verbose

check_antennas -report_file $reports/grt_antennas.rpt
estimate_parasitics -global_routing
report_stage grt

write_db $results/5_grt.odb
write_guides $results/5_grt.guide
