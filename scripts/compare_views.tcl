#!/usr/bin/env tclsh

lassign $argv work limit_ps

proc fail {text} {
  puts "views_timing: $text FAIL"
  exit 1
}

proc read_rows {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  set rows {}
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "port"} {
      dict set rows [lindex $fields 2] [lreplace [lrange $fields 1 end] 1 1]
    }
  }
  close $handle
  if {![dict size $rows]} {
    fail "no ports in $file"
  }
  return $rows
}

if {![string is double -strict $limit_ps] || $limit_ps <= 0} {
  fail "no limit"
}

set failures 0
set worst_difference 0.0
set worst_port ""
puts [format "%-6s %-6s %-11s %-6s %6s  %-24s %10s %10s %10s %10s" \
  corner check interface dir ports "worst port" "block" "credit" "model" "difference"]
foreach {corner check} {slow setup fast hold} {
  set block [read_rows $work/block_$corner.tsv]
  set model [read_rows $work/top_$corner.tsv]
  if {[lsort [dict keys $block]] ne [lsort [dict keys $model]]} {
    fail "$corner: the model's ports differ from the block's"
  }

  # by interface and direction: the block's worst port, and the largest difference over all ports
  set groups {}
  dict for {name fields} $block {
    lassign $fields interface direction own bare
    set through [lindex [dict get $model $name] 2]
    if {$own eq "none" || $through eq "none"} {
      if {$own ne $through} {
        puts "views_timing: $corner $name has slack $own in the block and $through through the model FAIL"
        incr failures
      }
      continue
    }
    set difference [expr {$through - $bare}]
    if {abs($difference) > $limit_ps} {
      incr failures
    }
    if {abs($difference) > abs($worst_difference)} {
      set worst_difference $difference
      set worst_port "$name at $corner"
    }
    set key [list $interface $direction]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create ports 0 own 1e9 name "" through 0 credit 0 difference 0]
    }
    set group [dict get $groups $key]
    dict incr group ports
    if {$own < [dict get $group own]} {
      dict set group own $own
      dict set group name $name
      dict set group through $through
      dict set group credit [expr {$own - $bare}]
    }
    if {abs($difference) > abs([dict get $group difference])} {
      dict set group difference $difference
    }
    dict set groups $key $group
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key interface direction
    set group [dict get $groups $key]
    puts [format "%-6s %-6s %-11s %-6s %6d  %-24s %10.1f %10.1f %10.1f %+10.1f" $corner $check $interface $direction \
      [dict get $group ports] [dict get $group name] [dict get $group own] [dict get $group credit] \
      [dict get $group through] [dict get $group difference]]
  }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "views_timing: largest difference through the models %+.2f ps (%s), limit %g ps, %d ports over %s" \
  $worst_difference $worst_port $limit_ps $failures $verdict]
exit [expr {$failures ? 1 : 0}]
