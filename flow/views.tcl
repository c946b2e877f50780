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

# timing model of the corner, on sign-off's extraction that the hand-off carries beside it; the chip times the
# block in function, with scan_en and test_mode held at 0, and the models must not carry the test paths
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne "func"} {
  error "timing models are written in the functional mode only (SIGNOFF_MODE=func)"
}
set suffix [dict get {slow ss fast ff} $corner]
read_spef $views/${design}_$suffix.spef
write_timing_model -corner $corner -library_name ${design}_$suffix $views/${design}_$suffix.lib

# the model writer leaves out Liberty arcs that start at an output pin (the adders' CON to SN), which the block's
# own timing and sign-off follow, so an input whose worst path runs through one reads too good through the model;
# each such check is moved by what the port's slack loses to those arcs; a clock port has no check in the model
proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          dict set slacks [get_full_name $port] $side $edge $slack
        }
      }
    }
  }
  return $slacks
}

set timed_inputs [port_slacks [all_inputs -no_clocks]]
set timed_outputs [port_slacks [all_outputs]]
set_disable_timing -from CON -to SN [get_lib_cells -quiet {*/FAx1_* */HAxp5_*}]
set shifts {}
set expected 0
dict for {port sides} [port_slacks [all_inputs -no_clocks]] {
  dict for {side edges} $sides {
    dict for {edge slack} $edges {
      set lost [expr {$slack - [dict get $timed_inputs $port $side $edge]}]
      if {$lost > 0.005} {
        dict set shifts $port [dict get {max setup min hold} $side] $edge $lost
        incr expected
      }
    }
  }
}
dict for {port sides} [port_slacks [all_outputs]] {
  dict for {side edges} $sides {
    dict for {edge slack} $edges {
      if {abs($slack - [dict get $timed_outputs $port $side $edge]) > 0.005} {
        error "output $port passes an arc that the timing model leaves out"
      }
    }
  }
}
unset_disable_timing -from CON -to SN [get_lib_cells -quiet {*/FAx1_* */HAxp5_*}]

set model $views/${design}_$suffix.lib
set source [open $model]
set lines [split [read $source] "\n"]
close $source
set pin ""
set check ""
set edge ""
set moved {}
set patched {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
  } elseif {$check ne "" && [dict exists $shifts $pin $check $edge] &&
            [regexp {^(\s*(?:values\()?")([-0-9.,eE]+)(".*)$} $line -> head numbers tail]} {
    set lost [dict get $shifts $pin $check $edge]
    set line "$head[join [lmap value [split $numbers ,] { format %.2f [expr {$value + $lost}] }] ,]$tail"
    dict set moved "$pin $check $edge" [format %.2f $lost]
  }
  lappend patched $line
}
if {[dict size $moved] != $expected} {
  set missing {}
  dict for {port checks} $shifts {
    dict for {check edges} $checks {
      dict for {edge lost} $edges {
        if {![dict exists $moved "$port $check $edge"]} {
          lappend missing "$port $check $edge [format %.2f $lost]"
        }
      }
    }
  }
  error "timing model: [llength $missing] of $expected checks to move not found in $model: [lrange $missing 0 5]"
}
set target [open $model w]
puts -nonewline $target [join $patched "\n"]
close $target
dict for {arc lost} $moved {
  puts "views: $arc moved by $lost ps for the arcs from output pins"
}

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
