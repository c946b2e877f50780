set stage_input 2_3_scan.odb
source $::env(FLOW_DIR)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
write_db $results/3_1_global.odb
write_def $results/3_1_global.def

source $::env(FLOW_DIR)/stitch.tcl
write_db $results/3_2_stitch.odb
write_def $results/3_2_stitch.def

# a buffer at every port, which sign-off asks of each port that switches
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
write_db $results/3_3_repair.odb
write_def $results/3_3_repair.def

detailed_placement
check_placement -verbose

# placed design against its supplies and constraints
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/place_$net.rpt
}
check_constrained

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
with_output_to_variable summary {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}
set report [open $reports/place_timing.rpt w]
puts $report $summary
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
