set stage_input 3_place.odb
set stage_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/recover.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# low-threshold clock gates
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} {
    $inst swapMaster [$db findMaster $clock_gate_master]
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped to $clock_gate_master"

# the macro port gates leave the clock while the tree is built, since it would balance the macros to the registers
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_gates $inst
      break
    }
  }
}
foreach gate $macro_gates {
  [$gate findITerm CLK] disconnect
}
puts "cts: [llength $macro_gates] macro port gates held off the tree"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_slew $clock_leaf_slew
set ::clock_tree_built 1
estimate_parasitics -placement

# mean of early and late arrival at the slow corner
proc slow_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene slow -digits 3 [get_pins $pin]
  }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# taps: outputs of the buffers on core_clk ahead of any gate
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  if {[source_of [[$inst findITerm A] getNet] 0] ne "core_clk"} continue
  lappend taps [list $inst [slow_arrival [$inst getName]/Y]]
}

# each macro pin gets a buffer after its gate, since the gate alone gives the pin's load a slow edge
foreach gate $macro_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set name [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName]_[[$iterm getMTerm] getName] _]
      insert_buffer -buffer_cell $macro_pin_buffer -load_pins $pin -buffer_name $name -net_name $name
    }
  }
}

# the latest tap that is still ahead of the target, else the earliest, so that the macros are never late
proc tap_for {target taps} {
  set best ""
  set earliest ""
  foreach tap $taps {
    lassign $tap buffer arrival
    if {$arrival <= $target && ($best eq "" || $arrival > [lindex $best 1])} {
      set best $tap
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest $tap
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  [[lindex $best 0] findITerm Y] getNet
}

# a spine buffer in the middle of the band taps the tree and drives the macro port gates
set x 0
set y 0
foreach gate $macro_gates {
  lassign [$gate getLocation] gate_x gate_y
  set x [expr {$x + $gate_x / double([llength $macro_gates] * $dbu)}]
  set y [expr {$y + $gate_y / double([llength $macro_gates] * $dbu)}]
}
set mean [mean_clock_arrival core_clk slow]
set net [tap_for [expr {$mean - $macro_clock_lead}] $taps]
foreach gate $macro_gates {
  [$gate findITerm CLK] connect $net
}
set spine [insert_buffer -buffer_cell $macro_spine_buffer -load_pins [lmap gate $macro_gates { get_pins [$gate getName]/CLK }] \
  -location [list $x $y] -buffer_name macro_clock_spine -net_name macro_clock_spine]
set spine [$block findInst [get_full_name $spine]]
set macros [lsort -unique [lmap gate $macro_gates { regsub {\.u_(read|write)_gate\.u_icg$} [$gate getName] {} }]]

# the spine moves to the tap that puts the macro pins the wanted margin ahead of the mean, on what the spine side took
set pins {}
foreach macro $macros {
  lappend pins {*}[get_pins -of_objects [get_cells $macro.u_macro] -filter "is_clock == 1"]
}
estimate_parasitics -placement
set offset 0
foreach pin $pins {
  set offset [expr {$offset + [slow_arrival [get_full_name $pin]] / [llength $pins]}]
}
set offset [expr {$offset - [slow_arrival [$spine getName]/A]}]
set input [$spine findITerm A]
$input disconnect
$input connect [tap_for [expr {$mean - $macro_clock_lead - $offset}] $taps]
estimate_parasitics -placement
puts [format "cts: macro clock spine on %s, %.1f ps to the macro pins" [[$input getNet] getName] $offset]
foreach pin $pins {
  set arrival [slow_arrival [get_full_name $pin]]
  puts [format "cts: %s at %.1f ps, %.1f ps ahead of the mean %.1f" [get_full_name $pin] $arrival [expr {$mean - $arrival}] $mean]
}

# scan chains again in the order of the tree, so that neighbours on a chain share most of their clock path
source $::env(FLOW_DIR)/scan_chains.tcl
set members [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    dict set members $inst 1
    dict lappend flops [clock_of $inst] $inst
  }
}
set heads {}
set tails {}
for {set chain 0} {$chain < $core_chains + $apb_chains} {incr chain} {
  lappend heads [chain_head $block $chain]
  lappend tails [chain_tail $block $chain]
}
set shift_buffers {}
dict for {inst -} $members {
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      lappend shift_buffers [$iterm getInst]
    }
  }
}

# each clock's flops cut into its chains in turn, of lengths that differ by one at most
set shift_pin [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set start [list [$shift_pin xMin] [$shift_pin yMin]]
set chain 0
set chain_flops [dict create]
foreach {clock count} [list core_clk $core_chains apb_clk $apb_chains] {
  set here $start
  set order [walk_branch [clock_branch [[$block findBTerm $clock] getNet] $members] here]
  if {[llength $order] != [llength [dict get $flops $clock]]} {
    error "cts: [llength $order] of [llength [dict get $flops $clock]] scan flops on $clock found below its port"
  }
  set total [llength $order]
  for {set part 0} {$part < $count} {incr part} {
    set piece [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    connect_chain [lindex $heads $chain] $piece [lindex $tails $chain]
    dict set chain_flops $chain $piece
    puts "cts: chain $chain on $clock, [llength $piece] flops"
    incr chain
  }
}
puts "cts: [sweep_buffers $shift_buffers] buffers of the old chains removed"

# the scan enable tree follows the new chains
set scan_enable [remove_scan_enable $block]
gather_scan_enable $scan_enable
build_scan_enable $block $scan_enable $chain_flops
estimate_parasitics -placement

write_db $results/4_1_tree.odb

# port budgets against the built tree
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design

# sizes, buffers and logic alone, since a threshold swap costs no area and the repair would leave low-threshold
# cells on paths that have slack; the thresholds follow the slack that this repair leaves
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
recover_threshold [dict keys [low_threshold_cells]] $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
