#!/usr/bin/env tclsh

lassign $argv netlist limit
if {![string is double -strict $limit]} {
  puts "slvt_share: usage: check_vt_share.tcl NETLIST LIMIT_PERCENT FAIL"
  exit 1
}
if {![file readable $netlist]} {
  puts "slvt_share: cannot read $netlist FAIL"
  exit 1
}

set handle [open $netlist]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
set body_start [string first ";" $text [string first "module " $text]]
set body_end [string last "endmodule" $text]
if {$body_start < 0 || $body_end < 0} {
  puts "slvt_share: no module in $netlist FAIL"
  exit 1
}

# taps, fillers and decaps carry no logic and are left out, which can only raise the share
set physical {TAPCELL* FILLER* DECAP*}
set macros {fakeregfile_128x64 fakeregfile_64x64}
set counts [dict create R 0 L 0 SL 0]
set left_out 0
set unknown {}
foreach statement [split [string range $text $body_start+1 $body_end-1] ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(input|output|inout|wire|assign|supply0|supply1)\s} $statement]} continue
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> master]} {
    lappend unknown "unparsed: [string range $statement 0 60]"
    continue
  }
  if {$master in $macros} continue
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    lappend unknown "master $master"
    continue
  }
  if {[llength [lmap pattern $physical { if {[string match $pattern $base]} { set pattern } else continue }]]} {
    incr left_out
    continue
  }
  dict incr counts $flavour
}

if {[llength $unknown]} {
  puts "slvt_share: [llength $unknown] instances not understood, first [lindex $unknown 0] FAIL"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  puts "slvt_share: no standard cells in $netlist FAIL"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d SLVT, %d LVT, %d RVT cells (%d taps, fillers and decaps left out)" \
  [dict get $counts SL] [dict get $counts L] [dict get $counts R] $left_out]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt_share_pct %.1f limit %g %s" $share $limit $verdict]
exit [expr {$verdict ne "PASS"}]
