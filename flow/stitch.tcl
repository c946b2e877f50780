set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    dict lappend flops [clock_of $inst] $inst
  }
}

# a net for each port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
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
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # the port's tie-low driver goes with its old net
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
      if {!$loads} {
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
      }
    }
    puts "stitch: chain $chain on $clock, [llength $order] flops"
    incr chain
  }
}
