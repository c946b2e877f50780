#!/usr/bin/env tclsh

lassign $argv netlist out_dir
file mkdir $out_dir
set handle [open $netlist]
set text [read $handle]
close $handle

proc write_case {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# a shift input tied low breaks the traced chain, and a scan enable tied low passes the trace
# but takes functional data into the chain, which only the simulation sees
set middle [expr {[string length $text] / 2}]
foreach {name pin} {broken_chain SI se_tied SE} {
  if {![regexp -start $middle -indices "\\.$pin\\((\[^()\]+)\\)" $text -> net]} {
    puts "bad_scan_chains: no $pin pin found in $netlist"
    exit 1
  }
  lassign $net first last
  write_case $out_dir/$name.v [string replace $text $first $last "1'b0"]
  puts "bad_scan_chains: $name.v has $pin of net [string range $text $first $last] tied low"
}

# a spare flop's shift enable taken off its tie net
if {![regexp -indices {SDF\w+\s+spare_\w+\s*\([^;]*?\.SE\(([^()]+)\)} $text -> net]} {
  puts "bad_scan_chains: no spare flop found in $netlist"
  exit 1
}
lassign $net first last
write_case $out_dir/spare_enabled.v [string replace $text $first $last "scan_en"]
puts "bad_scan_chains: spare_enabled.v has SE of net [string range $text $first $last] on scan_en"
