#!/usr/bin/env tclsh

lassign $argv netlist activity window masters
if {$netlist eq "" || $activity eq "" || $window eq "" || $masters eq ""} {
  puts "idle_macros: usage: check_idle_macros.tcl NETLIST IDLE_VCD IDLE_WINDOW MACRO_MASTERS"
  exit 2
}
foreach path [list $netlist $activity $window] {
  if {![file readable $path]} {
    puts "idle_macros: cannot read $path FAIL"
    exit 1
  }
}

set expected_macros 8
set scope_path {gsu_tb dut}
set enable_pins {ren_in wen_in}
set clock_pins {rclk wclk}

set handle [open $window]
lassign [read $handle] from_ns to_ns
close $handle
if {![string is double -strict $from_ns] || ![string is double -strict $to_ns] || $to_ns <= $from_ns} {
  puts "idle_macros: window '$from_ns $to_ns' unreadable FAIL"
  exit 1
}

# macro instances of the netlist
set macros {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(\S+)\s+\\?(\S+)\s*\(} $line -> master name] && $master in $masters} {
    lappend macros $name
  }
}
close $handle
if {[llength $macros] != $expected_macros} {
  puts "idle_macros: [llength $macros] instances of $masters in $netlist, not $expected_macros FAIL"
  exit 1
}

# dump header: codes of the macro pins and of core_clk
set handle [open $activity]
set scopes {}
array set watched {}
set clock_code ""
set found {}
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    {$scope} { lappend scopes [lindex $words 2] }
    {$upscope} { set scopes [lrange $scopes 0 end-1] }
    {$var} {
      set code [lindex $words 3]
      set name [lindex $words 4]
      if {$scopes eq $scope_path && $name eq "core_clk"} {
        set clock_code $code
      } elseif {[llength $scopes] == 3 && [lrange $scopes 0 1] eq $scope_path && [lindex $scopes 2] in $macros
                && $name in [concat $enable_pins $clock_pins]} {
        lappend watched($code) "[lindex $scopes 2] $name"
        dict set found "[lindex $scopes 2] $name" $code
      }
    }
    {$enddefinitions} { break }
  }
}
set missing {}
foreach macro $macros {
  foreach pin [concat $enable_pins $clock_pins] {
    if {![dict exists $found "$macro $pin"]} {
      lappend missing "$macro $pin"
    }
  }
}
if {$clock_code eq "" || [llength $missing]} {
  puts "idle_macros: [llength $missing] macro pins and [expr {$clock_code eq "" ? "no" : "the"}] core_clk in $activity FAIL"
  exit 1
}

# values through the window; an enable counts as sampled at each rising edge of core_clk, by its value before that edge
array set value {}
array set high_edges {}
array set first_high {}
array set toggles {}
set from_ps [expr {round($from_ns * 1000)}]
set to_ps [expr {round($to_ns * 1000)}]
set time ""
set changes {}
set edges 0

proc settle {} {
  global time changes value watched clock_code high_edges first_high toggles edges from_ps to_ps enable_pins
  set inside [expr {$time ne "" && $time >= $from_ps && $time <= $to_ps}]
  if {$inside} {
    set clock_before [expr {[info exists value($clock_code)] ? $value($clock_code) : "x"}]
    set clock_after $clock_before
    foreach {code bit} $changes {
      if {$code eq $clock_code} { set clock_after $bit }
    }
    if {$clock_before eq "0" && $clock_after eq "1"} {
      incr edges
      foreach code [array names watched] {
        foreach pin $watched($code) {
          if {[lindex $pin 1] ni $enable_pins} continue
          set level [expr {[info exists value($code)] ? $value($code) : "x"}]
          if {$level ne "0"} {
            incr high_edges($pin)
            if {![info exists first_high($pin)]} { set first_high($pin) "$level at [expr {$time / 1000.0}] ns" }
          }
        }
      }
    }
  }
  foreach {code bit} $changes {
    if {$inside && [info exists watched($code)] && [info exists value($code)] && $value($code) ne $bit} {
      foreach pin $watched($code) { incr toggles($pin) }
    }
    set value($code) $bit
  }
  set changes {}
}

while {[gets $handle line] >= 0} {
  set first [string index $line 0]
  if {$first eq "#"} {
    settle
    set time [string range $line 1 end]
  } elseif {$first in {0 1 x X z Z}} {
    set code [string range $line 1 end]
    if {$code eq $clock_code || [info exists watched($code)]} {
      lappend changes $code [string tolower $first]
    }
  } elseif {$first in {b B r R}} {
    lassign [split $line " "] vector code
    if {$code eq $clock_code || [info exists watched($code)]} {
      lappend changes $code [string tolower [string index $vector end]]
    }
  }
}
settle
close $handle

# faults by macro pin
set faults 0
foreach macro $macros {
  foreach pin $enable_pins {
    if {[info exists high_edges($macro\ $pin)]} {
      puts "idle_macros: $macro $pin not low at $high_edges($macro\ $pin) edges, first $first_high($macro\ $pin)"
      incr faults
    }
  }
  foreach pin $clock_pins {
    set code [dict get $found "$macro $pin"]
    if {[info exists toggles($macro\ $pin)]} {
      puts "idle_macros: $macro $pin toggles $toggles($macro\ $pin) times"
      incr faults
    } elseif {![info exists value($code)] || $value($code) ni {0 1}} {
      puts "idle_macros: $macro $pin unknown"
      incr faults
    }
  }
}
if {!$edges} {
  puts "idle_macros: no rising edge of core_clk from $from_ns to $to_ns ns FAIL"
  exit 1
}
if {$faults} {
  puts "idle_macros: $faults faults in [llength $macros] macros over $edges edges from $from_ns to $to_ns ns FAIL"
  exit 1
}
puts "idle_macros: [llength $macros] macros, enables low at all $edges edges of core_clk and clocks still, from $from_ns to $to_ns ns PASS"
