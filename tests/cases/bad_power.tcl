#!/usr/bin/env tclsh

lassign $argv activity out_dir report

# idle_busy: the full-load activity stands in for the idle window
set case_dir $out_dir/idle_busy
file mkdir $case_dir
foreach {run source} {workload workload idle workload partial partial} {
  foreach suffix {vcd window} {
    if {![file readable $activity/$source.$suffix]} {
      puts "bad_power: cannot read $activity/$source.$suffix"
      exit 1
    }
    file delete $case_dir/$run.$suffix
    file link -symbolic $case_dir/$run.$suffix [file normalize $activity/$source.$suffix]
  }
}
puts "bad_power: $case_dir has the workload's activity as idle"

# tight_limits: half of each ratio measured at the slow corner
set handle [open $report]
set text [read $handle]
close $handle
set limits {}
foreach run {idle partial} {
  if {![regexp "power_ratio slow $run/full (\[0-9.\]+)%" $text -> ratio]} {
    puts "bad_power: no slow $run ratio in $report"
    exit 1
  }
  lappend limits [format %.1f [expr {$ratio / 2.0}]]
}
set handle [open $out_dir/tight_limits w]
puts $handle $limits
close $handle
puts "bad_power: limits [join $limits { and }] percent in $out_dir/tight_limits"
