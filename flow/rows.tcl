# No tap or end cells in this kit: only cut the rows around the macros
cut_rows -halo_width_x $::env(FLOOR_HALO_UM) -halo_width_y $::env(FLOOR_HALO_UM)
