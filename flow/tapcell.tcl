# The kit has no tap or end cells, so rows are only cut. Cutting them with the
# halo keeps every cell 20 um clear of the macros.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
