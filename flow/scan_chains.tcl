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

# one chain: the first shift input on the head net, each flop's QN on the next shift input, and the last QN on
# the tail, a port or the input of its buffer
proc connect_chain {head order tail} {
  set previous $head
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # an unstitched port's tie-low driver goes with its old net, and a flop's QN net always stays
  set old [$tail getNet]
  $tail disconnect
  $tail connect $previous
  if {$old eq "NULL" || [llength [$old getBTerms]]} return
  set drivers {}
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal] || [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $old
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

# every SE pin behind buffers without an inversion moves back to the enable's net, and the buffers and
# inverters left without loads go
proc gather_scan_enable {scan_enable} {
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
  list [llength $cells] $swept
}

# scan enable tree from the west pin: a leaf for each run of flops along a chain, a buffer for each chain
# at the middle of its leaves, and a root for the chain buffers
proc build_scan_enable {block scan_enable chain_flops} {
  global scan_enable_leaf_size scan_enable_leaf_buffer scan_enable_chain_buffer scan_enable_root_buffer
  set dbu [$block getDbUnitsPerMicron]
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
    puts "scan enable: chain $chain, [llength $loads] leaves"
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
}

# the tree taken down: its loads back on the net that drives it, its cells and nets removed
proc remove_scan_enable {block} {
  set tree {}
  foreach inst [$block getInsts] {
    if {[string match {scan_en_*} [$inst getName]]} {
      lappend tree $inst
    }
    if {[string match {scan_en_west*} [$inst getName]]} {
      set source [[$inst findITerm A] getNet]
    }
  }
  foreach inst $tree {
    $inst setDoNotTouch 0
    set net [[$inst findITerm Y] getNet]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match {scan_en_*} [[$iterm getInst] getName]]} continue
      $iterm disconnect
      $iterm connect $source
    }
  }
  set nets [lmap inst $tree { [$inst findITerm Y] getNet }]
  foreach inst $tree {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  puts "scan enable: [llength $tree] tree buffers removed"
  return $source
}

# the net that a chain's first shift input hangs on, behind the port's buffer
proc chain_head {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step < 10} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "scan_in\[$chain\] reaches no shift input"
}

# the port, or the input of the port's buffer, that a chain's last QN drives
proc chain_tail {block chain} {
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  for {set step 0} {$step < 10} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match {SDF*} $master]} {
      return $tail
    }
    if {![string match {BUF*} $master]} break
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  error "scan_out\[$chain\] is driven by no scan flop"
}

# the chain flops below a clock net, through buffers and clock gates, as {x y leaf count branches}: the flops on
# the net itself and the branches below it, with the mean location and the number of all flops below
proc clock_branch {net members} {
  set leaf {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $members $inst]} {
      if {$pin eq "CLK"} {
        lappend leaf $inst
      }
      continue
    }
    if {$pin eq "A" && [regexp {^(BUF|INV)} $master]} {
      set branch [clock_branch [[$inst findITerm Y] getNet] $members]
    } elseif {$pin eq "CLK" && [string match {ICG*} $master]} {
      set branch [clock_branch [[$inst findITerm GCLK] getNet] $members]
    } else {
      continue
    }
    if {[lindex $branch 3]} {
      lappend branches $branch
    }
  }

  set x 0.0
  set y 0.0
  set count [llength $leaf]
  foreach inst $leaf {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  foreach branch $branches {
    lassign $branch branch_x branch_y - branch_count
    set x [expr {$x + $branch_x * $branch_count}]
    set y [expr {$y + $branch_y * $branch_count}]
    incr count $branch_count
  }
  if {$count} {
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
  }
  list $x $y $leaf $count $branches
}

# the index of the item nearest to a place, with each item's location at the given offset
proc nearest_of {items here offset} {
  lassign $here x y
  set nearest 0
  set best ""
  for {set index 0} {$index < [llength $items]} {incr index} {
    lassign [lrange [lindex $items $index] $offset end] item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  return $nearest
}

# a branch's flops in chain order: those on its own net by a walk to the nearest, then each branch below in turn,
# the one whose flops lie nearest on average first, with here_name naming the caller's place of the last flop
proc walk_branch {branch here_name} {
  upvar $here_name here
  lassign $branch - - leaf - branches
  set order {}
  set left [lmap inst $leaf { list $inst {*}[$inst getLocation] }]
  while {[llength $left]} {
    set nearest [nearest_of $left $here 1]
    lassign [lindex $left $nearest] inst x y
    lappend order $inst
    set here [list $x $y]
    set left [lreplace $left $nearest $nearest]
  }
  while {[llength $branches]} {
    set nearest [nearest_of $branches $here 0]
    lappend order {*}[walk_branch [lindex $branches $nearest] here]
    set branches [lreplace $branches $nearest $nearest]
  }
  return $order
}

# buffers that drove only shift inputs, left without loads, and the buffers before them
proc sweep_buffers {cells} {
  set swept 0
  while {[llength $cells]} {
    set next {}
    foreach inst [lsort -unique $cells] {
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getITerms]] != 1 || [llength [$output getBTerms]]} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr swept
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [$iterm getInst]
        }
      }
    }
    set cells $next
  }
  return $swept
}
