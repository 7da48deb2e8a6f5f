# IHP has no tap cells, so rows are only cut around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
