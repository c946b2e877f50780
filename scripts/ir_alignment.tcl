set work $::env(IR_WORK)
set pitch 50.0
set pad 16.0
set nets {VDD VSS}

# alignments of the bump array to the core, over one period of the VDD lattice
set alignments {}
foreach y0 {0 10 20 30 40} {
  foreach x0 {0 20 40 60 80} {
    lappend alignments [list $x0 $y0]
  }
}
if {[info exists ::env(IR_ALIGNMENTS)]} {
  set alignments $::env(IR_ALIGNMENTS)
}

# merge the shards, pick the worst alignment and write its sources
if {[info exists ::env(IR_SUMMARY)]} {
  set worst {}
  foreach file [lsort [glob $work/sweep_*.tsv]] {
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      lassign $line x0 y0 net bumps points drop_mv drop_pct
      dict set worst "$x0 $y0" $net $line
    }
    close $stream
  }
  set table [open $work/sweep.tsv w]
  set chosen {}
  set highest -1
  foreach alignment $alignments {
    set row $alignment
    set alignment_worst 0
    set fed 1
    foreach net $nets {
      if {![dict exists $worst $alignment $net]} {
        error "no result for $net at alignment $alignment"
      }
      set line [dict get $worst $alignment $net]
      lappend row [lindex $line 3] [lindex $line 5] [lindex $line 6]
      if {[lindex $line 6] eq "unfed"} {
        set fed 0
      } elseif {[lindex $line 6] > $alignment_worst} {
        set alignment_worst [lindex $line 6]
      }
    }
    puts $table [join $row \t]
    if {$fed && $alignment_worst > $highest} {
      set highest $alignment_worst
      set chosen $alignment
    }
  }
  close $table
  lassign $chosen x0 y0
  file copy -force $work/sources_${x0}_${y0}.toml $work/sources_worst.toml
  puts "worst alignment $chosen: $highest %"
  exit
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# sheet and cut resistances as sign-off takes them for this kit
# the kit states none for m8 and m9, so they take m7's figure
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
foreach {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# load: standard cells share the cell power by area, each macro draws its own figure
# cells without signal pins (taps, fill, decap) draw nothing
set scene [sta::cmd_scene]
set cell_mw $::env(IR_CELL_MW)
set macro_mw $::env(IR_MACRO_MW)
set cells {}
set cell_area 0.0
set loads [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    psm::set_inst_power $inst $scene [expr {$macro_mw * 1e-3}]
    dict set loads [string map {\\ {}} [$inst getName]] macro
    continue
  }
  set signals [lsearch -exact [lmap mterm [$master getMTerms] { $mterm getSigType }] SIGNAL]
  if {$signals < 0} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lappend cells $inst $area
  set cell_area [expr {$cell_area + $area}]
  dict set loads [string map {\\ {}} [$inst getName]] cell
}
foreach {inst area} $cells {
  psm::set_inst_power $inst $scene [expr {$cell_mw * 1e-3 * $area / $cell_area}]
}

# m9 straps and m8/m9 crossings of each net, in um
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $units}]
set die_y [expr {double([$die yMax]) / $units}]
foreach name $nets {
  set net [$block findNet $name]
  set straps {}
  set rows {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set box_um [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]
      lassign $box_um left low right high
      if {$layer eq "M9" && $high - $low > $right - $left} {
        lappend straps [list [expr {($left + $right) / 2}] $low $high [expr {$right - $left}]]
      }
      if {$layer eq "M8" && $right - $left > $high - $low} {
        lappend rows [list [expr {($low + $high) / 2}] $left $right]
      }
    }
  }
  set crossings {}
  foreach strap $straps {
    set ys {}
    foreach row $rows {
      lassign $row y left right
      if {[lindex $strap 0] >= $left && [lindex $strap 0] <= $right} {
        lappend ys $y
      }
    }
    lappend crossings [lsort -real -unique $ys]
  }
  dict set grid $name straps $straps
  dict set grid $name crossings $crossings

  # the solver feeds a net over every pin shape, so the m9 pins become plain wires
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
}

# source points of one net: four along each of its straps under each pad
proc pad_points {name x0 y0} {
  global grid pitch pad core_x core_y die_x die_y
  set half [expr {$pad / 2}]
  set parity [expr {$name eq "VDD" ? 0 : 1}]
  set bumps 0
  set points {}
  for {set i -1} {$i <= int($die_x / $pitch) + 1} {incr i} {
    for {set j -1} {$j <= int($die_y / $pitch) + 1} {incr j} {
      if {(($i + $j) & 1) != $parity} continue
      set x [expr {$core_x + $x0 + $pitch * $i}]
      set y [expr {$core_y + $y0 + $pitch * $j}]
      if {$x + $half <= 0 || $x - $half >= $die_x || $y + $half <= 0 || $y - $half >= $die_y} continue
      set landed 0
      foreach strap [dict get $grid $name straps] {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $half} continue
        set bottom [expr {max($y - $half, $low)}]
        set top [expr {min($y + $half, $high)}]
        if {$top < $bottom} continue
        set landed 1
        for {set k 0} {$k < 4} {incr k} {
          lappend points [list $strap_x [expr {$bottom + ($top - $bottom) * (2 * $k + 1) / 8.0}]]
        }
      }
      incr bumps $landed
    }
  }
  return [list $bumps $points]
}

# a point that covers no node of the solver is stretched along its strap to the nearest crossing,
# as sign-off does, since the solver drops a source with no node under it
proc source_box {name point} {
  global grid units
  lassign $point x y
  set index 0
  foreach strap [dict get $grid $name straps] {
    if {abs([lindex $strap 0] - $x) < 1e-3} break
    incr index
  }
  lassign [lindex [dict get $grid $name straps] $index] strap_x low high width
  set half [expr {$width / 2}]
  set bottom [expr {max($y - $half, $low)}]
  set top [expr {min($y + $half, $high)}]
  set nearest {}
  foreach crossing [lindex [dict get $grid $name crossings] $index] {
    if {$crossing >= $bottom - $half && $crossing <= $top + $half} {
      set nearest {}
      break
    }
    if {$nearest eq "" || abs($crossing - $y) < abs($nearest - $y)} {
      set nearest $crossing
    }
  }
  if {$nearest ne ""} {
    set bottom [expr {min($bottom, $nearest)}]
    set top [expr {max($top, $nearest)}]
  }
  return [lmap value [list [expr {$x - $half}] $bottom [expr {$x + $half}] $top] { expr {round($value * $units)} }]
}

set shard $::env(IR_SHARD)
set shards $::env(IR_SHARDS)
set results [open $work/sweep_$shard.tsv w]
set m9 [$tech findLayer M9]
set index 0
foreach alignment $alignments {
  if {[incr index] % $shards != $shard} continue
  lassign $alignment x0 y0
  set fragment [open $work/sources_${x0}_${y0}.toml w]
  puts $fragment "\[power\]"
  foreach name $nets {
    lassign [pad_points $name $x0 $y0] bumps points
    set coordinates [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }]
    puts $fragment "sources.$name = \[\n  [join $coordinates ",\n  "],\n\]"
    if {$bumps == 0} {
      puts $results [list $x0 $y0 $name 0 0 - unfed]
      flush $results
      continue
    }

    set net [$block findNet $name]
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    foreach point $points {
      odb::dbBox_create $pin $m9 {*}[source_box $name $point]
    }
    $pin setPlacementStatus FIRM
    set stem $work/${name}_${x0}_${y0}
    analyze_power_grid -net $name -voltage_file $stem.voltage.csv
    odb::dbBPin_destroy $pin

    # worst drop over the cells and macros that draw current
    set level [expr {$name eq "VDD" ? $supply : 0.0}]
    set worst [dict create macro {0.0 {}} cell {0.0 {}}]
    set stream [open $stem.voltage.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] inst terminal layer x y volts
      set inst [string map {\\ {}} $inst]
      if {![dict exists $loads $inst]} continue
      set kind [dict get $loads $inst]
      if {abs($volts - $level) > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list [expr {abs($volts - $level)}] [list $inst $x $y]]
      }
    }
    close $stream
    if {![info exists ::env(IR_KEEP)]} {
      file delete $stem.voltage.csv
    }
    lassign [dict get $worst macro] macro_drop macro_inst
    lassign [dict get $worst cell] cell_drop cell_inst
    set drop [expr {max($macro_drop, $cell_drop)}]
    puts $results [list $x0 $y0 $name $bumps [llength $points] [format %.2f [expr {$drop * 1e3}]] \
      [format %.3f [expr {100 * $drop / $supply}]] [format %.3f [expr {100 * $cell_drop / $supply}]] $cell_inst $macro_inst]
    flush $results
  }
  close $fragment
}
close $results
