# Rows stop 40 um short of every macro, which keeps its halo free of cells.
cut_rows -halo_width_x 40 -halo_width_y 40
