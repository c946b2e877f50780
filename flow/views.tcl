set stage_input $::env(LAYOUT).odb
set corner $::env(VIEW_CORNER)
set stage_corners [list $corner]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

set views $::env(VIEWS_DIR)

# constraints of one mode, with the reference pins of the port budgets resolved
if {[info exists ::env(VIEW_MODE)]} {
  write_sdc $views/${design}_$::env(VIEW_MODE).sdc
  exit
}

# parasitics of the corner; the kit has one set of extraction rules, so both corners' files hold the same values
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# timing model of the corner
set suffix [dict get {slow ss fast ff} $corner]
write_timing_model -corner $corner -library_name ${design}_$suffix $views/${design}_$suffix.lib

if {$corner ne "slow"} {
  exit
}

# the m8 straps become supply pins beside the m9 ones, so that the chip can land on either
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set straps 0
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {!$straps} {
    error "$supply has no m8 strap"
  }
}

# abstract with whole-layer obstructions on the signal layers only; m8 and m9 carry nothing but the straps
write_abstract_lef -bloat_occupied_layers $views/$design.lef.full
set source [open $views/$design.lef.full]
set target [open $views/$design.lef w]
set in_obstructions 0
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set keep 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
  }
  if {$keep} {
    puts $target $line
  }
}
close $source
close $target
file delete $views/$design.lef.full

write_verilog -remove_cells $fill_cells $views/$design.v
