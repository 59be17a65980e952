# Router options beyond OpenROAD's

# Bound the clock tree's skew, which the tree builder would otherwise spend on
# data paths and so take from the port budgets
set clock_tree_options {-max_skew 0.15}

# Keep the lane's own shapes within 3 um of its edges in the abstract. The
# blanket obstruction of the other option covers the pins, and every wire of
# the top into a lane pin then counts as a short.
set abstract_options {-edge_detail 3.0}

# Keep the released cells of an ECO in place while the new logic is
# repaired. The repair otherwise moves neighbours to legalize its buffers,
# dont_touch or not.
set eco_repair_options {-skip_cell_moves -skip_placing_again}
