source /opt/signoff/sdc.tcl

proc port_budget {outside delay patterns} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# clocks, both shifting at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: scan enable on, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# core_clk ports: scan chains 0 to 15, with the functional ports at half the shift period
set core_outside [at_mean_arrival core_clk]
set core_names {disp_* idx_* sdat_* wb_* cmp_* ld0_* ld1_* st_* fill_*}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core_outside 5000 $core_names

# apb_clk ports: scan chain 16, with the apb ports
set apb_outside [at_mean_arrival apb_clk]
port_budget $apb_outside 5000 {apb_p* scan_in[16] scan_out[16]}

# resets are asserted asynchronously; with the synchronizers bypassed the pin reaches every reset, bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# functional crossings between the two clocks stay bounded as in the functional mode
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
