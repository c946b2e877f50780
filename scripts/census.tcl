source $::env(BLOCK_DIR)/setup.tcl

set runs {workload idle partial}
set database $::env(CENSUS_DB)
set spef $::env(CENSUS_SPEF)
set activity $::env(CENSUS_ACTIVITY)
set report_file $::env(CENSUS_REPORT)

proc fail {text} {
  puts "census: $text FAIL"
  exit 1
}

# every input before the first read, so that a missing file stops the run at once
foreach file [list $database $spef {*}[dict get $corner_libs slow]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach run $runs {
  foreach suffix {vcd window} {
    if {![file readable $activity/$run.$suffix]} {
      fail "cannot read $activity/$run.$suffix"
    }
  }
}
file mkdir [file dirname $report_file]
set report [open $report_file.new w]

proc say {text} {
  puts $::report $text
  puts $text
}

foreach file [dict get $corner_libs slow] {
  read_liberty $file
}
read_db $database
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc area_um2 {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / ($::microns * $::microns)}
}

proc passes_through {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" && [$iterm isInputSignal] || $direction eq "output" && [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return "macro $pin"
  } elseif {[string match ICG* [$master getName]]} {
    return "clock_gate $pin"
  } elseif {[$master isSequential]} {
    return "register $pin"
  } elseif {[string match CORE_TIE* [$master getType]]} {
    return "tie $pin"
  }
  return "logic $pin"
}

# start of the path into a cell, back through buffers and delay cells
proc trace_back {inst} {
  set seen [dict create]
  while {![dict exists $seen [$inst getId]]} {
    dict set seen [$inst getId] 1
    set inputs [signal_iterms $inst input]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return {none "no single input net"}
    }
    set net [[lindex $inputs 0] getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return {none "undriven net"}
    }
    set inst [$driver getInst]
    if {![passes_through $inst]} {
      return [pin_kind $driver]
    }
  }
  return {none "loop of buffers"}
}

# ends of the paths out of a cell, forward through buffers and delay cells
proc trace_forward {inst} {
  set ends [dict create]
  set seen [dict create [$inst getId] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach output [signal_iterms $inst output] {
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict incr ends "port"
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[passes_through $load]} {
          if {![dict exists $seen [$load getId]]} {
            dict set seen [$load getId] 1
            lappend queue $load
          }
        } else {
          dict incr ends [pin_kind $iterm]
        }
      }
    }
  }
  return [dict keys $ends]
}

# shift paths run from a flop's QN, or from a scan_in port, to SI pins alone; input paths start at any other input port
proc origin_of {inst} {
  set start [trace_back $inst]
  set ends [trace_forward $inst]
  lassign $start kind name
  if {$kind eq "none" || ![llength $ends]} {
    return [list unclassified $start $ends]
  }
  set scan_start [expr {$kind eq "register" && $name eq "QN" || $kind eq "port" && [string match {scan_in*} $name]}]
  if {$scan_start && $ends eq {{register SI}}} {
    return [list shift $start $ends]
  }
  if {$kind eq "port" && ![string match {scan_in*} $name]} {
    return [list input_port $start $ends]
  }
  return [list other $start $ends]
}

# hold repair names its cells hold<N>; the engineering-change stage puts its own prefix (eco<N>_) in front
set classes {input_port shift other unclassified}
set tally [dict create]
foreach source {repair eco} {
  foreach class [list all {*}$classes] {
    dict set tally $source $class {0 0.0}
  }
}
set paths [dict create]
set hold_insts [dict create]
set placed 0
set placed_area 0.0
set resized_ports 0
set resized_ports_area 0.0
set set_apart [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  set name [$inst getName]
  if {$type in {CORE_WELLTAP CORE_SPACER BLOCK} || ![string match CORE* $type]} {
    dict incr set_apart $type
    continue
  }
  incr placed
  set placed_area [expr {$placed_area + [area_um2 $inst]}]
  if {[regexp {^input\d+$} $name] && [[$inst getMaster] getName] in $hold_cells} {
    incr resized_ports
    set resized_ports_area [expr {$resized_ports_area + [area_um2 $inst]}]
  }
  if {[regexp {^hold\d+$} $name]} {
    set source repair
  } elseif {[regexp {^eco\d+_hold\d+$} $name]} {
    set source eco
  } else {
    continue
  }
  dict set hold_insts $name 1
  lassign [origin_of $inst] class start ends
  foreach key [list all $class] {
    lassign [dict get $tally $source $key] count area
    dict set tally $source $key [list [incr count] [expr {$area + [area_um2 $inst]}]]
  }
  set from [lindex $start 0]
  if {$class eq "input_port" || $class eq "shift" && $from eq "port"} {
    append from " [regsub {\[\d+\]$} [lindex $start 1] {}]"
  } else {
    append from " [lindex $start 1]"
  }
  dict incr paths "$source $class: $from to [join [lmap end $ends { join $end { } }] {, }]"
}

set hold_count 0
set hold_area 0.0
dict for {source classes_of} $tally {
  lassign [dict get $classes_of all] count area
  set sum 0
  foreach class $classes {
    incr sum [lindex [dict get $classes_of $class] 0]
  }
  if {$sum != $count} {
    fail "$source hold cells $count, but their classes add up to $sum"
  }
  incr hold_count $count
  set hold_area [expr {$hold_area + $area}]
}
if {!$hold_count} {
  fail "no hold cells named hold<N> in [file tail $database]"
}

say "census: [file normalize $database]"
say "parasitics: [file normalize $spef]"
say "activity: [file normalize $activity]"
say ""
say "hold cells by origin (count, area in um2), each traced back and forward through buffers and delay cells:"
say "  input_port: starts at an input port other than scan_in"
say "  shift: starts at a register's QN or at a scan_in port, and ends at SI pins alone"
say "  other: any other start (register, logic, tie or macro output, or a scan_in port whose path reaches more than SI pins)"
say "  unclassified: no single driven input, a loop of buffers, or no load"
say [join [list source {*}$classes all] "\t"]
dict for {source classes_of} $tally {
  set row [list $source]
  foreach class [list {*}$classes all] {
    lassign [dict get $classes_of $class] count area
    lappend row [format "%d %.2f" $count $area]
  }
  say [join $row "\t"]
}
foreach path [lsort [dict keys $paths]] {
  say "path $path: [dict get $paths $path]"
}
say [format "placed_cells %d, area %.2f um2 (apart: %s)" $placed $placed_area \
  [join [lmap {type count} $set_apart { format "%s %d" [string tolower $type] $count }] {, }]]
say [format "hold_cells %d, area %.2f um2, %.2f%% of the placed cells and %.2f%% of their area" \
  $hold_count $hold_area [expr {100.0 * $hold_count / $placed}] [expr {100.0 * $hold_area / $placed_area}]]
say [format "port buffers resized to delay cells (input<N>, %s): %d, area %.2f um2, not counted above" \
  [join $hold_cells { }] $resized_ports $resized_ports_area]

# power at the slow corner, in the functional mode, with the check-power windows
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
read_spef $spef
set_propagated_clock [all_clocks]

# a cell belongs to the clock network when every output carries a clock, as the timer's own clock group
set groups {clock registers logic macros}
set members [dict create]
foreach group $groups {
  dict set members $group {}
}
set member_count [dict create]
set hold_cells_sta {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set clocked [llength $outputs]
  foreach pin $outputs {
    if {![llength [get_property $pin clocks]]} {
      set clocked 0
      break
    }
  }
  if {[$master getType] eq "BLOCK"} {
    set group macros
  } elseif {$clocked} {
    set group clock
    dict incr member_count [regsub {_ASAP7_75t_} [$master getName] {_}]
  } elseif {[$master isSequential]} {
    set group registers
  } else {
    set group logic
  }
  dict lappend members $group $cell
  if {[dict exists $hold_insts [$inst getName]]} {
    lappend hold_cells_sta $cell
  }
}
if {[llength $hold_cells_sta] != [dict size $hold_insts]} {
  fail "[llength $hold_cells_sta] of [dict size $hold_insts] hold cells found by the timer"
}
say ""
say "power groups: clock [llength [dict get $members clock]] cells\
  ([join [lmap {master count} [lsort -stride 2 $member_count] { format "%s %d" $master $count }] {, }]),\
  registers [llength [dict get $members registers]], logic [llength [dict get $members logic]], macros [llength [dict get $members macros]]"

# threshold of the cells outside the clock network
set thresholds [dict create L 0 R 0]
foreach group {registers logic} {
  foreach cell [dict get $members $group] {
    if {[regexp {_ASAP7_75t_([LR])$} [get_property $cell ref_name] -> flavour]} {
      dict incr thresholds $flavour
    }
  }
}
say "low-threshold cells outside the clock network: [dict get $thresholds L], regular-threshold: [dict get $thresholds R]"

# clock wire: the nets that the clock cells and clock ports drive
set dbu [$block getDbUnitsPerMicron]
set clock_nets [dict create]
foreach port [get_ports -quiet {core_clk apb_clk}] {
  dict set clock_nets [get_full_name [get_nets -of_objects $port]] 1
}
foreach cell [dict get $members clock] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set clock_nets [get_full_name $net] 1
    }
  }
}
set clock_wire 0.0
set clock_wire_cap 0.0
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "clock net $name not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set clock_wire [expr {$clock_wire + [$wire getLength] / double($dbu)}]
  }
  with_output_to_variable text { report_net -digits 4 $name }
  if {![regexp {Wire capacitance:\s+([0-9.eE+-]+)\s} $text -> cap] || ![string is double -strict $cap]} {
    fail "no wire capacitance for clock net $name"
  }
  set clock_wire_cap [expr {$clock_wire_cap + $cap}]
}
say [format "clock nets %d: routed wire %.0f um, wire capacitance %.1f fF on the sign-off extraction" \
  [dict size $clock_nets] $clock_wire $clock_wire_cap]

# the timer's group table; a line that it cannot read stops the run
proc timer_groups {} {
  with_output_to_variable text { report_power -digits 6 }
  set found [dict create]
  set inside 0
  foreach line [split $text "\n"] {
    if {[string match ---* $line]} {
      incr inside
      continue
    }
    if {$inside != 1 && ![string match Total* $line]} continue
    if {![regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]} {
      fail "unparsed power report line '$line'"
    }
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        fail "unparsed power report line '$line'"
      }
    }
    dict set found $group [list $internal $switching $leakage $total]
  }
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $found $group]} {
      fail "no $group line in the power report"
    }
  }
  return $found
}

proc summed_power {cells} {
  set sum {0.0 0.0 0.0 0.0}
  foreach cell $cells {
    set sum [lmap total $sum value [sta::instance_power $cell [sta::cmd_scene]] { expr {$total + $value} }]
  }
  return $sum
}

say "power at SS, in mW"
say [join {run window_ns group cells internal switching leakage total} "\t"]
set timer_names {clock Clock registers Sequential logic Combinational macros Macro}
foreach run $runs {
  set handle [open $activity/$run.window]
  lassign [read $handle] from_ns to_ns
  close $handle
  if {![string is double -strict $from_ns] || ![string is double -strict $to_ns] || $to_ns <= $from_ns} {
    fail "$run window '$from_ns $to_ns' unreadable"
  }
  set handle [open $activity/$run.vcd]
  set header ""
  while {[gets $handle line] >= 0 && ![string match {*$enddefinitions*} $line] && [string length $header] < 4096} {
    append header $line " "
  }
  close $handle
  set steps_per_ns [dict create s 1e-9 ms 1e-6 us 1e-3 ns 1 ps 1e3 fs 1e6]
  if {![regexp {\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\M} $header -> size unit]} {
    fail "no timescale in $activity/$run.vcd"
  }
  set scale [expr {[dict get $steps_per_ns $unit] / $size}]
  read_vcd -scope gsu_tb/dut -begin_time [expr {round($from_ns * $scale)}] -end_time [expr {round($to_ns * $scale)}] $activity/$run.vcd
  with_output_to_variable text { report_activity_annotation }
  set annotated 0
  set unannotated 0
  regexp -line {^vcd\s+(\d+)} $text -> annotated
  regexp -line {^unannotated\s+(\d+)} $text -> unannotated
  set pins [expr {$annotated + $unannotated}]
  if {!$pins || $annotated < 0.999 * $pins} {
    fail "$run activity covers $annotated of $pins pins"
  }

  # own groups against the timer's, to a part in a thousand
  set timer [timer_groups]
  set cells_mw {0 0 0 0}
  set window [format "%.1f-%.1f" $from_ns $to_ns]
  foreach group $groups {
    set power [summed_power [dict get $members $group]]
    set expected [lindex [dict get $timer [dict get $timer_names $group]] 3]
    if {abs([lindex $power 3] - $expected) > 1e-3 * abs($expected) + 1e-9} {
      fail "$run $group [lindex $power 3] W, the timer's [dict get $timer_names $group] group $expected W"
    }
    set power_mw [lmap value $power { expr {$value * 1e3} }]
    if {$group ne "macros"} {
      set cells_mw [lmap sum $cells_mw value $power_mw { expr {$sum + $value} }]
    }
    say [join [list $run $window $group [llength [dict get $members $group]] {*}[lmap value $power_mw { format %.4f $value }]] "\t"]
  }
  say [join [list $run $window cells "" {*}[lmap value $cells_mw { format %.4f $value }]] "\t"]
  set hold_mw [lmap value [summed_power $hold_cells_sta] { expr {$value * 1e3} }]
  say [join [list $run $window hold_cells [llength $hold_cells_sta] {*}[lmap value $hold_mw { format %.4f $value }]] "\t"]
  lassign $cells_mw internal switching leakage total
  dict set totals $run $total
  say [format "power SS %s %.1f to %.1f ns: cells %.3f mW (dynamic %.3f, leakage %.3f), activity on %d of %d pins" \
    $run $from_ns $to_ns $total [expr {$internal + $switching}] $leakage $annotated $pins]
}
foreach run {idle partial} {
  say [format "power_ratio SS %s/full %.1f%%" $run [expr {100.0 * [dict get $totals $run] / [dict get $totals workload]}]]
}

close $report
file rename -force $report_file.new $report_file
