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

# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# sign-off's functional mode holds the test inputs; the flow leaves them free so that shift paths get hold repair too,
# and bounds them to one shift period, since they change only between shift cycles of 10 ns
set held [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "func"}]
if {$held} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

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

# core_clk ports
set core_outside [at_mean_arrival core_clk]

# dispatch and register file
port_budget $core_outside 500 {disp_* idx_* sdat_* wb_* cmp_*}

# load pipes, store pipe and fill
port_budget $core_outside 560 {ld0_* ld1_* st_* fill_*}

# scan chains 0 to 15, and the test inputs
set chain_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core_outside 625 [concat $chain_ports scan_en test_mode]

# test inputs, free in the flow only
if {!$held} {
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# apb_clk ports
set apb_outside [at_mean_arrival apb_clk]
port_budget $apb_outside 5000 {apb_p*}

# scan chain 16
port_budget $apb_outside 5000 {scan_in[16] scan_out[16]}

# resets are asserted asynchronously, so each is bounded to a period of its own domain instead of timed to a clock
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# the apb bridge crosses by four-phase handshake through synchronizers, so each direction is bounded to one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
