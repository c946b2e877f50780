source $::env(BLOCK_DIR)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict {ok text} {
  upvar failures failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc area_of {master} {
  upvar dbu dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# utilization at the start: netlist cells, taps and macros, without what placement and repair added
set added {rebuffer* split* wire* load_slew* max_cap* max_length* fanout* input* output* clone*}
set start_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set area [area_of [$inst getMaster]]
  set placed_area [expr {$placed_area + $area}]
  set name [$inst getName]
  if {[llength [lmap pattern $added { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
  set start_area [expr {$start_area + $area}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set start [expr {$start_area / $core_area}]
set placed [expr {$placed_area / $core_area}]
verdict [expr {abs($start - $target_utilization) <= 0.01}] \
  [format "start utilization %.3f against %.2f (placed %.3f), core %.2f x %.2f um" \
    $start $target_utilization $placed [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
set aspect [expr {[$core dx] / double([$core dy])}]
verdict [expr {abs($aspect - $core_aspect) <= 0.02}] [format "core aspect %.3f, north and south long" $aspect]

# macros: address banks in the west half and data banks in the east half of a band across the middle,
# each pair facing over its channel, nothing placed within their keep-outs
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 8}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west [expr {$centre_x < $middle_x}]
  if {$master eq "fakeregfile_128x64"} {
    verdict $west "address bank $name in the west half"
  } else {
    verdict [expr {!$west}] "data bank $name in the east half"
  }
  verdict [expr {abs($centre_y - $middle_y) < 2.2 * $dbu}] "macro $name centred on the band"
  verdict [expr {[$inst getOrient] in {R0 MY}}] "macro $name upright ([$inst getOrient])"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name fixed"
}
foreach master {fakeregfile_128x64 fakeregfile_64x64} {
  set row [lsort -integer -index 0 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne $master} continue
    list [[$inst getBBox] xMin] $inst
  }]]
  foreach {left right} $row {
    set left [lindex $left 1]
    set right [lindex $right 1]
    set channel [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / double($dbu)}]
    verdict [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" && abs($channel - $macro_channel) <= 1.0}] \
      [format "pair %s and %s face over a %.2f um channel" [$left getName] [$right getName] $channel]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set outer [$macro getBBox]
    set gap_x [expr {max([$outer xMin] - [$box xMax], [$box xMin] - [$outer xMax])}]
    set gap_y [expr {max([$outer yMin] - [$box yMax], [$box yMin] - [$outer yMax])}]
    if {$gap_x < round($macro_halo_x * $dbu) && $gap_y < round($macro_halo_y * $dbu)} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside the macro keep-outs"

# ports on their edges, north and south by half
set edges {
  disp_* {top west} idx_* {top west} sdat_* {top east} wb_* {top east} cmp_* {top east}
  ld0_* {bottom west} fill_* {bottom any} ld1_* {bottom east} st_* {bottom east}
  apb_* {left any} core_* {left any} scan_* {left any} test_mode {left any}
}
set misplaced {}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern where} $edges {
    if {[string match $pattern $name]} {
      set expected $where
      break
    }
  }
  if {$expected eq ""} {
    lappend misplaced "$name (no interface)"
    continue
  }
  lassign $expected edge half
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      switch $edge {
        top { set on [expr {[$box yMax] == [$die yMax]}] }
        bottom { set on [expr {[$box yMin] == [$die yMin]}] }
        left { set on [expr {[$box xMin] == [$die xMin]}] }
      }
      if {$half eq "west" && $x > $die_middle} { set on 0 }
      if {$half eq "east" && $x < $die_middle} { set on 0 }
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { set on 0 }
      if {!$on} {
        lappend misplaced "$name ($layer)"
      }
    }
  }
}
verdict [expr {![llength $misplaced]}] "ports on their edges and layers, [llength $misplaced] off: [lrange $misplaced 0 9]"

# scan: flops swapped and chained from each scan_in to its scan_out
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {SDFH*} $master]} {
    lappend scan_flops $inst
  } elseif {[string match {DFF*} $master]} {
    incr plain_flops
  }
}
verdict [expr {[llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $plain_flops flops left plain"

# the pins and ports that a net reaches, through the buffers that repair put in
proc reached {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      lappend found {*}[reached [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set chained 0
set chains [expr {$core_chains + $apb_chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ends_at_port 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set ends [reached $net]
    set shift_ins [lmap end $ends {
      if {[string match {*dbITerm*} $end] && [[$end getMTerm] getName] eq "SI"} { set end } else continue
    }]
    if {"scan_out\[$chain\]" in $ends} {
      set ends_at_port 1
    }
    if {[llength $shift_ins] != 1} break
    set net [[[[lindex $shift_ins 0] getInst] findITerm QN] getNet]
    incr length
  }
  verdict $ends_at_port "chain $chain from scan_in to scan_out, $length flops"
  incr chained $length
}
verdict [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops on chains"

# signal wiring on m1 to m7 only
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high
    }
  }
}
verdict [expr {$high == 0}] "$high signal wire shapes above M7"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
