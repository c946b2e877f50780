#!/usr/bin/env tclsh

lassign $argv activity window out_dir
set handle [open $window]
lassign [read $handle] from_ns to_ns
close $handle
set middle_ps [expr {round(($from_ns + $to_ns) * 500)}]
set hold_ps 10000
file mkdir $out_dir

# copies of the idle dump: a read enable held high for 10 ns from the middle of the window, or a write clock pulsed there
set cases {enable_high ren_in clock_toggles wclk}
set input [open $activity]
set outputs {}
dict for {case pin} $cases {
  dict set outputs $case [open $out_dir/idle_$case.vcd w]
}
set scopes {}
set codes {}
while {[gets $input line] >= 0} {
  dict for {case output} $outputs { puts $output $line }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    {$scope} { lappend scopes [lindex $words 2] }
    {$upscope} { set scopes [lrange $scopes 0 end-1] }
    {$var} {
      dict for {case pin} $cases {
        if {![dict exists $codes $case] && [llength $scopes] == 3 && [lindex $words 4] eq $pin} {
          dict set codes $case [lindex $words 3]
          puts "bad_idle_macros: $case on [lindex $scopes 2] $pin"
        }
      }
    }
    {$enddefinitions} { break }
  }
}
if {[dict size $codes] != [dict size $cases]} {
  puts "bad_idle_macros: no macro pins in $activity"
  exit 1
}

set step 0
while {[gets $input line] >= 0} {
  dict for {case output} $outputs { puts $output $line }
  if {[string index $line 0] ne "#"} continue
  set time [string range $line 1 end]
  if {$step == 0 && $time >= $middle_ps} {
    dict for {case output} $outputs { puts $output "1[dict get $codes $case]" }
    set step 1
  } elseif {$step == 1 && $time >= $middle_ps + $hold_ps} {
    dict for {case output} $outputs { puts $output "0[dict get $codes $case]" }
    set step 2
  }
}
close $input
dict for {case output} $outputs { close $output }
if {$step != 2} {
  puts "bad_idle_macros: $activity ends before [expr {($middle_ps + $hold_ps) / 1000.0}] ns"
  exit 1
}
puts "bad_idle_macros: [join [lmap case [dict keys $cases] { set case $out_dir/idle_$case.vcd }] {, }]"
