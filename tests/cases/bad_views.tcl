#!/usr/bin/env tclsh

lassign $argv lef lib out_dir
file mkdir $out_dir

proc slurp {file} {
  if {![file readable $file]} {
    puts "bad_views: cannot read $file"
    exit 1
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc spill {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# pin_moved: a dispatch pin taken from the north edge to the south edge
set pin disp_valid
set lines {}
set in_pin 0
set moved 0
regexp {SIZE\s+\S+\s+BY\s+(\S+)\s*;} [slurp $lef] -> height
foreach line [split [slurp $lef] "\n"] {
  if {[regexp "^\\s*PIN $pin\\s*$" $line]} {
    set in_pin 1
  } elseif {$in_pin && [regexp "^\\s*END $pin\\s*$" $line]} {
    set in_pin 0
  } elseif {$in_pin && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    if {$y2 == $height} {
      set line "$head$x1 0 $x2 [format %.3f [expr {$y2 - $y1}]]$tail"
      incr moved
    }
  }
  lappend lines $line
}
if {!$moved} {
  puts "bad_views: $pin has no shape on the north edge of $lef"
  exit 1
}
spill $out_dir/pin_moved.lef [join $lines "\n"]
puts "bad_views: $out_dir/pin_moved.lef has $pin on the south edge"

# arc_changed: the first setup arc of an index input made 30 ps longer
set pin idx_valid
set lines {}
set state outside
set changed 0
foreach line [split [slurp $lib] "\n"] {
  if {[regexp "^\\s*pin\\(\"$pin\"\\)" $line]} {
    set state pin
  } elseif {$state ne "outside" && [regexp {^\s*pin\(} $line]} {
    set state outside
  } elseif {$state eq "pin" && [regexp {timing_type : setup_rising;} $line]} {
    set state arc
  } elseif {$state eq "arc" && [regexp {^\s*timing\(\)} $line]} {
    set state done
  } elseif {$state eq "arc" && [regexp {^(\s*(?:values\()?")([-0-9.,]+)(".*)$} $line -> head numbers tail]} {
    set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value + 30}] }] ,]
    set line "$head$numbers$tail"
    incr changed
  }
  lappend lines $line
}
if {!$changed} {
  puts "bad_views: no setup arc of $pin in $lib"
  exit 1
}
spill $out_dir/arc_changed.lib [join $lines "\n"]
puts "bad_views: $out_dir/arc_changed.lib has the setup arc of $pin 30 ps longer ($changed table rows)"

# reset_to_ready and test_mode_to_ready: the clock arc of disp_ready copied as a combinational arc from core_rst_n
# or test_mode, as a model written with the test inputs free carries them
proc with_arc {text pin related} {
  set lines [split $text "\n"]
  set first [lsearch -regexp $lines "^\\s*pin\\(\"$pin\"\\)"]
  set start [lsearch -start $first -regexp $lines {^\s*timing\(\)}]
  if {$first < 0 || $start < 0} {
    return ""
  }
  set depth 0
  for {set end $start} {$end < [llength $lines]} {incr end} {
    set line [lindex $lines $end]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} break
  }
  set group [join [lrange $lines $start $end] "\n"]
  if {![regexp {related_pin : "core_clk";} $group] || ![regexp {timing_type : rising_edge;} $group]} {
    return ""
  }
  set group [string map [list {related_pin : "core_clk";} "related_pin : \"$related\";" \
    {timing_type : rising_edge;} {timing_type : combinational;}] $group]
  join [linsert $lines [expr {$end + 1}] $group] "\n"
}

set pin disp_ready
foreach {case related} {reset_to_ready core_rst_n test_mode_to_ready test_mode} {
  set text [with_arc [slurp $lib] $pin $related]
  if {$text eq ""} {
    puts "bad_views: no clock arc of $pin in $lib"
    exit 1
  }
  spill $out_dir/$case.lib $text
  puts "bad_views: $out_dir/$case.lib has a combinational arc from $related to $pin"
}
