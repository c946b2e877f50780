set stage_input 2_1_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: m1 and m2 rails, m5 and m6 straps, m7 to m9 mesh under the 50 um bump array
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.16

# m8 and m9 at 6.25 um a rail, so that a 16 um bump pad covers two straps of its rail wherever the array falls
# m7 at the same pitch puts a strap of each rail over every macro, whose current otherwise crosses the macro band's m6
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 6.25 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 6.25 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 6.25 -offset 1.5
# core m5 strap pairs in each channel between two facing macros: one at each edge of the channel and one in its
# middle, less those that a regular strap inside the channel stands near (the regular straps stop at the macros'
# halos), so that no rail across the channel is fed from one end
# alone or runs more than about 2 um to a strap; the clock gates and root buffers that gather in a channel draw
# more current than its single regular or middle strap carries over the thin rails
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set strap_width [expr {2 * 0.12 + 0.072}]
set regular_straps {}
for {set x [expr {$core_left + 2.16}]} {$x < $core_right} {set x [expr {$x + 10.8}]} {
  lappend regular_straps $x
}
set macro_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_spans [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {expr {$value / double($dbu)}}]
}
set macro_spans [lsort -real -index 0 $macro_spans]
foreach left [lrange $macro_spans 0 end-1] right [lrange $macro_spans 1 end] {
  lassign $left left_x0 left_x1 left_y0 left_y1
  lassign $right right_x0 right_x1 right_y0 right_y1
  if {$right_y0 >= $left_y1 || $left_y0 >= $right_y1} continue
  set from [expr {$left_x1 + $macro_halo_x}]
  set to [expr {$right_x0 - $macro_halo_x}]
  foreach place [list [expr {$from + 0.216}] [expr {($from + $to - $strap_width) / 2.0}] [expr {$to - 0.216 - $strap_width}]] {
    set offset [expr {round(($place - $core_left) / 0.054) * 0.054}]
    set x [expr {$core_left + $offset}]
    if {$x < $from - 1e-6} {
      set offset [expr {$offset + 0.054}]
    } elseif {$x + $strap_width > $to + 1e-6} {
      set offset [expr {$offset - 0.054}]
    }
    set x [expr {$core_left + $offset}]
    set near ""
    foreach regular $regular_straps {
      if {$regular >= $from && $regular + $strap_width <= $to && abs($regular - $x) < $strap_width + 1.0} {
        set near $regular
      }
    }
    if {$near ne ""} {
      puts [format "pdn: channel between %.3f and %.3f um: regular strap at %.3f um near %.3f um" $from $to $near $x]
      continue
    }
    puts [format "pdn: channel strap at %.3f um between %.3f and %.3f um" $x $from $to]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $offset -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# v6 cuts at the default pitch break the deck's spacing, and v8 cuts the wire rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro band: m4 supply pins run across each macro, so dense m5 straps pick them up, with m6 over them
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# every supply pin on its net, and each net's grid in one piece with the macros on it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}

write_db $results/2_2_pdn.odb
write_def $results/2_2_pdn.def
