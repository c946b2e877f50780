set stage_input 6_final.odb
set stage_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(BLOCK_DIR)/route.tcl

set block [ord::get_db_block]
set eco_start [clock seconds]

# sign-off's extraction of the routed layout, a file a corner
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
}

# port budgets again, since their reference registers are chosen from clock arrivals that now include the wires
read_sdc $::env(SDC_FILE)
report_stage eco_start
report_checks -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 -format end -digits 2 > $reports/eco_start_hold_ends.rpt

# pins of every net, and the instances, before the change
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# only new and resized cells may move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

source $::env(BLOCK_DIR)/eco.tcl

# new cells carry the change's prefix
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    $inst rename $eco_prefix$name
    lappend added $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
foreach inst $resized {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  if {$inst ni $resized} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# wires of the nets whose pins changed go, and those nets are routed again
set pins_after [net_pins $block]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} {
    set moved 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $resized} {
        set moved 1
      }
    }
    if {!$moved} continue
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

set figures [open $reports/eco_figures.rpt w]
puts $figures "cells_added [llength $added]"
puts $figures "cells_resized [llength $resized]"
puts $figures "nets_rerouted [llength $rerouted]"
puts $figures "run_time_s [expr {[clock seconds] - $eco_start}]"
close $figures
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $rerouted] nets rerouted"

write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog -remove_cells $fill_cells $results/7_eco.v
write_sdc $results/7_eco.sdc

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
report_stage eco
