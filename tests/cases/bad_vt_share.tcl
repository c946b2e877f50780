#!/usr/bin/env tclsh

lassign $argv netlist out
set handle [open $netlist]
set lines [split [read $handle] "\n"]
close $handle

# every second logic cell to its SLVT flavour
set swapped 0
set seen 0
set result [lmap line $lines {
  if {[regexp {^(\s*)((?!TAPCELL|FILLER|DECAP)[A-Za-z0-9_]+)_ASAP7_75t_(R|L)(\s.*)$} $line -> indent base flavour rest]} {
    if {[incr seen] % 2 == 0} {
      set line "${indent}${base}_ASAP7_75t_SL$rest"
      incr swapped
    }
  }
  set line
}]
if {!$swapped} {
  puts "bad_vt_share: no cell found in $netlist"
  exit 1
}
set handle [open $out w]
puts -nonewline $handle [join $result "\n"]
close $handle
puts "bad_vt_share: $swapped of $seen cells moved to SLVT in $out"
