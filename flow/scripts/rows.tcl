# Rows stop short of every macro by ROW_HALO_X and ROW_HALO_Y um, which keeps halos and channels free of
# cells.
cut_rows -halo_width_x $::env(ROW_HALO_X) -halo_width_y $::env(ROW_HALO_Y)
