# clocks at the top's ports, and the neighbours' registers on the same clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [get_clocks {core_clk apb_clk}]
create_clock -name core_neighbour -period 1250
create_clock -name apb_neighbour -period 10000

# a virtual clock's latency without -source is dropped once clocks are propagated
foreach {clock neighbour} {core_clk core_neighbour apb_clk apb_neighbour} {
  lassign [dict get $neighbour_latency $clock] early late
  set_clock_latency -source -early $early [get_clocks $neighbour]
  set_clock_latency -source -late $late [get_clocks $neighbour]
}
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation, on the model's delay arcs too; its setup and hold arcs already carry the block's own
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

proc neighbour_budget {clock delay patterns} {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max $delay $inputs
    set_input_delay -clock $clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max $delay $outputs
    set_output_delay -clock $clock -min 0 $outputs
  }
}

# dispatch and register file
neighbour_budget core_neighbour 500 {disp_* idx_* sdat_* wb_* cmp_*}

# load pipes, store pipe and fill
neighbour_budget core_neighbour 560 {ld0_* ld1_* st_* fill_*}

# scan chains 0 to 15 and the test inputs, free as in the block's flow constraints
set chain_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
neighbour_budget core_neighbour 625 [concat $chain_ports scan_en test_mode]
set_max_delay 10000 -from [get_ports {scan_en test_mode}]

# apb
neighbour_budget apb_neighbour 5000 {apb_p* scan_in[16] scan_out[16]}

# resets, bounded as in the block
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
