set stage_input 6_final.odb
set stage_corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

set views $::env(VIEWS_DIR)

# constraints of one mode, with the reference pins of the port budgets resolved
if {[info exists ::env(VIEW_MODE)]} {
  write_sdc $views/${design}_$::env(VIEW_MODE).sdc
  exit
}

# the kit has one set of extraction rules, so the slow session's parasitics serve the fast corner too
if {$::env(VIEW_CORNER) eq "slow"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$design.spef
}
read_spef $views/$design.spef

# timing model of the corner
set suffix [dict get {slow ss fast ff} $::env(VIEW_CORNER)]
write_timing_model -corner $::env(VIEW_CORNER) -library_name ${design}_$suffix $views/${design}_$suffix.lib

# abstract and netlist
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells $fill_cells $views/$design.v
}
