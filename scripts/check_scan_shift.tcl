#!/usr/bin/env tclsh

lassign $argv netlist header
if {$netlist eq "" || $header eq ""} {
  puts "scan_chains: usage: check_scan_shift.tcl NETLIST CHAINS_SVH"
  exit 2
}
if {![file readable $netlist]} {
  puts "scan_chains: cannot read $netlist FAIL"
  exit 1
}

set core_chains 16
set apb_chains 1
set spare_prefix spare_
set faults 0

proc fault {text} {
  global faults
  puts "scan_chains: $text"
  incr faults
}

proc plain_name {name} {
  string trim [string trimleft [string trim $name] \\]
}

# instances and assigns of the flat netlist
set handle [open $netlist]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
set body_start [string first ";" $text [string first "module " $text]]
set body_end [string last "endmodule" $text]
if {$body_start < 0 || $body_end < 0} {
  puts "scan_chains: no module in $netlist FAIL"
  exit 1
}

array set master {}
array set pins {}
array set driver {}
array set alias {}
set statements 0
foreach statement [split [string range $text $body_start+1 $body_end-1] ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} continue
  incr statements
  if {[regexp {^(input|output|inout|wire|supply0|supply1)\s} $statement]} continue
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    set alias([plain_name $left]) [plain_name $right]
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell name connections]} {
    fault "unparsed statement: [string range $statement 0 80]"
    continue
  }
  set name [plain_name $name]
  set master($name) $cell
  set connected {}
  foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^(),]*?)\s*\)} $connections] {
    dict set connected $pin [plain_name $net]
  }
  set pins($name) $connected

  # outputs that a chain or a clock may pass through
  set output ""
  if {[string match {SDF*} $cell] || [string match {DFF*} $cell]} {
    set output [expr {[dict exists $connected QN] ? "QN" : "Q"}]
  } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $cell]} {
    set output [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]
  }
  if {$output ne "" && [dict exists $connected $output]} {
    set driver([dict get $connected $output]) $name
  }
}

proc resolve {net} {
  global alias
  set seen 0
  while {[info exists alias($net)] && [incr seen] < 100} {
    set net $alias($net)
  }
  return $net
}

# the clock port above a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global driver master pins
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [resolve $net]
    if {$net in {core_clk apb_clk}} {
      return $net
    }
    if {![info exists driver($net)]} {
      return "?"
    }
    set inst $driver($net)
    set pin [expr {[string match ICG* $master($inst)] ? "CLK" : "A"}]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master($inst)] || ![dict exists $pins($inst) $pin]} {
      return "?"
    }
    set net [dict get $pins($inst) $pin]
  }
  return "?"
}

proc input_of {inst pin} {
  global pins
  if {![dict exists $pins($inst) $pin]} {
    return "(open $pin of $inst)"
  }
  resolve [dict get $pins($inst) $pin]
}

set scan_flops {}
set spare_flops {}
foreach inst [lsort [array names master]] {
  if {![string match {SDF*} $master($inst)]} continue
  if {[string match $spare_prefix* $inst]} {
    lappend spare_flops $inst
  } else {
    lappend scan_flops $inst
  }
}
array set on_chain {}
set lengths {}
set inversions {}
set on_apb {}

# each chain back from its scan_out, so a flop that branches off a chain counts as on no chain
for {set chain 0} {$chain < $core_chains + $apb_chains} {incr chain} {
  set clock [expr {$chain < $core_chains ? "core_clk" : "apb_clk"}]
  set start "scan_in\[$chain\]"
  set net [resolve "scan_out\[$chain\]"]
  set order {}
  set parity 0
  set broken ""
  set clocks {}
  set steps 0
  while {$net ne $start} {
    if {[incr steps] > [array size master]} {
      set broken "loops"
      break
    }
    if {[string match {scan_in\[*\]} $net]} {
      set broken "starts at $net"
      break
    }
    if {![info exists driver($net)]} {
      set broken "net $net after [llength $order] flops has no scan flop, buffer or inverter driving it"
      break
    }
    set inst $driver($net)
    set cell $master($inst)
    if {[string match {SDF*} $cell]} {
      if {[info exists on_chain($inst)]} {
        set broken "meets $inst twice or on chain $on_chain($inst) too"
        break
      }
      set on_chain($inst) $chain
      lappend order $inst
      dict incr clocks [clock_root [input_of $inst CLK]]
      if {[dict exists $pins($inst) QN] && [dict get $pins($inst) QN] eq $net} {
        set parity [expr {!$parity}]
      }
      set net [input_of $inst SI]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [input_of $inst A]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      set parity [expr {!$parity}]
      set net [input_of $inst A]
    } else {
      set broken "net $net after [llength $order] flops is driven by $cell $inst"
      break
    }
  }
  if {$broken ne ""} {
    fault "chain $chain broken: $broken"
  } elseif {![llength $order]} {
    fault "chain $chain holds no flop"
  }
  dict for {root count} $clocks {
    if {$root ne $clock} {
      fault "chain $chain on $clock holds $count flops clocked from $root"
    }
  }
  puts [format "scan_chains: chain %2d on %s, %d flops, output %s" $chain $clock [llength $order] \
    [expr {$parity ? "inverted" : "true"}]]
  lappend lengths [llength $order]
  lappend inversions $parity
  lappend on_apb [expr {$clock eq "apb_clk"}]
}

set off_chain [lmap inst $scan_flops { if {[info exists on_chain($inst)]} continue; set inst }]
if {[llength $off_chain]} {
  fault "[llength $off_chain] of [llength $scan_flops] scan flops on no chain, first [lindex $off_chain 0]"
}

# spare flops stay off the chains, each with its data, shift input and shift enable on one tie net, clocked by core_clk
foreach inst $spare_flops {
  if {[info exists on_chain($inst)]} {
    fault "spare flop $inst on chain $on_chain($inst)"
  }
  set ties [lsort -unique [lmap pin {D SI SE} { input_of $inst $pin }]]
  if {[llength $ties] != 1 || ![string match $spare_prefix* [lindex $ties 0]]} {
    fault "spare flop $inst not held by its tie net: [lmap pin {D SI SE} { list $pin [input_of $inst $pin] }]"
  }
  if {[clock_root [dict get $pins($inst) CLK]] ne "core_clk"} {
    fault "spare flop $inst not clocked by core_clk"
  }
}

set handle [open $header w]
puts $handle "localparam int CHAINS = [llength $lengths];"
puts $handle "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
puts $handle "localparam bit CHAIN_ON_APB \[CHAINS\] = '{[join $on_apb {, }]};"
close $handle

set total [tcl::mathop::+ {*}$lengths]
if {$faults} {
  puts "scan_chains: $faults faults in [llength $lengths] chains of $total flops FAIL"
  exit 1
}
puts "scan_chains: [llength $spare_flops] spare flops off the chains, on their tie nets and core_clk"
puts "scan_chains: [llength $lengths] chains, $total of [llength $scan_flops] scan flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] PASS"
