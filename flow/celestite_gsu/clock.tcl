# clock wires estimated on m5, whose resistance is far below the platform's clock figure
set_wire_rc -clock -layer M5

# low-threshold clock cells; the wrappers instantiate the regular-threshold gate
set gate_master ICGx2_ASAP7_75t_R
set clock_gate_master ICGx2_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# slew aim at the register clock pins: release 1.2's tree reached 45 ps at most. Left to the libraries' pace, the
# builder aims sharper behind a placement that misses setup (35.7 ps on release 1.3's) and takes larger buffers
set clock_leaf_slew 45

# macro clock pins ahead of the mean register arrival at the slow corner, so that the macros' hold
# is met by skew from their input registers
set macro_clock_lead 75
set macro_spine_buffer BUFx16f_ASAP7_75t_L
set macro_pin_buffer BUFx6f_ASAP7_75t_L

# repair targets after the tree, in ps, from make correlation on the routed layout. Setup: the 40 ps that sign-off
# must show, plus the 3 ps by which the global-route estimate read the near-critical ends faster (first
# percentile of the ends at 40 to 60 ps); the threshold recovery leaves many ends near it. Hold: the
# engineering change's 5 ps, plus the 2 ps by which that estimate read the ends it had repaired faster at most
set setup_margin 43
set hold_margin 7
