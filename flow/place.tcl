set stage_input 2_3_scan.odb
source $::env(FLOW_DIR)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
write_db $results/3_1_global.odb
write_def $results/3_1_global.def

source $::env(FLOW_DIR)/stitch.tcl
write_db $results/3_2_stitch.odb
write_def $results/3_2_stitch.def

# spare cells come after stitching, so that no chain takes their flops
source $::env(FLOW_DIR)/spares.tcl

# a buffer at every port, which sign-off asks of each port that switches
buffer_ports -inputs -outputs

# the revision ties keep their readers, since design repair would give some of them a tie cell of their own and a
# metal-only change to the spare beside the tie would then leave those readers at the old value
set revision_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $revision_tie_pattern [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
        incr revision_nets
      }
    }
  }
}
if {$revision_nets != $revision_bits} {
  error "place: $revision_nets revision tie nets, expected $revision_bits"
}

estimate_parasitics -placement
repair_design
write_db $results/3_3_repair.odb
write_def $results/3_3_repair.def

detailed_placement
check_placement -verbose

# spares and the revision ties stay where legalization put them, through the tree, repair and routing
foreach inst [concat $spare_cells $revision_ties] {
  $inst setPlacementStatus FIRM
}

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
