source $::env(BLOCK_DIR)/setup.tcl

set mode $::env(CHECK_MODE)
set limit $::env(INSERTION_LIMIT_PS)
set database $::env(CHECK_DB)
if {![string is double -strict $limit] || ![file readable $database] || ![file readable $::env(CHECK_SDC)]} {
  puts "insertion_delay_ps $mode: missing limit, database or constraints FAIL"
  exit 1
}

# slow corner alone
foreach lib $lib_files {
  read_liberty $lib
}
read_db $database
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# parasitics: given, extracted once every clock net is routed, or estimated from placement before routing
set clock_nets 0
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
    if {[$net getWire] ne "NULL"} { incr routed }
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "from [file tail $::env(CHECK_SPEF)]"
} elseif {$routed && $routed == $clock_nets} {
  # extraction without -for_timing stops on an open or short, which would otherwise only warn
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(CHECK_WORK)/$mode.spef
  read_spef $::env(CHECK_WORK)/$mode.spef
  set parasitics "extracted"
} elseif {!$routed} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  puts "insertion_delay_ps $mode: $routed of $clock_nets clock nets routed FAIL"
  exit 1
}

# macro clock pins are sinks too, and the timer counts only some of them as register clock pins
set macro_pins {}
foreach master $macro_masters {
  set cells [get_cells -quiet -filter "ref_name == $master"]
  lappend macro_pins {*}[get_pins -quiet -of_objects $cells -filter "is_clock"]
}
set failures 0
set stopped {}
foreach pin $macro_pins {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r [-0-9.]+:[-0-9.]+} $text]} {
    lappend stopped [get_full_name $pin]
  }
}

# the sram wrappers stop the macro clocks while scan_en is high
if {[llength $stopped]} {
  puts "insertion_delay_ps $mode: [llength $stopped] macro clock pins get no clock, first [lindex $stopped 0]"
  if {$mode ne "shift"} {
    incr failures
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [lindex [$clock waveform] 0]
  set worst ""
  set worst_pin ""
  set registers 0
  set macros 0
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $name] {
    dict set sinks [get_full_name $pin] [list $pin 0]
  }
  foreach pin $macro_pins {
    dict set sinks [get_full_name $pin] [list $pin 1]
  }
  dict for {pin_name sink} $sinks {
    lassign $sink pin is_macro
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      if {!$is_macro} {
        puts "insertion_delay_ps $mode $name: no arrival at $pin_name"
        incr failures
      }
      continue
    }
    if {$is_macro} { incr macros } else { incr registers }
    set latency [expr {$late - $rise}]
    if {$worst eq "" || $latency > $worst} {
      set worst $latency
      set worst_pin $pin_name
    }
  }

  if {$worst eq ""} {
    puts "insertion_delay_ps $mode $name: no clock pin reached FAIL"
    incr failures
    continue
  }
  puts [format "insertion_delay_ps %s %s: %d register and %d macro clock pins, parasitics %s, latest at %s" \
    $mode $name $registers $macros $parasitics $worst_pin]
  set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} { incr failures }
  puts [format "insertion_delay_ps %s %s %.0f limit %g %s" $mode $name $worst $limit $verdict]
}
if {$failures} {
  puts "insertion_delay_ps $mode: $failures faults FAIL"
  exit 1
}
