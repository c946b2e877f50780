set eco_prefix eco1_

# hold at the fast corner, on sign-off's parasitics: every end gets 5 ps, and 1 ps more for the difference from
# sign-off that the stage accepts before it changes anything
set eco_hold_margin 6
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -hold_missed_only -skip_cell_moves
set_dont_use $hold_cells
