# low-threshold data cells by name, so that a later call can find what a repair moved
proc low_threshold_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      dict set cells [$inst getName] 1
    }
  }
  return $cells
}

# the setup uncertainty of the constraints, which the recovery raises by the margin for a while
proc setup_uncertainty {} {
  set channel [open $::env(SDC_FILE)]
  set text [read $channel]
  close $channel
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]} $text -> value]} {
    error "recover: no setup uncertainty for all clocks in $::env(SDC_FILE)"
  }
  return $value
}

proc try_regular {group} {
  foreach entry $group {
    lassign $entry inst twin
    $inst swapMaster $twin
  }
  set tns [sta::total_negative_slack_cmd max]
  set wns [sta::worst_slack_cmd max]
  if {$tns >= $::recover_tns - 1e-16 && $wns >= $::recover_wns - 1e-16} {
    set ::recover_tns $tns
    set ::recover_wns $wns
    incr ::recover_kept [llength $group]
    return 1
  }
  foreach entry $group {
    lassign $entry inst twin master
    $inst swapMaster $master
  }
  if {[llength $group] > 1} {
    set half [expr {[llength $group] / 2}]
    try_regular [lrange $group 0 [expr {$half - 1}]]
    try_regular [lrange $group $half end]
  }
  return 0
}

# low-threshold cells go back to their regular-threshold twins wherever no end falls below the repair margin and no
# end already below it loses time. The margin is added to the setup uncertainty meanwhile, so that the timer's total
# and worst negative slack judge each try. Cells are tried from the most slack down, in groups where slack is ample
# and one by one near the margin, and a group that fails is split until its culprits are found. Clock cells and
# cells under dont_touch stay as they are.
proc recover_threshold {names margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set candidates {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_L [$master getName]]} continue
    set twin [$db findMaster [regsub {_L$} [$master getName] _R]]
    if {$twin eq "NULL"} continue
    set slack ""
    set clocked 0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set clocked 1
      }
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
    }
    if {$clocked || $slack eq "" || $slack < $margin + 1.0} continue
    lappend candidates [list $inst $twin $master $slack]
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]

  set uncertainty [setup_uncertainty]
  set before [sta::worst_slack_cmd max]
  set_clock_uncertainty -setup [expr {$uncertainty + $margin}] [all_clocks]
  set ::recover_tns [sta::total_negative_slack_cmd max]
  set ::recover_wns [sta::worst_slack_cmd max]
  if {abs(($before - $::recover_wns) * 1e12 - $margin) > 0.01} {
    error "recover: the margin moved the worst slack by [expr {($before - $::recover_wns) * 1e12}] ps, not $margin"
  }

  set ::recover_kept 0
  set group {}
  set size 0
  foreach candidate $candidates {
    set spare [expr {[lindex $candidate 3] - $margin}]
    set wanted [expr {$spare >= 100 ? 32 : $spare >= 30 ? 8 : 1}]
    if {[llength $group] && ($wanted != $size || [llength $group] >= $size)} {
      try_regular $group
      set group {}
    }
    set size $wanted
    lappend group $candidate
  }
  if {[llength $group]} {
    try_regular $group
  }

  set_clock_uncertainty -setup $uncertainty [all_clocks]
  puts "recover: $::recover_kept of [llength $candidates] low-threshold cells with slack to $margin ps moved to the regular threshold"
}
