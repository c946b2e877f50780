set database [file normalize $::env(TERMS_DB)]
set scene $::env(TERMS_CORNER)
set port_patterns $::env(TERMS_PORTS)

if {![file readable $database] || $scene ni {slow fast}} {
  puts "port_hold_terms: cannot read $database or corner '$scene' is not slow or fast FAIL"
  exit 1
}

# functional mode by default; flow mode leaves the test inputs free, as the layout stages time them
set mode [expr {[info exists ::env(TERMS_MODE)] ? $::env(TERMS_MODE) : "func"}]
set parasitics [expr {[info exists ::env(TERMS_PARASITICS)] ? $::env(TERMS_PARASITICS) : "placement"}]
set reference_pick [expr {[info exists ::env(TERMS_REFERENCE)] ? $::env(TERMS_REFERENCE) : "wired"}]
if {$mode ni {func flow} || $parasitics ni {placement global_routing} || $reference_pick ni {wired unwired}} {
  puts "port_hold_terms: mode '$mode', parasitics '$parasitics' or reference '$reference_pick' unknown FAIL"
  exit 1
}
set ::env(SIGNOFF_MODE) $mode
set ::env(RESULTS_DIR) [file dirname $database]
set stage_input [file tail $database]
set stage_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# the budgets count from a register's clock arrival, which means nothing before the tree
if {![llength [get_cells -quiet clkbuf_*]]} {
  puts "port_hold_terms: [file tail $database] has no clock tree FAIL"
  exit 1
}

# port budgets against the built tree: the reference register is picked once the wire estimate is known, or,
# on global routes, before it (unwired), as the global-route stage of release 1.2 did
set ::clock_tree_built 1
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
} else {
  read_sdc $::env(SDC_FILE)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $::env(BLOCK_DIR)/route.tcl
  global_route
  estimate_parasitics -global_routing
  if {$reference_pick eq "wired"} {
    read_sdc $::env(SDC_FILE)
    estimate_parasitics -global_routing
  }
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc clock_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 4 $pin
  }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc passes_through {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# cells below a port through buffers and delay cells: the first buffer, the hold cells and the registers reached
proc port_fanout {bterm} {
  set first ""
  set hold_cells 0
  set registers 0
  set seen [dict create]
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getId]]} continue
      dict set seen [$inst getId] 1
      if {[passes_through $inst]} {
        if {$first eq ""} {
          set first $inst
        }
        if {[regexp {^(eco\d+_)?hold\d+$} [$inst getName]]} {
          incr hold_cells
        }
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        incr registers
      }
    }
  }
  list $first $hold_cells $registers
}

# every pattern must name a port
set ports {}
foreach pattern $port_patterns {
  set found [get_ports -quiet $pattern]
  if {![llength $found]} {
    puts "port_hold_terms: no port matches '$pattern' FAIL"
    exit 1
  }
  lappend ports {*}$found
}

# reference register that the input delays took, from the launch clock of one port's path, and the mean arrival
set first_port [lindex $ports 0]
with_output_to_variable text {
  report_checks -from $first_port -path_delay min -scenes $scene -format full_clock_expanded -digits 2
}
if {![regexp {(\S+/CLK) \([^)]*\)\n[^\n]*input external delay} $text -> reference_name]} {
  puts "port_hold_terms: no reference register on the path from [get_full_name $first_port] FAIL"
  exit 1
}
set reference [get_pins $reference_name]
set mean [mean_clock_arrival core_clk $scene]
lassign [clock_arrival $reference $scene] reference_early reference_late
set reference_mid [expr {($reference_early + $reference_late) / 2}]
puts [format "terms: %s, %s mode, %s parasitics, %s reference, corner %s, reference %s at %.2f (early %.2f), mean %.2f, reference %+.2f from the mean" \
  $database $mode $parasitics $reference_pick $scene [get_full_name $reference] $reference_mid $reference_early $mean [expr {$reference_mid - $mean}]]

# one line per port, on its worst hold path; data is the delay from the reference's early arrival to the D pin
set columns {port buffer_cell hold_cells registers capture_register ext buffer after_buffer data reference capture offset derate hold uncertainty crpr slack}
puts [join $columns "\t"]
set missing 0
foreach port $ports {
  set name [get_full_name $port]
  lassign [port_fanout [$block findBTerm $name]] buffer hold_cells registers
  set buffer_name [expr {$buffer eq "" ? "" : [$buffer getName]}]
  set buffer_cell [expr {$buffer eq "" ? "none" : [regsub {_ASAP7_75t} [[$buffer getMaster] getName] {}]}]

  set worst ""
  foreach path_end [find_timing_paths -from $port -path_delay min -scenes $scene -group_path_count 100 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts "$name\tno hold path"
    incr missing
    continue
  }

  # data path split at the port and at the port buffer
  set arrivals [dict create]
  foreach point [$worst points] {
    dict set arrivals [get_full_name [$point pin]] [ps [$point arrival]]
  }
  set at_port [dict get $arrivals $name]
  set external [expr {$at_port - $reference_early}]
  set through_buffer 0.0
  if {[dict exists $arrivals $buffer_name/A] && [dict exists $arrivals $buffer_name/Y]} {
    set through_buffer [expr {[dict get $arrivals $buffer_name/Y] - [dict get $arrivals $buffer_name/A]}]
  }
  set data [expr {[ps [$worst data_arrival_time]] - $reference_early}]
  set after_buffer [expr {$data - $external - $through_buffer}]

  # capture clock against the reference, each midway between early and late, and the derate on both
  set clock_pin [[$worst target_clk_path] pin]
  lassign [clock_arrival $clock_pin $scene] capture_early capture_late
  set capture_mid [expr {($capture_early + $capture_late) / 2}]
  set capture_late [ps [$worst target_clk_arrival]]
  set offset [expr {$capture_mid - $reference_mid}]
  set derate [expr {$reference_mid - $reference_early + $capture_late - $capture_mid}]
  set hold [ps [$worst margin]]
  set crpr [ps [$worst check_crpr]]
  set uncertainty [expr {[ps [$worst data_required_time]] - $capture_late - $hold + $crpr}]
  set slack [ps [$worst slack]]
  set register [regsub {\$_.*$} [get_full_name [[$worst path] pin]] {}]
  puts [join [list $name $buffer_cell $hold_cells $registers $register \
    {*}[lmap value [list $external $through_buffer $after_buffer $data $reference_mid $capture_mid $offset $derate $hold $uncertainty $crpr $slack] { format %.2f $value }]] "\t"]
}

# hold cells below every input port, by interface
set interfaces [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set interface [regsub {\[\d+\]$} [$bterm getName] {}]
  lassign [port_fanout $bterm] - hold_cells
  dict incr interfaces $interface $hold_cells
}
set total 0
foreach interface [lsort [dict keys $interfaces]] {
  set count [dict get $interfaces $interface]
  if {$count} {
    puts "interface $interface: $count hold cells"
  }
  incr total $count
}
puts "interface all inputs: $total hold cells"

if {$missing} {
  puts "port_hold_terms: $missing ports without a hold path FAIL"
  exit 1
}
