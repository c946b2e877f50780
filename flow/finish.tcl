set stage_input 5_route.odb
set stage_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# fill the rows; decaps are left out, since cells added after routing can break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# written before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# port budgets again, since their reference registers are chosen from clock arrivals that now include the wires
read_sdc $::env(SDC_FILE)
report_stage final

# insertion delay in shift mode
read_sdc $::env(SHIFT_SDC_FILE)
report_clock_latency -scenes slow -digits 1 > $reports/final_shift_latency.rpt
