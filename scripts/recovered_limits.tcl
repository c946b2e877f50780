set stage $::env(LIMITS_STAGE)
set build_dir $::env(RESULTS_DIR)
set work_dir $::env(LIMITS_DIR)

proc fail {text} {
  puts "recovered_limits: $text FAIL"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "no $path"
  }
}

proc masters_now {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# the recovery names none of the cells it moves, so a replay of its stage watches the call and keeps their names
proc note_masters {args} {
  set ::masters_before_recovery [masters_now]
}

proc note_recovered {args} {
  set moved {}
  dict for {name master} [masters_now] {
    if {[string match *_R $master] && [dict exists $::masters_before_recovery $name] &&
        [string match *_L [dict get $::masters_before_recovery $name]]} {
      lappend moved $name
    }
  }
  set channel [open $::work_dir/${::stage}_recovered.txt w]
  puts $channel [join $moved "\n"]
  close $channel
  incr ::recovery_calls
}

proc watch_recovery {command code result operation} {
  if {[file tail [lindex $command end]] eq "recover.tcl"} {
    trace add execution recover_threshold enter note_masters
    trace add execution recover_threshold leave note_recovered
  }
}

proc same_file {first second} {
  if {[file size $first] != [file size $second]} {
    return 0
  }
  set one [open $first rb]
  set two [open $second rb]
  set same 1
  while {$same && ![eof $one]} {
    set same [expr {[read $one 1048576] eq [read $two 1048576]}]
  }
  close $one
  close $two
  return $same
}

proc read_names {path} {
  need_file $path
  set channel [open $path]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}

# every pin's slack to its slew and load limits at one corner, as {limit value slack}
proc limit_rows {corner} {
  with_output_to_variable text {
    report_check_types -scenes $corner -max_slew -max_capacitance -max_count 100000000 -digits 3 -no_line_splits
  }
  set rows [dict create slew {} cap {}]
  set kind ""
  foreach line [split $text "\n"] {
    if {$line eq "max slew"} {
      set kind slew
    } elseif {$line eq "max capacitance"} {
      set kind cap
    } elseif {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      dict set rows $kind $pin [list $limit $value $slack]
    }
  }
  if {![dict size [dict get $rows slew]] || ![dict size [dict get $rows cap]]} {
    fail "no slew or load limits read from the timer's report at the $corner corner"
  }
  return $rows
}

proc share_of {entry} {
  expr {[llength $entry] ? [lindex $entry 0] : 1e9}
}

proc columns {entry} {
  if {![llength $entry]} {
    return [format "%-6s %8s %8s %8s %6s" - - - - -]
  }
  lassign $entry share pin corner limit value slack
  format "%-6s %8.2f %8.2f %8.2f %6.1f" $corner $limit $value $slack [expr {100 * $share}]
}

# replay of the stage from the database ahead of it, checked byte for byte against the build's database
if {$stage in {cts grt}} {
  set input [dict get {cts 3_place grt 4_cts} $stage]
  set label [dict get {cts 4_cts grt 5_grt} $stage]
  need_file $build_dir/$input.odb
  need_file $build_dir/$label.odb
  set replay_dir $work_dir/replay_$stage
  file delete -force $replay_dir
  file mkdir $replay_dir
  # a copy, not a link, so that nothing the stage writes can reach the build
  file copy $build_dir/$input.odb $replay_dir/$input.odb
  set ::env(RESULTS_DIR) $replay_dir
  set ::env(REPORTS_DIR) $replay_dir
  set recovery_calls 0
  trace add execution source leave watch_recovery
  source $::env(FLOW_DIR)/$stage.tcl
  trace remove execution source leave watch_recovery
  if {$recovery_calls != 1} {
    fail "the $stage stage called the recovery $recovery_calls times, not once"
  }
  if {![same_file $replay_dir/$label.odb $build_dir/$label.odb]} {
    fail "the replay of the $stage stage differs from $build_dir/$label.odb"
  }
  set names [read_names $work_dir/${stage}_recovered.txt]

# the routed layout, on the finish stage's own extraction or on sign-off's
} elseif {$stage in {final eco}} {
  set label [dict get {final 6_final eco 7_eco} $stage]
  need_file $build_dir/$label.odb
  set names [lsort -unique [concat [read_names $work_dir/cts_recovered.txt] [read_names $work_dir/grt_recovered.txt]]]
  if {$stage eq "eco"} {
    foreach name {SS FF} {
      need_file $::env(LIMITS_PARASITICS)/$name.spef
    }
  }
  set stage_input $label.odb
  set stage_corners {slow fast}
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/setup.tcl
  if {$stage eq "final"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  } else {
    foreach {corner name} {slow SS fast FF} {
      read_spef -corner $corner $::env(LIMITS_PARASITICS)/$name.spef
    }
  }
  read_sdc $::env(SDC_FILE)
} else {
  fail "unknown stage $stage"
}

set rows [dict create]
foreach corner {slow fast} {
  dict set rows $corner [limit_rows $corner]
}

# worst pin and corner of each cell still on its regular-threshold twin. Tie cells and the buffers of constants
# get no load check, so a cell may lack an entry of either kind
set block [ord::get_db_block]
set gone 0
set low_again 0
set cells {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  set master [[$inst getMaster] getName]
  if {![string match *_R $master]} {
    incr low_again
    continue
  }
  set worst [dict create slew {} cap {}]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    set pin_name [get_full_name $pin]
    foreach kind {slew cap} {
      foreach corner {slow fast} {
        if {![dict exists $rows $corner $kind $pin_name]} continue
        lassign [dict get $rows $corner $kind $pin_name] limit value slack
        set share [expr {$slack / $limit}]
        set entry [dict get $worst $kind]
        if {![llength $entry] || $share < [lindex $entry 0]} {
          dict set worst $kind [list $share $pin_name $corner $limit $value $slack]
        }
      }
    }
  }
  lappend cells [list $name $master [dict get $worst slew] [dict get $worst cap]]
}
if {![llength $cells]} {
  fail "none of the [llength $names] recovered cells found on a regular-threshold master in $label"
}

# cells by the lesser share of either limit
set cells [lsort -real -index 0 [lmap cell $cells {
  list [expr {min([share_of [lindex $cell 2]], [share_of [lindex $cell 3]])}] {*}$cell
}]]
set report [open $work_dir/${label}_recovered_limits.rpt w]
puts $report [format "%-48s %-22s %-6s %8s %8s %8s %6s  %-6s %8s %8s %8s %6s" \
  cell master corner slew_lim slew slack pct corner cap_lim cap slack pct]
foreach cell $cells {
  lassign $cell - name master slew cap
  puts $report [format "%-48s %-22s %s  %s" $name $master [columns $slew] [columns $cap]]
}
close $report

# near counts the met pins with slack under a tenth of the limit, flagged the cells that are near or violated
set summary "recovered_limits: stage $label listed [llength $names] gone $gone low_again $low_again cells [llength $cells]"
set worst_pins {}
foreach {kind unit index} {slew ps 3 cap ff 4} {
  set violated 0
  set near 0
  set limitless 0
  set worst ""
  foreach cell $cells {
    set entry [lindex $cell $index]
    if {![llength $entry]} {
      incr limitless
      continue
    }
    lassign $entry share pin corner limit value slack
    if {$slack < 0} {
      incr violated
    } elseif {$share < 0.1} {
      incr near
    }
    if {$worst eq "" || $share < [lindex $worst 0]} {
      set worst $entry
    }
  }
  if {$worst eq ""} {
    fail "no $kind limit on any recovered cell"
  }
  lassign $worst share pin corner limit value slack
  append summary [format " %s_worst_%s %.2f (%.1f%% of limit) %s_within_10pct %d %s_violated %d %s_no_limit %d" \
    $kind $unit $slack [expr {100 * $share}] $kind $near $kind $violated $kind $limitless]
  lappend worst_pins "${kind}_worst_pin $pin $corner"
}
set flagged 0
foreach cell $cells {
  if {[lindex $cell 0] < 0.1} {
    incr flagged
  }
}
puts "$summary flagged $flagged [join $worst_pins]"
