set eco_prefix eco1_

# setup at SS on sign-off's parasitics: every end gets the 40 ps that sign-off must show, and 1 ps more for the
# difference from sign-off; sizing first, so that few cells are added among the routed wires
set eco_setup_margin 41
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning

# hold at the fast corner, on sign-off's parasitics: every end gets 5 ps, and 1.5 ps more for the difference from
# sign-off that the stage accepts before it changes anything
set eco_hold_margin 6.5
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -hold_missed_only -skip_cell_moves
set_dont_use $hold_cells
