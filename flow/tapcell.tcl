# halos, deeper across the macros' long edges, where their pins are
cut_rows -halo_width_x 2 -halo_width_y 5
