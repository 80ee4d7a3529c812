# Rows around macros
# The kit has no tap or end cap cells. Rows stop 10 um short of every macro, which
# makes the halo.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
