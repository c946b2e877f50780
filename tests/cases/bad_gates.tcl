#!/usr/bin/env tclsh

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach path [glob $rtl_dir/*.sv] {
  file copy -force $path $out_dir
}

# the store pipe's gate held open, so it clocks its registers at partial load with no scatter
set path $out_dir/gsu_issue.sv
set handle [open $path]
set text [read $handle]
close $handle
set count [regsub {(gsu_clock_gate u_store_gate \(\s*\.clk\s*\(unit_clk\),\s*\.enable\s*)\(store_busy \| !rst_n\)} $text {\1(1'b1)} text]
if {$count != 1} {
  puts "bad_gates: enable of u_store_gate not found in $path"
  exit 1
}
set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad_gates: $path has u_store_gate held open"
