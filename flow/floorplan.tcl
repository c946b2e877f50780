set stage_input netlist
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# area to be placed: cells with their scan twins, and macros
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set macro_height 0.0
array set twin $scan_twins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
    incr macro_count
  } else {
    if {[info exists twin($name)]} {
      set swapped [$db findMaster $twin($name)]
      set area [expr {[$swapped getWidth] * [$swapped getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

# core at the target utilization and aspect; rows come in pairs for the rails
# taps: two end caps on each piece of row, the rows through the macro band being cut once per macro,
# and a tap every twice the tap distance on alternate rows
set row_height 0.27
set site_width 0.054
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set rows [expr {int($core_height / $row_height)}]
set band_rows [expr {int(($macro_height + 2 * $macro_halo_y) / $row_height) + 1}]
set taps [expr {round(2 * ($rows + $band_rows * $macro_count) + $rows * ($core_height * $core_aspect / (4 * $tap_distance) + 0.25))}]
set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
set core_height [expr {2 * $row_height * round(sqrt($core_area / $core_aspect) / (2 * $row_height))}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, about %d taps, core %.3f x %.3f um" \
  $cell_area $macro_area $taps $core_width $core_height]
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
  puts [format "floorplan: core fixed at %.3f x %.3f um" $core_width $core_height]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macro band and pins
source $::env(BLOCK_DIR)/floorplan.tcl

# rows cut around the macros, then taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# every macro inside the core, on the row grid, clear of the others by its halo
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set row_dbu [expr {round($row_height * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % $row_dbu} {
    error "macro $name is off the row grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    set gap_x [expr {max([$far xMin] - [$box xMax], [$box xMin] - [$far xMax])}]
    set gap_y [expr {max([$far yMin] - [$box yMax], [$box yMin] - [$far yMax])}]
    if {$gap_x < 2 * $macro_halo_x * $dbu && $gap_y < 2 * $macro_halo_y * $dbu} {
      error "macros $name and [$other getName] overlap or share a halo"
    }
  }
}
check_constrained

# start utilization, with the taps as placed
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set utilization [expr {($placed_area + $cell_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.4f with scan flops, taps and macros" $utilization]
lassign $utilization_band below above
if {$utilization < $target_utilization - $below || $utilization > $target_utilization + $above} {
  error "utilization [format %.4f $utilization] is off the target $target_utilization"
}

report_design_area
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
