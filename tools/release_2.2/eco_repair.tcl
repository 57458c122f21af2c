# FUNCTIONAL ECO REPAIR
# These options are the router's own, and OpenROAD's repair_timing refuses them. The released cells
# keep their places (-skip_cell_moves, -skip_placing_again), and hold is repaired only at the ends
# that miss it, each aimed 10 ps past the margin (-hold_missed_only, -hold_beyond).
proc repair_eco_timing {setup_margin} {
  repair_timing -setup -skip_gate_cloning -skip_cell_moves -skip_placing_again -setup_margin $setup_margin
  repair_timing -hold -hold_margin 0 -hold_missed_only -hold_beyond 10 -skip_cell_moves
}
