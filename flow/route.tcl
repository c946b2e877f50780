set stage_input 5_grt.odb
set stage_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# written before extraction, which drops the router's patches; the def is the start of sign-off's frozen check
write_db $results/5_route.odb
write_def $results/5_route.def

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# port budgets again, since their reference registers are chosen from clock arrivals that now include the wires
read_sdc $::env(SDC_FILE)
report_stage route
