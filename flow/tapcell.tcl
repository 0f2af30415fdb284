# Rows around the macros

# Cut the rows under each macro and its halo
# The kit has no tap or end cells, so the halo is kept by removing rows, which also keeps fill out of it.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
