set results $::env(ORIGIN_RESULTS)
set work $::env(ORIGIN_WORK)
set margin $::env(ORIGIN_MARGIN)
set mode $::env(ORIGIN_MODE)

proc fail {text} {
  puts "vt_origin: $text FAIL"
  exit 1
}

set stages {
  2_1_floorplan synthesis
  3_1_global timed_placement
  3_3_repair port_buffers_and_design_repair
  3_place legalization
  4_1_tree clock_tree
  4_cts tree_stage_repair
  5_1_global global_route
  5_grt global_route_repair
  5_route detailed_route
  6_final finish
  7_eco engineering_change
}

proc threshold {master} {
  if {[string match *_ASAP7_75t_L $master]} {
    return L
  }
  if {[string match *_ASAP7_75t_R $master]} {
    return R
  }
  return ""
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "no $path"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# setup ends at the start of the tree stage's repair, on its own estimate
if {$mode eq "ends"} {
  foreach {stage -} $stages {
    if {![file readable $results/$stage.odb]} {
      fail "no $results/$stage.odb"
    }
  }
  set stage_input 4_1_tree.odb
  set stage_corners {slow fast}
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/setup.tcl
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  with_output_to_variable text {
    report_checks -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2
  }
  set channel [open $work/ends.txt w]
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin required actual slack]} {
      puts $channel "$pin $slack"
      incr count
    }
  }
  close $channel
  if {!$count} {
    fail "no setup ends read from the timer's report"
  }

  # where the paths to the ends under the margin start
  with_output_to_variable text {
    report_checks -path_delay max -scenes slow -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 -format short
  }
  set channel [open $work/starts.txt w]
  set start ""
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
    if {[regexp {^Endpoint: (\S+)} $line -> end] && $start ne ""} {
      puts $channel [list $start $end]
      set start ""
    }
  }
  close $channel
  exit 0
}

# one stage's cells: name, master, and whether the cell lies in the fan-in cone of an end under the margin
if {$mode eq "stage"} {
  set stage $::env(ORIGIN_STAGE)
  read_db $results/$stage.odb
  set block [ord::get_db_block]
  set work_list {}
  foreach line [read_lines $work/ends.txt] {
    lassign $line pin slack
    if {$slack >= $margin || ![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $term_name]
    if {$iterm ne "NULL"} {
      lappend work_list $iterm
    }
  }

  # back through logic to registers, macros and ports
  set seen [dict create]
  set cone [dict create]
  while {[llength $work_list]} {
    set iterm [lindex $work_list end]
    set work_list [lrange $work_list 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] eq "BLOCK"} continue
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend work_list $input
        }
      }
    }
  }

  set channel [open $work/$stage.cells w]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_WELLTAP CORE_SPACER BLOCK} || ![string match CORE* $type]} continue
    set name [$inst getName]
    puts $channel [list $name [[$inst getMaster] getName] [dict exists $cone $name]]
  }
  close $channel
  exit 0
}

if {$mode ne "summary"} {
  fail "unknown mode $mode"
}

set report [open $::env(ORIGIN_REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}

set bands [list -1e9 -100 -50 -20 0 $margin 60 100 200 1e9]
set counts [lrepeat [expr {[llength $bands] - 1}] 0]
set ends 0
set under 0
foreach line [read_lines $work/ends.txt] {
  lassign $line pin slack
  incr ends
  if {$slack < $margin} {
    incr under
  }
  for {set index 0} {$index < [llength $bands] - 1} {incr index} {
    if {$slack >= [lindex $bands $index] && $slack < [lindex $bands [expr {$index + 1}]]} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
  }
}
say "low-threshold cells by stage, in [file normalize $results]"
say ""
say "setup ends at the start of the tree stage's repair (4_1_tree with the constraints read again, placement estimate, slow corner): $ends"
for {set index 0} {$index < [llength $counts]} {incr index} {
  set low [lindex $bands $index]
  set high [lindex $bands [expr {$index + 1}]]
  set low [expr {$low == -1e9 ? "below" : "from $low"}]
  set high [expr {$high == 1e9 ? "up" : "to $high"}]
  say [format "  slack %s %s ps: %d ends" $low $high [lindex $counts $index]]
}
say "ends under the repair margin of $margin ps: $under"

# starts of those paths by port, or by register with its indices left out
set starts [dict create]
set paths 0
foreach line [read_lines $work/starts.txt] {
  lassign $line start end
  incr paths
  dict incr starts [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $start {}] {}]
}
say "the $paths worst paths to them start at:"
foreach {start count} [lsort -integer -decreasing -stride 2 -index 1 $starts] {
  say "  $start: $count"
}

# each stage against the one before: cells moved to the other threshold, and cells added or removed
say ""
say [join {stage step low regular to_low to_regular added_low added_regular removed_low removed_regular low_on_cones} "\t"]
set previous ""
set origin [dict create]
foreach {stage step} $stages {
  set masters [dict create]
  set low 0
  set regular 0
  set on_cones 0
  foreach line [read_lines $work/$stage.cells] {
    lassign $line name master on_cone
    dict set masters $name $master
    switch [threshold $master] {
      L {
        incr low
        incr on_cones $on_cone
      }
      R {
        incr regular
      }
    }
  }
  dict for {name master} $masters {
    if {[threshold $master] eq "L" && (![dict exists $previous $name] || [threshold [dict get $previous $name]] ne "L")} {
      dict set origin $name $step
    }
  }
  set moves [dict create to_L 0 to_R 0 added_L 0 added_R 0 removed_L 0 removed_R 0]
  if {$previous ne ""} {
    dict for {name master} $masters {
      set now [threshold $master]
      if {![dict exists $previous $name]} {
        if {$now ne ""} {
          dict incr moves added_$now
        }
        continue
      }
      set before [threshold [dict get $previous $name]]
      if {$before ne "" && $now ne "" && $before ne $now} {
        dict incr moves to_$now
      }
    }
    dict for {name master} $previous {
      set before [threshold $master]
      if {![dict exists $masters $name] && $before ne ""} {
        dict incr moves removed_$before
      }
    }
  }
  say [join [list $stage $step $low $regular {*}[dict values $moves] $on_cones] "\t"]
  set previous $masters
}

# the final low-threshold cells by the stage at which each last became low-threshold or was added so
set by_step [dict create]
foreach {stage step} $stages {
  dict set by_step $step 0
}
dict for {name master} $previous {
  if {[threshold $master] eq "L"} {
    dict incr by_step [dict get $origin $name]
  }
}
say ""
say "final low-threshold cells by origin: [join [lmap {step count} $by_step { format "%s %d" $step $count }] {, }]"
say ""
say "low_on_cones: low-threshold cells of the stage in the fan-in cones, through logic back to registers, macros and ports, of the ends under the margin"
close $report
