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
    dict set chain_flops $chain $order
    incr chain
  }
}

# a buffer at the middle of its loads, or at the given place
proc drive_loads {block loads cell name {location {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [[$load getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x / double($dbu * [llength $loads])}]
    set y [expr {$y + $load_y / double($dbu * [llength $loads])}]
  }
  if {[llength $location]} {
    lassign $location x y
  }
  set pins [lmap load $loads { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name]
  $block findInst [get_full_name $buffer]
}

# the enable's loads through buffers and inverters, as {iterm inverted} pairs, and the cells passed on the way
proc enable_fanout {net} {
  set loads {}
  set cells {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set next {}
    foreach pair $front {
      lassign $pair net inverted
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inverter [string match {*INV*} $master]
        if {$inverter || [string match {BUF*} $master]} {
          lappend cells $inst
          lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $inverter}]]
        } else {
          lappend loads [list $iterm $inverted]
        }
      }
    }
    set front $next
  }
  list $loads $cells
}

# the placer buffers the enable for its own timing; the enable pins move back to the port's net, and the
# buffers and inverters that are left without loads go
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [enable_fanout $scan_enable] loads cells
foreach pair $loads {
  lassign $pair iterm inverted
  if {!$inverted && [[$iterm getMTerm] getName] eq "SE" && [$iterm getNet] ne $scan_enable} {
    $iterm disconnect
    $iterm connect $scan_enable
  }
}
set swept 0
foreach inst [lreverse $cells] {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr swept
  }
}
puts "stitch: [llength $cells] placement buffers on the scan enable, $swept removed"

# scan enable tree from the west pin: a leaf for each run of flops along a chain, a buffer for each chain
# at the middle of its leaves, and a root for the chain buffers
set runs {}
set in_runs [dict create]
dict for {chain order} $chain_flops {
  for {set first 0} {$first < [llength $order]} {incr first $scan_enable_leaf_size} {
    set run [lmap inst [lrange $order $first [expr {$first + $scan_enable_leaf_size - 1}]] { $inst findITerm SE }]
    set x 0.0
    set y 0.0
    foreach iterm $run {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x / double([llength $run])}]
      set y [expr {$y + $inst_y / double([llength $run])}]
      dict set in_runs $iterm 1
    }
    lappend runs [list $chain $x $y $run]
  }
}

# other loads, the clock gates' test enables among them, join the nearest run
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isOutputSignal] || [dict exists $in_runs $iterm]} continue
  lassign [[$iterm getInst] getLocation] x y
  set nearest 0
  set best ""
  for {set index 0} {$index < [llength $runs]} {incr index} {
    lassign [lindex $runs $index] chain run_x run_y
    set distance [expr {abs($run_x - $x) + abs($run_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  lset runs $nearest 3 end+1 $iterm
}

set leaves [dict create]
set index 0
foreach run $runs {
  lassign $run chain x y loads
  set leaf [drive_loads $block $loads $scan_enable_leaf_buffer scan_en_leaf_$index]
  dict lappend leaves $chain [$leaf findITerm A]
  incr index
}
set chain_buffers {}
dict for {chain loads} $leaves {
  lappend chain_buffers [[drive_loads $block $loads $scan_enable_chain_buffer scan_en_chain_$chain] findITerm A]
  puts "stitch: scan enable of chain $chain, [llength $loads] leaves"
}
set root [drive_loads $block $chain_buffers $scan_enable_root_buffer scan_en_root]

# the root sits amid the chain buffers, and a buffer beside the pin drives it across the west half
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set west [drive_loads $block [list [$root findITerm A]] $scan_enable_root_buffer scan_en_west \
  [list [expr {$core_left + 1.0}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]]

# later repair would size the tree for area, and buffer its upper nets again
foreach load [concat [list [$west findITerm A] [$root findITerm A]] $chain_buffers] {
  set buffer [$load getInst]
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[string match {scan_en_leaf_*} [[$iterm getInst] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
