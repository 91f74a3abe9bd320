# IHP has no tap or end cells: rows are only cut around the macros, keeping the halo, and no
# fragment shorter than a few cells is left beside a macro.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10
