# The clock arrival, early and late, at the reference register of each clock's port budgets, and the clock pins'
# insertion delay in the Liberty view of the same corner: the figures that the integration notes give the chip for
# clocking the neighbouring registers. One corner a session, on the hand-off constraints of the functional mode
# (whose reference pins are resolved) and the hand-off extraction of that corner.
source $::env(BLOCK_DIR)/setup.tcl

set corner $::env(ARRIVAL_CORNER)
set label [dict get {slow SS fast FF} $corner]

proc fail {text} {
  puts "reference_arrival $::label: $text FAIL"
  exit 1
}

foreach name {ARRIVAL_DB ARRIVAL_SDC ARRIVAL_SPEF ARRIVAL_LIB} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) not readable"
  }
}

# the reference pin of each clock, from the hand-off constraints
set source [open $::env(ARRIVAL_SDC)]
set text [read $source]
close $source
set references {}
foreach {line clock pin} [regexp -all -inline -line {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict lappend references $clock $pin
}
set clocks {core_clk apb_clk}
foreach clock $clocks {
  if {![dict exists $references $clock]} {
    fail "no reference pin for $clock in $::env(ARRIVAL_SDC)"
  }
  set pins [lsort -unique [dict get $references $clock]]
  if {[llength $pins] != 1} {
    fail "$clock has [llength $pins] reference pins: $pins"
  }
  dict set references $clock [lindex $pins 0]
}

define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(ARRIVAL_DB)
read_sdc $::env(ARRIVAL_SDC)
read_spef $::env(ARRIVAL_SPEF)

# early and late arrival of the rising edge, with the constraints' derates and the clock port's driver
foreach clock $clocks {
  set pin [dict get $references $clock]
  with_output_to_variable report { report_arrival -digits 3 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    fail "no rising arrival of $clock read at $pin"
  }
  puts [format "reference_arrival %s %s early %.1f late %.1f ps at %s" $label $clock $early $late $pin]
}

# the Liberty view's clock tree paths of each clock pin, at the table's first (smallest) input slew
set source [open $::env(ARRIVAL_LIB)]
set lines [split [read $source] "\n"]
close $source
set pin ""
set type ""
set found {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> type]} {
  } elseif {$type ne "" && $pin in $clocks && [regexp {^\s*values\s*\(\s*"([-0-9.eE]+)} $line -> first]} {
    if {![dict exists $found $pin $type]} {
      dict set found $pin $type $first
    }
  }
}
foreach clock $clocks {
  foreach type {min max} {
    if {![dict exists $found $clock $type]} {
      fail "no ${type}_clock_tree_path for $clock in $::env(ARRIVAL_LIB)"
    }
  }
  puts [format "liberty_insertion %s %s min %.1f max %.1f ps" $label $clock [dict get $found $clock min] [dict get $found $clock max]]
}
