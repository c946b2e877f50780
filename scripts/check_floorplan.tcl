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

proc conclude {} {
  upvar #0 failures failures
  if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

proc mean_location {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $insts]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $insts]}]
  }
  list $x $y
}

proc distance {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  expr {hypot($to_x - $from_x, $to_y - $from_y)}
}

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# the instance driving a net, through buffers, inverters and delay cells, and through clock gates if asked
proc driver_of {net through_gates} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$through_gates && [string match {ICG*} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return $driver
    }
  }
  return ""
}

# spare cells: every island of the whole mix, compact, fixed, inputs on its own tie and outputs open,
# one island near each target, and a tie of the other value beside each revision tie
set kinds [dict create]
foreach {kind cell count} $spare_mix {
  dict set kinds $kind [list $cell $count]
}
set islands [dict create]
set revision_spares [dict create]
set strays {}
set placed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr placed_cells
  }
  if {![string match $spare_prefix* $name]} continue
  if {[regexp "^${spare_prefix}revision_(\[0-9\]+)\$" $name -> bit]} {
    dict set revision_spares $bit $inst
  } elseif {[regexp "^${spare_prefix}(.+)_([join [dict keys $kinds] |])(\[0-9\]+)\$" $name -> island kind index]} {
    dict lappend islands $island [list $kind $inst]
  } else {
    lappend strays $name
  }
}
set spare_count [expr {[dict size $revision_spares] + [llength $strays]}]
set spare_area 0.0
dict for {bit inst} $revision_spares {
  set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
}
foreach island [dict keys $islands] {
  foreach pair [dict get $islands $island] {
    set spare_area [expr {$spare_area + [area_of [[lindex $pair 1] getMaster]]}]
    incr spare_count
  }
}
set share [expr {100.0 * $spare_count / max(1, $placed_cells)}]
verdict [expr {$share >= 0.8 && $share <= 1.2 && ![llength $strays]}] \
  [format "%d spare cells in %d islands and %d revision ties, %.2f%% of %d placed cells, %.1f um2, %d unnamed" \
    $spare_count [dict size $islands] [dict size $revision_spares] $share $placed_cells $spare_area [llength $strays]]

# mix and shape of each island
set island_places [dict create]
set short_mix {}
set spread {}
dict for {island members} $islands {
  set found [dict create]
  foreach pair $members {
    lassign $pair kind inst
    set cell [[$inst getMaster] getName]
    dict incr found "$kind $cell"
  }
  foreach kind [dict keys $kinds] {
    lassign [dict get $kinds $kind] cell count
    set have [expr {[dict exists $found "$kind $cell"] ? [dict get $found "$kind $cell"] : 0}]
    if {$have != $count || [dict size $found] != [dict size $kinds]} {
      lappend short_mix "$island ($kind $have of $count)"
      break
    }
  }
  set insts [lmap pair $members { lindex $pair 1 }]
  set centre [mean_location $insts]
  dict set island_places $island $centre
  foreach inst $insts {
    if {[distance $centre [mean_location [list $inst]]] > $spare_island_width} {
      lappend spread "[$inst getName] [format %.1f [distance $centre [mean_location [list $inst]]]] um from its island"
    }
  }
}
verdict [expr {![llength $short_mix]}] "[dict size $islands] islands of the whole mix, [llength $short_mix] not: [lrange $short_mix 0 4]"
verdict [expr {![llength $spread]}] "every spare within $spare_island_width um of its island's middle, [llength $spread] not: [lrange $spread 0 2]"

# fixed, tied and open, and the flops on the core clock through its tree
set loose {}
set untied {}
set loaded {}
dict for {island members} $islands {
  set tie_net [$block findNet ${spare_prefix}${island}_low]
  foreach pair $members {
    lassign $pair kind inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend loose [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {$net eq "NULL" || [driver_of $net 0] ne $spare_clock_port} {
          lappend untied $pin
        }
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || $net ne $tie_net} {
          lappend untied $pin
        }
        continue
      }
      if {$net eq "NULL"} continue
      if {$kind eq "tielo" && $net eq $tie_net} {
        foreach other [$net getITerms] {
          if {![string match ${spare_prefix}${island}_* [[$other getInst] getName]]} {
            lappend loaded "$pin drives [[$other getInst] getName]"
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend loaded "$pin drives a port"
        }
      } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        lappend loaded $pin
      }
    }
  }
}
dict for {bit inst} $revision_spares {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        lappend loaded "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr {![llength $loose]}] "every spare fixed, [llength $loose] not: [lrange $loose 0 4]"
verdict [expr {![llength $untied]}] "every spare input on its island's tie-low and every flop clock on $spare_clock_port, [llength $untied] not: [lrange $untied 0 4]"
verdict [expr {![llength $loaded]}] "every spare output open, ties within their island, [llength $loaded] not: [lrange $loaded 0 4]"

# targets: the port registers of each interface, the apb_clk registers and the south mouth of each macro channel;
# islands kept from an earlier release stay where that release's registers were, so their reach is only reported
set spares_kept [file exists [file join $::env(BLOCK_DIR) spare_places.tcl]]
set targets {}
foreach {name patterns} $spare_interfaces {
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![llength [lmap pattern $patterns { if {[string match $pattern [$bterm getName]]} { set pattern } else continue }]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [driver_of $net 0]
      if {[string match {*dbInst*} $driver] && [is_register $driver]} {
        lappend registers $driver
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
          if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend next [[$inst findITerm Y] getNet]
          } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend registers $inst
          }
        }
      }
      set front $next
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers]} {
    lappend targets "$name port registers ([llength $registers])" [mean_location $registers]
  } else {
    lappend targets "$name port registers (none found)" {}
  }
}
set apb_registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![string match $spare_prefix* [$inst getName]] && [driver_of [[$inst findITerm CLK] getNet] 1] eq "apb_clk"} {
    lappend apb_registers $inst
  }
}
lappend targets "apb_clk registers ([llength $apb_registers])" [expr {[llength $apb_registers] ? [mean_location $apb_registers] : {}}]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]]
foreach {left right} $macros {
  set x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0 / $dbu}]
  set y [expr {min([[$left getBBox] yMin], [[$right getBBox] yMin]) / double($dbu)}]
  lappend targets "channel of [$left getName] and [$right getName]" [list $x $y]
}
foreach {target location} $targets {
  set nearest ""
  set best ""
  dict for {island place} $island_places {
    if {![llength $location]} break
    if {$best eq "" || [distance $location $place] < $best} {
      set best [distance $location $place]
      set nearest $island
    }
  }
  set reach [expr {$best eq "" ? "no island for $target" : [format "island %s %.1f um from the %s" $nearest $best $target]}]
  if {$spares_kept && $best ne ""} {
    puts "reach: $reach, the island kept from an earlier release"
  } else {
    verdict [expr {$best ne "" && $best <= $spare_reach}] $reach
  }
}

# kept islands: every cell of the kept places present, as that cell, where it was
if {$spares_kept} {
  source [file join $::env(BLOCK_DIR) spare_places.tcl]
  set astray {}
  dict for {name place} $spare_places {
    lassign $place cell x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend astray "$name missing"
    } elseif {[[$inst getMaster] getName] ne $cell || [$inst getLocation] ne [list $x $y]} {
      lappend astray "$name [[$inst getMaster] getName] at [$inst getLocation]"
    }
  }
  verdict [expr {![llength $astray]}] \
    "[dict size $spare_places] kept island cells in their kept places, [llength $astray] not: [lrange $astray 0 2]"
}

# revision ties
set revision_ties [dict create]
foreach inst [$block getInsts] {
  if {[string match $revision_tie_pattern [$inst getName]] && [regexp {g_minor\\?\[([0-9]+)} [$inst getName] -> bit]} {
    dict set revision_ties $bit $inst
  }
}
verdict [expr {[dict size $revision_ties] == $revision_bits}] \
  "[dict size $revision_ties] revision tie cells, $revision_bits expected"
dict for {bit tie} $revision_ties {
  set master [[$tie getMaster] getName]
  set other [string map {TIEHI TIELO TIELO TIEHI} $master]
  if {![dict exists $revision_spares $bit]} {
    verdict 0 "revision bit $bit ($master) has no ${spare_prefix}revision_$bit"
    continue
  }
  set spare [dict get $revision_spares $bit]
  set gap [distance [mean_location [list $tie]] [mean_location [list $spare]]]
  verdict [expr {[[$spare getMaster] getName] eq $other && $gap <= $spare_revision_reach && [$tie getPlacementStatus] in {FIRM LOCKED COVER}}] \
    [format "revision bit %s: %s, %s %.2f um beside it, tie %s" $bit $master [[$spare getMaster] getName] $gap [$tie getPlacementStatus]]
}

# on the final layout only the spares are judged, each against its place, cell and orientation after placement
if {[info exists ::env(CHECK_PLACED_DEF)]} {
  set handle [open $::env(CHECK_PLACED_DEF)]
  set placed [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp "^\\s*-\\s+(${spare_prefix}\\S+)\\s+(\\S+)\\s+\\+\\s+\\w+\\s+\\(\\s*(-?\[0-9\]+)\\s+(-?\[0-9\]+)\\s*\\)\\s+(\\w+)" $line -> name cell x y orient]} {
      dict set placed $name [list $cell $x $y [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90} $orient]]
    }
  }
  close $handle
  # against an earlier release's layout, a revision spare may be the tie of the other value where the logic's
  # revision bit changed; the revision check above judges its value. Islands that the earlier layout has no cell of
  # are new with this layout, which placement made and the check against it judges; a cell added to an island
  # of the earlier layout fails
  set other_release [info exists ::env(CHECK_EARLIER_RELEASE)]
  set island_pattern "^${spare_prefix}(.+)_([join [dict keys $kinds] |])(\[0-9\]+)\$"
  set earlier_islands [dict create]
  foreach name [dict keys $placed] {
    if {[regexp $island_pattern $name -> island]} {
      dict set earlier_islands $island 1
    }
  }
  set changed {}
  set flipped {}
  set new_islands [dict create]
  set present 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} continue
    incr present
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed $name]} {
      if {$other_release && [regexp $island_pattern $name -> island] && ![dict exists $earlier_islands $island]} {
        dict lappend new_islands $island $name
      } else {
        lappend changed "$name added"
      }
    } elseif {$now eq [dict get $placed $name]} {
      continue
    } elseif {$other_release && [regexp "^${spare_prefix}revision_" $name] && [lrange $now 1 end] eq [lrange [dict get $placed $name] 1 end]} {
      lappend flipped $name
    } else {
      lappend changed "$name [dict get $placed $name] became $now"
    }
  }
  set new_cells [llength [concat {*}[dict values $new_islands]]]
  verdict [expr {[dict size $placed] > 0 && $present - $new_cells == [dict size $placed] && ![llength $changed]}] \
    "[dict size $placed] spares placed, $present final, [llength $changed] moved, resized or added: [lrange $changed 0 2]"
  if {$other_release} {
    puts "check_floorplan: [llength $flipped] revision spares in place with the other value: $flipped"
    puts "check_floorplan: $new_cells spares in [dict size $new_islands] islands that the earlier layout has no cell of: [lsort [dict keys $new_islands]]"
  }
  conclude
}

# utilization at the start: netlist cells, taps and macros, without what placement and repair added
set added [list rebuffer* split* wire* load_slew* max_cap* max_length* fanout* input* output* clone* $spare_prefix*]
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
lassign $utilization_band below above
verdict [expr {$start >= $target_utilization - $below && $start <= $target_utilization + $above}] \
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

# scan: flops swapped and chained from each scan_in to its scan_out; spare flops stay off the chains
set scan_flops {}
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_flops [string match {SDFH*} $master]
  } elseif {[string match {SDFH*} $master]} {
    lappend scan_flops $inst
  } elseif {[string match {DFF*} $master]} {
    incr plain_flops
  }
}
verdict [expr {[llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $plain_flops flops left plain, $spare_flops spare flops off the chains"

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

conclude
