#!/usr/bin/env tclsh

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach path [glob $rtl_dir/*.sv] {
  file copy -force $path $out_dir
}

# apb_pslverr without its reset stays unknown while the bus is idle
set path $out_dir/gsu_apb_slave.sv
set handle [open $path]
set text [read $handle]
close $handle
set count [regsub {(\n\s*ready_reg <= 1'b0;)\n\s*pslverr <= 1'b0;(\n\s*end else begin)} $text {\1\2} text]
if {$count != 1} {
  puts "bad_four_state: reset of pslverr not found in $path"
  exit 1
}
set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad_four_state: $path has no reset of pslverr"
