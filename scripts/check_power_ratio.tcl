source $::env(BLOCK_DIR)/setup.tcl

set runs {workload idle partial}
set expected_macros 8

set database $::env(POWER_DB)
set activity $::env(POWER_ACTIVITY)
set work $::env(POWER_WORK)
set limits [dict create idle $::env(IDLE_LIMIT_PCT) partial $::env(PARTIAL_LIMIT_PCT)]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

proc fail {text} {
  puts "power: $text FAIL"
  exit 1
}

if {![file readable $database]} {
  fail "cannot read $database"
}
dict for {run limit} $limits {
  if {![string is double -strict $limit] || $limit <= 0} {
    fail "no limit for $run"
  }
}
foreach run $runs {
  foreach suffix {vcd window} {
    if {![file readable $activity/$run.$suffix]} {
      fail "cannot read $activity/$run.$suffix"
    }
  }
}
file mkdir $work

# the specification's corner (slow) is judged, typical is given beside it
set corners {slow SS typical TT}
define_corners {*}[dict keys $corners]
read_db $database

# liberty of the flavours in the database
set vt_names {R RVT L LVT SL SLVT}
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict set flavours [dict get $vt_names $flavour] 1
  }
}
dict for {corner suffix} $corners {
  set files {}
  foreach vt [dict keys $flavours] {
    foreach {group release} $releases {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      fail "no liberty $file"
    }
    read_liberty -corner $corner $file
  }
}

# functional mode, with scan_en and test_mode held at 0
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

# parasitics: given, extracted once every net is routed, or estimated from placement before routing
set nets 0
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr nets
    if {[$net getWire] ne "NULL"} { incr routed }
  }
}
if {$spef ne ""} {
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  read_spef $spef
  set parasitics "from [file tail $spef]"
} elseif {$routed && $routed == $nets} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/power.spef
  read_spef $work/power.spef
  set parasitics "extracted from the routed database"
} elseif {!$routed} {
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  fail "$routed of $nets nets routed"
}

# before the clock tree the clocks stay ideal, since the bare clock net would give every flop a huge slew
if {$routed} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

set macros {}
foreach master $macro_masters {
  lappend macros {*}[get_cells -quiet -filter "ref_name == $master"]
}
if {[llength $macros] != $expected_macros} {
  fail "[llength $macros] macro instances, not $expected_macros"
}
puts "power: [file tail $database], [dict size $flavours] flavours ([join [dict keys $flavours] {, }]), parasitics $parasitics, clocks $clocks"

# group totals and macro instances in watts, from the text report
proc group_power {corner} {
  with_output_to_variable text { report_power -corner $corner -digits 6 }
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  return $groups
}

proc instance_power {corner cells} {
  with_output_to_variable text { report_power -corner $corner -digits 6 -instances $cells }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
      dict set found $name [list $internal $switching $leakage $total]
    }
  }
  return $found
}

set table [open $work/power.tsv w]
puts $table [join {run corner group internal_mw switching_mw leakage_mw total_mw} "\t"]
set cell_mw {}
foreach run $runs {
  set handle [open $activity/$run.window]
  lassign [read $handle] from_ns to_ns
  close $handle
  if {![string is double -strict $from_ns] || ![string is double -strict $to_ns] || $to_ns <= $from_ns} {
    fail "$run window '$from_ns $to_ns' unreadable"
  }

  # the window in the dump's own time steps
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
  # the dump comes from this very netlist, so pins left without activity mean that database and netlist differ
  set pins [expr {$annotated + $unannotated}]
  if {!$pins || $annotated < 0.999 * $pins} {
    fail "$run activity covers $annotated of $pins pins"
  }

  dict for {corner suffix} $corners {
    set groups [group_power $corner]
    set per_macro [instance_power $corner $macros]
    if {![dict exists $groups Total] || [dict size $per_macro] != $expected_macros} {
      fail "$run $corner: no power report"
    }
    set macro_parts {0 0 0 0}
    dict for {name values} $per_macro {
      set macro_parts [lmap sum $macro_parts value $values { expr {$sum + $value} }]
      puts $table [join [list $run $corner $name {*}[lmap value $values { format %.4f [expr {$value * 1e3}] }]] "\t"]
    }
    set cell_parts [lmap total [dict get $groups Total] macro $macro_parts { expr {$total - $macro} }]
    foreach group {Sequential Combinational Clock} {
      puts $table [join [list $run $corner $group {*}[lmap value [dict get $groups $group] { format %.4f [expr {$value * 1e3}] }]] "\t"]
    }
    puts $table [join [list $run $corner cells {*}[lmap value $cell_parts { format %.4f [expr {$value * 1e3}] }]] "\t"]
    lassign [lmap value $cell_parts { expr {$value * 1e3} }] internal switching leakage total
    dict set cell_mw $corner $run $total
    puts [format "power %s %s %.1f to %.1f ns: cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f), macros %.3f mW" \
      $corner $run $from_ns $to_ns $total $internal $switching $leakage [expr {[lindex $macro_parts 3] * 1e3}]]
  }
  puts "power: $run activity annotates $annotated of $pins pins"
}
close $table

# ratios against full load: the slow corner is judged
set failures 0
dict for {corner suffix} $corners {
  set full [dict get $cell_mw $corner workload]
  if {$full <= 0} {
    fail "no full-load power at $corner"
  }
  dict for {run limit} $limits {
    set ratio [expr {100.0 * [dict get $cell_mw $corner $run] / $full}]
    if {$corner eq "slow"} {
      set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
      if {$verdict ne "PASS"} { incr failures }
      puts [format "power_ratio %s %s/full %.1f%% limit %g%% %s" $corner $run $ratio $limit $verdict]
    } else {
      puts [format "power_ratio %s %s/full %.1f%% (information)" $corner $run $ratio]
    }
  }
}
if {$failures} {
  puts "power: $failures ratios over their limits FAIL"
  exit 1
}
