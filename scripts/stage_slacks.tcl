set stage $::env(SLACK_STAGE)
set stage_input [dict get {cts 4_cts.odb grt 5_grt.odb signoff 6_final.odb} $stage]
set stage_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(BLOCK_DIR)/route.tcl

# each stage's own estimate, as its repair saw it; the routed layout on sign-off's extraction, as the ECO sees it
if {$stage eq "cts"} {
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  global_route
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -global_routing
} else {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(SLACK_PARASITICS)/$name.spef
  }
  read_sdc $::env(SDC_FILE)
}

# worst path to every end: hold at the fast corner, setup at the slow one
set out $::env(SLACK_DIR)
report_checks -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2 > $out/${stage}_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2 > $out/${stage}_setup.rpt
