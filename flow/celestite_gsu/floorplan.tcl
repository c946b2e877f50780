set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set half_width [expr {($core_right - $core_left) / 2}]
set middle [expr {($core_bottom + $core_top) / 2}]

# banks by master, in index order
proc banks_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
set address_banks [banks_of $block fakeregfile_128x64]
set data_banks [banks_of $block fakeregfile_64x64]
if {[llength $address_banks] != 4 || [llength $data_banks] != 4} {
  error "expected four address banks and four data banks"
}

# band across the middle: address banks in the west half, data banks in the east, in facing pairs
# the left macro of a pair is mirrored so that both pin edges face the channel between them
foreach banks [list $address_banks $data_banks] start [list $core_left [expr {$core_left + $half_width}]] {
  set master [[lindex $banks 0] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set pair_width [expr {2 * $width + $macro_channel}]
  set gap [expr {($half_width - 2 * $pair_width) / 3}]
  set y [expr {2.16 * round(($middle - $height / 2) / 2.16)}]
  foreach {left right} $banks pair {0 1} {
    set x [expr {$start + $gap + $pair * ($pair_width + $gap)}]
    set x [expr {0.432 * round($x / 0.432)}]
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
    # the right macro sits 16 nm east of the grid, so that an m5 track passes just outside its pin edge, as one
    # does for the mirrored macro; a via on a track inside the edge meets the address banks' m4 rails,
    # which start 48 nm inside it
    set x [expr {0.432 * round(($x + $width + $macro_channel) / 0.432) + 0.016}]
    place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0
  }
}

# pins by interface
proc ports_like {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  if {![llength $found]} {
    error "no port matches $patterns"
  }
  return $found
}

# a layout that keeps an earlier release's pins takes every signal pin's shape from that release
set kept_pins [file join $::env(BLOCK_DIR) pin_places.tcl]
if {[file exists $kept_pins]} {
  source $kept_pins
  set tech [[ord::get_db] getTech]
  set kept 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $pin_places $name]} {
      error "pin $name has no kept place"
    }
    lassign [dict get $pin_places $name] layer x1 y1 x2 y2
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr kept
  }
  if {$kept != [dict size $pin_places]} {
    error "$kept signal pins placed, [dict size $pin_places] kept"
  }
  puts "floorplan: $kept pins kept from $kept_pins"
} else {
  set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set west_half [format "%.3f-%.3f" 0 [expr {$die_width / 2}]]
  set east_half [format "%.3f-%.3f" [expr {$die_width / 2}] $die_width]
  set fill_span [format "%.3f-%.3f" [expr {0.42 * $die_width}] [expr {0.58 * $die_width}]]
  set south_west [format "%.3f-%.3f" 0 [expr {0.42 * $die_width}]]
  set south_east [format "%.3f-%.3f" [expr {0.58 * $die_width}] $die_width]
  set clock_span [format "%.3f-%.3f" [expr {$die_height / 2 - 3}] [expr {$die_height / 2 + 3}]]

  # north: dispatch and index beats west, store data, writeback and completion east
  set_io_pin_constraint -pin_names [ports_like $block {disp_* idx_*}] -region top:$west_half
  set_io_pin_constraint -pin_names [ports_like $block {sdat_* wb_* cmp_*}] -region top:$east_half

  # south: load pipe 0 west, fill in the middle, load pipe 1 and the store pipe east
  set_io_pin_constraint -pin_names [ports_like $block {ld0_*}] -region bottom:$south_west
  set_io_pin_constraint -pin_names [ports_like $block {fill_*}] -region bottom:$fill_span
  set_io_pin_constraint -pin_names [ports_like $block {ld1_* st_*}] -region bottom:$south_east

  # west: core_clk at the middle, then apb, the other clock, resets and test
  set_io_pin_constraint -pin_names [ports_like $block {core_clk}] -region left:$clock_span
  set_io_pin_constraint -pin_names [ports_like $block {apb_* core_rst_n scan_* test_mode}] -region left:*

  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2
}
