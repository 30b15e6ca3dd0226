# ROWS AROUND THE LANES
# The kit has no tap or end cap cells, so rows under the lanes and their halo
# are only cut.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10
