# Rows stop 10 um short of every macro, which keeps the pin edges reachable.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 10
