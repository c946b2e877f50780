set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 0.27
set site_width 0.054

# placed logic and the macros
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}

proc mean_location {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / double($dbu * [llength $insts])}]
    set y [expr {$y + $inst_y / double($dbu * [llength $insts])}]
  }
  list $x $y
}

proc distance {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  expr {hypot($to_x - $from_x, $to_y - $from_y)}
}

# registers of an interface: those its inputs reach through buffers and inverters, and those driving its outputs
proc port_registers {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [source_of $net 0]
      if {[string match {*dbInst*} $driver]} {
        lappend found $driver
      }
      continue
    }
    set front [list $net]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend next [[$inst findITerm Y] getNet]
          } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        }
      }
      set front $next
    }
  }
  lsort -unique $found
}

# targets: port registers by interface, the apb_clk registers, and the south mouth of each macro channel
set targets {}
foreach {name patterns} $spare_interfaces {
  set registers [port_registers $block $patterns]
  if {![llength $registers]} {
    error "spares: no port registers found for $name ($patterns)"
  }
  lappend targets $name [mean_location $registers]
}
set apb_registers [lmap inst $cells {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [clock_of $inst] ne "apb_clk"} continue
  set inst
}]
if {![llength $apb_registers]} {
  error "spares: no registers on apb_clk"
}
lappend targets apb_domain [mean_location $apb_registers]

set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set pair 0
foreach {left right} $by_x {
  set x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0 / $dbu}]
  set y [expr {min([[$left getBBox] yMin], [[$right getBBox] yMin]) / double($dbu)}]
  lappend targets pair$pair [list $x $y]
  incr pair
}

# a target that lies near an earlier one shares its island
set islands {}
foreach {name location} $targets {
  set shared ""
  foreach {island place} $islands {
    if {[distance $location $place] < $spare_reach / 2} {
      set shared $island
      break
    }
  }
  if {$shared ne ""} {
    puts "spares: $name shares the island of $shared"
  } else {
    lappend islands $name $location
  }
}

# a layout that keeps an earlier release's spares takes those islands and places from that release in place of the
# islands at the targets; the grid below then gives each bin what its quota asks beyond the islands already in it
set kept_places [file join $::env(BLOCK_DIR) spare_places.tcl]
set kept_islands {}
if {[file exists $kept_places]} {
  source $kept_places
  set islands {}
  foreach name [lsort [dict keys $spare_places]] {
    if {![regexp "^${spare_prefix}(.+)_tielo0\$" $name -> island]} continue
    lappend islands $island [list [expr {[lindex [dict get $spare_places $name] 1] / double($dbu)}] \
      [expr {[lindex [dict get $spare_places $name] 2] / double($dbu)}]]
    lappend kept_islands $island
  }
  puts "spares: [llength $kept_islands] islands kept from $kept_places"
}

# grid: a bin's quota, less the islands already in it, goes to the middle of equal slices of its cells by x
lassign $spare_grid columns rows
set bin_width [expr {[$core dx] / double($columns * $dbu)}]
set bin_height [expr {[$core dy] / double($rows * $dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
proc bin_of {x y grid} {
  lassign $grid left bottom width height columns rows
  list [expr {min($columns - 1, max(0, int(($x - $left) / $width)))}] [expr {min($rows - 1, max(0, int(($y - $bottom) / $height)))}]
}
set grid_shape [list $core_left $core_bottom $bin_width $bin_height $columns $rows]
set bins [dict create]
foreach inst $cells {
  lassign [$inst getLocation] x y
  dict lappend bins [bin_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $grid_shape] $inst
}
set taken [dict create]
foreach {name location} $islands {
  dict incr taken [bin_of {*}$location $grid_shape]
}
set grid 0
foreach island $kept_islands {
  if {[regexp {^grid([0-9]+)$} $island -> index] && $index >= $grid} {
    set grid [expr {$index + 1}]
  }
}
foreach bin [lsort [dict keys $bins]] {
  set members [dict get $bins $bin]
  set quota [expr {round([llength $members] / double($spare_cells_per_island))}]
  if {[dict exists $taken $bin]} {
    set quota [expr {$quota - [dict get $taken $bin]}]
  }
  if {$quota <= 0} continue
  set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
  set slice [expr {int(ceil([llength $members] / double($quota)))}]
  for {set first 0} {$first < [llength $members]} {incr first $slice} {
    lappend islands grid$grid [mean_location [lrange $members $first [expr {$first + $slice - 1}]]]
    incr grid
  }
}

# clear of the macros and their halos, and inside the core
proc clear_of_macros {location macros margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  lassign $location x y
  foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) - $margin}]
    set right [expr {[$box xMax] / double($dbu) + $margin}]
    set bottom [expr {[$box yMin] / double($dbu) - $margin}]
    set top [expr {[$box yMax] / double($dbu) + $margin}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [lsort -real -index 0 [list \
      [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]]
    lassign [lindex $moves 0] - x y
  }
  set x [expr {min(max($x, [$core xMin] / double($dbu) + $margin), [$core xMax] / double($dbu) - $margin)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + $margin), [$core yMax] / double($dbu) - $margin)}]
  list $x $y
}
set margin [expr {max($macro_halo_x, $macro_halo_y) + $spare_island_width / 2}]

# each island in rows of the island width about its place, every input on its tie-low and outputs open;
# the detailed placement legalizes them, unless their places are kept, when it places other cells around them
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set spare_clock [[$block findBTerm $spare_clock_port] getNet]
set spare_cells {}
foreach {name location} $islands {
  lassign [clear_of_macros $location $macros $margin] x y
  set members {}
  foreach {kind cell count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${spare_prefix}${name}_$kind$index]
      if {$inst eq "NULL"} {
        error "spares: cannot create ${spare_prefix}${name}_$kind$index of $cell"
      }
      lappend members $inst
    }
  }
  set tie [$block findInst ${spare_prefix}${name}_tielo0]
  set low [odb::dbNet_create $block ${spare_prefix}${name}_low]
  [$tie findITerm L] connect $low

  set start_x [expr {$x - $spare_island_width / 2}]
  set cursor $start_x
  set row_y [expr {$y - $row_height}]
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        $iterm connect $vdd
      } elseif {$type eq "GROUND"} {
        $iterm connect $vss
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $spare_clock
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$cursor + $width > $start_x + $spare_island_width} {
      set cursor $start_x
      set row_y [expr {$row_y + $row_height}]
    }
    set site_x [expr {$core_left + $site_width * round(($cursor - $core_left) / $site_width)}]
    set site_y [expr {$core_bottom + $row_height * round(($row_y - $core_bottom) / $row_height)}]
    $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }

  # repair must neither size the island's cells nor buffer its tie net; the flop stays free, since the tree
  # builder refuses a dont-touch sink
  foreach inst $members {
    if {![string match {SDF*} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  if {$name in $kept_islands} {
    foreach inst $members {
      set cell_name [$inst getName]
      if {![dict exists $spare_places $cell_name]} {
        error "spares: $cell_name has no kept place"
      }
      lassign [dict get $spare_places $cell_name] cell place_x place_y orient
      if {[[$inst getMaster] getName] ne $cell} {
        error "spares: $cell_name is a [[$inst getMaster] getName], kept as a $cell"
      }
      $inst setOrient [string map {FN MY FS MX S R180 N R0} $orient]
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus FIRM
    }
  }
  lappend spare_cells {*}$members
  puts [format "spares: island %s at %.1f %.1f, %d cells" $name $x $y [llength $members]]
}

if {[llength $kept_islands]} {
  set kept_cells [llength [lmap inst $spare_cells {
    if {![dict exists $spare_places [$inst getName]]} continue
    set inst
  }]]
  if {$kept_cells != [dict size $spare_places]} {
    error "spares: $kept_cells spare cells made in kept places, [dict size $spare_places] kept"
  }
  puts "spares: [llength $kept_islands] islands kept, [expr {[llength $islands] / 2 - [llength $kept_islands]}] added by the grid"
}

# minor revision bits: beside each bit's tie, a tie of the other value, so that a metal-only change can flip the bit
set revision_ties {}
foreach inst [$block getInsts] {
  if {![string match $revision_tie_pattern [$inst getName]] || ![regexp {g_minor\\?\[([0-9]+)} [$inst getName] -> bit]} continue
  set master [[$inst getMaster] getName]
  switch -glob $master {
    TIEHI* { set other [string map {TIEHI TIELO} $master] }
    TIELO* { set other [string map {TIELO TIEHI} $master] }
    default { error "spares: revision tie [$inst getName] is a $master" }
  }
  set spare [odb::dbInst_create $block [$db findMaster $other] ${spare_prefix}revision_$bit]
  if {$spare eq "NULL"} {
    error "spares: cannot create ${spare_prefix}revision_$bit of $other"
  }
  [$spare findITerm VDD] connect $vdd
  [$spare findITerm VSS] connect $vss
  if {[info exists revision_places]} {
    lassign [dict get $revision_places $bit] x y orient spare_x spare_y spare_orient
    $inst setOrient [string map {FN MY FS MX S R180 N R0} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $spare setOrient [string map {FN MY FS MX S R180 N R0} $spare_orient]
    $spare setLocation $spare_x $spare_y
    $spare setPlacementStatus FIRM
  } else {
    lassign [$inst getLocation] x y
    $spare setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $spare setPlacementStatus PLACED
  }
  $spare setDoNotTouch 1
  lappend revision_ties $inst
  lappend spare_cells $spare
  puts "spares: [$spare getName] ($other) beside [$inst getName] ($master)"
}
if {![llength $revision_ties]} {
  error "spares: no revision tie cells ($revision_tie_pattern) in the netlist"
}
if {[llength $revision_ties] != $revision_bits} {
  error "spares: [llength $revision_ties] revision tie cells, expected $revision_bits"
}
puts "spares: [expr {[llength $islands] / 2}] islands and [llength $revision_ties] revision ties, [llength $spare_cells] cells"
