set eco_prefix eco1_

# hold at the fast corner, on sign-off's parasitics: the flow's own extraction read the worst paths up to 5 ps
# better, so hold repair after routing is done again with the flow's margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only -skip_cell_moves
set_dont_use $hold_cells
