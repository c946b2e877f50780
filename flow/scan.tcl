set stage_input 2_2_pdn.odb
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
array set twin $scan_twins

# a synchronizer's first stage samples a register of another clock or an asynchronous reset pin, and stays a plain flop
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists twin($name)]} continue
  set origin [source_of [[$inst findITerm D] getNet] 0]
  if {$origin in {core_rst_n apb_rst_n} || ([string match {*dbInst*} $origin] && [clock_of $origin] ne [clock_of $inst])} {
    lappend kept [$inst getName]
    continue
  }
  # the twins differ in pin count, so each flop is built anew under its own name
  set flop [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  $inst rename ${flop}_plain
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin($name)] $flop]
  foreach pin {D CLK QN} net $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  foreach pin {VDD VSS} {
    [$scan_flop findITerm $pin] connect [$block findNet $pin]
  }
  odb::dbInst_destroy $inst

  # shift input follows the enable until the chains are stitched after global placement
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan twins, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "scan: kept $name"
}

write_db $results/2_3_scan.odb
write_def $results/2_3_scan.def
