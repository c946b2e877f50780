source $::env(FLOW_DIR)/scan_chains.tcl

set block [ord::get_db_block]

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    dict lappend flops [clock_of $inst] $inst
  }
}

# chains by location: the flops of a clock are cut into bands by height, one chain a band,
# and each chain runs east along one half of its band and back west along the other, since its ports are on the west edge
set chain 0
foreach {clock count} [list core_clk $core_chains apb_clk $apb_chains] {
  set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [dict get $flops $clock]]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set band 0} {$band < $count} {incr band} {
    set group [lrange $members [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set half [expr {[llength $group] / 2}]
    set by_x {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}}
    set order [concat [lsort -command $by_x [lrange $group 0 [expr {$half - 1}]]] \
                      [lsort -decreasing -command $by_x [lrange $group $half end]]]
    connect_chain [port_net $block "scan_in\[$chain\]"] $order [$block findBTerm "scan_out\[$chain\]"]
    puts "stitch: chain $chain on $clock, [llength $order] flops"
    dict set chain_flops $chain $order
    incr chain
  }
}

# the placer buffers the enable for its own timing, and the tree replaces those buffers
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [gather_scan_enable $scan_enable] cells swept
puts "stitch: $cells placement buffers on the scan enable, $swept removed"
build_scan_enable $block $scan_enable $chain_flops
