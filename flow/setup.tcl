source $::env(BLOCK_DIR)/setup.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

if {$stage_input eq "netlist"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}
if {[info exists stage_corners]} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $lib_files {
    read_liberty $lib
  }
}
if {$stage_input eq "netlist"} {
  read_verilog $results/1_synth.v
  link_design $design
} else {
  read_db $results/$stage_input
}

# a query in the constraints that finds nothing stops the flow
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query plain_$query
  proc $query {args} [format {
    set found [plain_%1$s {*}$args]
    if {"-quiet" in $args} {
      return $found
    }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [plain_%1$s -quiet {*}$options $pattern]]} {
        error "constraint matches nothing: %1$s $pattern"
      }
    }
    return $found
  } $query]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query ""
  rename plain_$query $query
}

# wire values, with the extraction rules' resistance on m8 and m9, which the platform leaves at zero
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $::env(BLOCK_DIR)/clock.tcl

set_dont_use $dont_use_cells

proc check_constrained {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  if {[string trim $text] ne ""} {
    puts $text
    error "timing constraints incomplete"
  }
}

# the driver of a net through buffers and inverters, and through clock gates when tracing a clock:
# a port name, a register instance, or empty for other logic
proc source_of {net through_gates} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [string match {ICG*} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match {DFF*} $master] || [string match {SDF*} $master]} {
      return $inst
    } else {
      return ""
    }
  }
  return ""
}

proc clock_of {inst} {
  source_of [[$inst findITerm CLK] getNet] 1
}

# slack, clocks and worst paths of a stage, into its reports and the log
proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  with_output_to_variable summary {
    report_design_area
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_clock_latency -scenes slow -digits 1
    report_clock_skew -scenes slow -digits 1
    report_clock_skew -hold -scenes fast -digits 1
  }
  puts $summary
  set report [open $reports/${stage}_timing.rpt w]
  puts $report $summary
  close $report
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_limits.rpt
}
