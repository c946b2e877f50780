source $::env(BLOCK_DIR)/setup.tcl

set role $::env(CHECK_ROLE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
file mkdir $work

proc fail {text} {
  puts "check_views: $text FAIL"
  exit 1
}

# the interfaces whose ports are compared, by name pattern
set interfaces {
  dispatch disp_* index idx_* store_data sdat_* writeback wb_* completion cmp_*
  load0 ld0_* load1 ld1_* store st_* fill fill_* apb apb_p*
}

# setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $corner]
set suffix [dict get {slow SS fast FF} $corner]
define_corners $corner

proc slack_of {port} {
  set slack [get_property $port slack_$::side]
  expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : "none"}
}

# one row a port of the interfaces: interface, name, direction, and its slack with and without the credit for
# common clock paths, as listed
proc write_slacks {file credits} {
  set interfaces $::interfaces
  set handle [open $file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach {interface pattern} $interfaces {
      if {![string match $pattern $name]} continue
      dict set rows $name [list port $interface $name [get_property $port direction]]
      break
    }
  }
  foreach credit $credits {
    set ::sta_crpr_enabled $credit
    foreach name [dict keys $rows] {
      dict lappend rows $name [slack_of [get_ports $name]]
    }
  }
  foreach name [lsort [dict keys $rows]] {
    puts $handle [join [dict get $rows $name] "\t"]
  }
  close $handle
}

# early and late latency of the first edge at a clock pin, from the arrival report
proc arrival_of {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

proc latency_range {clock} {
  with_output_to_variable text { report_clock_latency -clock $clock -digits 3 }
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
    fail "no latency of $clock"
  }
  list $early $late
}

if {$role eq "block"} {
  # the routed block with its own parasitics and constraints, drivers included
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_db $::env(CHECK_DB)
  if {![file readable $::env(CHECK_SPEF)]} {
    fail "cannot read $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne "func"} {
    fail "the block is timed in the functional mode only, as the models are written (SIGNOFF_MODE=func)"
  }
  read_sdc $::env(SDC_FILE)

  # the register whose clock arrival the port budgets count from
  set handle [open $work/block_${corner}_clocks.tsv w]
  foreach clock {core_clk apb_clk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    puts $handle [join [list reference $clock [get_full_name $reference] {*}[arrival_of $reference $clock]] "\t"]
    puts $handle [join [list latency $clock {*}[latency_range $clock]] "\t"]
  }
  close $handle

  # own slack, then without the credit for the tree that the launching or capturing register shares with the
  # reference register, which no neighbour on the chip's tree gets
  write_slacks $work/block_$corner.tsv {1 0}

  # port to port connections in this mode, with a clock named by its port: input to output, input to a check of
  # a clock, and a clock to an output
  set outputs {}
  foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
  }
  set connections {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach path [find_timing_paths -from $port -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      set clock [get_property $path endpoint_clock]
      if {[dict exists $outputs $end]} {
        dict set connections [list $name $end] 1
      } elseif {$clock ne ""} {
        dict set connections [list $name [get_full_name [get_property $clock sources]]] 1
      }
    }
  }

  # input delays off, so that only the registers' own paths start at a clock
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs -no_clocks]
  }
  foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    foreach path [find_timing_paths -from $clock -to [all_outputs] -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
      dict set connections [list $source [get_full_name [get_property $path endpoint]]] 1
    }
  }
  set handle [open $work/block_${corner}_paths.tsv w]
  foreach pair [lsort [dict keys $connections]] {
    puts $handle [join [list path {*}$pair] "\t"]
  }
  close $handle
  puts "check_views: block timing at $corner written, [dict size $connections] port connections"
  exit 0
}

# integration top: the block as a macro from its abstract and its timing model, one port of the top on each pin
foreach file [list $::env(CHECK_LEF) $::env(CHECK_LIB) $work/block_${corner}_clocks.tsv $work/block_${corner}_paths.tsv] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "the abstract has no macro $design"
}
read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_*.lib.gz]
read_liberty -corner $corner $::env(CHECK_LIB)

# pins on their edges and layers, supplies on the straps, obstructions on the signal layers
set edges {
  north {disp_* idx_* sdat_* wb_* cmp_*}
  south {ld0_* ld1_* st_* fill_*}
  west {apb_p* core_clk apb_clk core_rst_n apb_rst_n scan_* test_mode}
}
set width [$master getWidth]
set height [$master getHeight]
set buses {}
set misplaced {}
set counts {north 0 south 0 west 0}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supply_layers $name [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5 M6 M7}} {
        lappend found "$layer"
      } elseif {[$box yMax] == $height} {
        lappend found north
      } elseif {[$box yMin] == 0} {
        lappend found south
      } elseif {[$box xMin] == 0} {
        lappend found west
      } else {
        lappend found inside
      }
    }
  }
  set found [lsort -unique $found]
  if {$expected eq "" || $found ne $expected} {
    lappend misplaced "$name on $found, not [expr {$expected eq {} ? {any interface} : $expected}]"
  } else {
    dict incr counts $expected
  }

  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
  set direction [string tolower [$mterm getIoType]]
  if {$index eq ""} {
    dict set buses $base [list $direction -1]
  } else {
    set top [expr {[dict exists $buses $base] ? max($index, [lindex [dict get $buses $base] 1]) : $index}]
    dict set buses $base [list $direction $top]
  }
}
set failures 0
if {[llength $misplaced]} {
  puts "check_views: [llength $misplaced] pins off their edge: [lrange $misplaced 0 9] FAIL"
  incr failures
} else {
  puts "check_views: pins north [dict get $counts north], south [dict get $counts south], west [dict get $counts west], each on its edge on M4 to M7 PASS"
}
foreach supply {VDD VSS} {
  set layers [expr {[dict exists $supply_layers $supply] ? [lsort -unique [dict get $supply_layers $supply]] : {}}]
  set straps [expr {[dict exists $supply_layers $supply] ? [llength [dict get $supply_layers $supply]] : 0}]
  set verdict [expr {$layers eq {M8 M9} ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} { incr failures }
  puts "check_views: $supply pins, $straps straps on [join $layers {, }] $verdict"
}
set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
set verdict [expr {$blocked eq {M1 M2 M3 M4 M5 M6 M7} ? "PASS" : "FAIL"}]
if {$verdict ne "PASS"} { incr failures }
puts "check_views: obstructions on [join $blocked {, }] $verdict"

# every arc of the model on a connection of the block in the functional mode, read from the Liberty text: a check
# runs from its pin to the related clock, a delay from the related pin to its pin; a clock pin's own groups
# (pulse width, period, tree path) name no other pin
set handle [open $work/block_${corner}_paths.tsv]
set connections {}
while {[gets $handle line] >= 0} {
  dict set connections [lrange [split $line "\t"] 1 2] 1
}
close $handle
set handle [open $::env(CHECK_LIB)]
set lines [split [read $handle] "\n"]
close $handle
set arcs {}
set pin ""
set arc {}
foreach line [concat $lines {timing()}] {
  if {[regexp {^\s*(pin|bus|timing)\((?:"([^"]*)")?\)} $line -> group name]} {
    if {[dict exists $arc related] && [dict get $arc related] ne $pin} {
      lappend arcs [list $pin [dict get $arc related] [dict get $arc type]]
    }
    set arc {}
    if {$group eq "timing"} {
      set arc {type combinational}
    } else {
      set pin $name
    }
  } elseif {[llength $arc] && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    dict set arc related $related
  } elseif {[llength $arc] && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict set arc type $type
  }
}
set arcs [lsort -unique $arcs]
set unmatched {}
foreach arc $arcs {
  lassign $arc pin related type
  switch -glob $type {
    combinational* - rising_edge - falling_edge { set pair [list $related $pin] }
    setup_* - hold_* - recovery_* - removal_* { set pair [list $pin $related] }
    default {
      lappend unmatched "$related to $pin ($type, an arc type this check does not read)"
      continue
    }
  }
  if {![dict exists $connections $pair]} {
    lappend unmatched "[join $pair { to }] ($type)"
  }
}
if {[llength $unmatched]} {
  puts "check_views: [llength $unmatched] of [llength $arcs] arcs of the model at $corner on no path of the block in the functional mode: [join [lrange $unmatched 0 9] {, }] FAIL"
  incr failures
} else {
  puts "check_views: [llength $arcs] arcs of the model at $corner, each on a path of the block in the functional mode PASS"
}

set verilog $work/top_$corner.v
set handle [open $verilog w]
puts $handle "module ${design}_top ([join [dict keys $buses] {, }]);"
dict for {base values} $buses {
  lassign $values direction top
  puts $handle "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$base;"
}
puts $handle "  $design u_block ([join [lmap base [dict keys $buses] { format {.%s(%s)} $base $base }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $verilog
link_design ${design}_top

# the neighbours' registers are clocked at the block's reference arrival, as the budgets assume
set handle [open $work/block_${corner}_clocks.tsv]
set block_clocks {}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  dict set block_clocks [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
}
close $handle
set neighbour_latency {}
foreach clock {core_clk apb_clk} {
  dict set neighbour_latency $clock [lrange [dict get $block_clocks reference $clock] 1 2]
}
source $::env(TOP_SDC_FILE)

write_slacks $work/top_$corner.tsv {1}
if {$failures} {
  puts "check_views: $failures faults in the views FAIL"
  exit 1
}
puts "check_views: top timing at $corner written"
