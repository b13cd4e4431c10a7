# ----------------------------------------------------------------------------
# rows.tcl  Placement rows cut round the macros, without taps
# ----------------------------------------------------------------------------
# The kit's cells carry their own well ties, so rows get no tap or end cap.
# The cut keeps each macro's halo free of cells, and row pieces too short for
# a flip-flop and its neighbours are dropped.

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 20
