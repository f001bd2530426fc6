# ==============================================================================
# lp_d80_tree8.tcl: release 4.0 at a density of 0.80 with no clock buffer above drive 8
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

set place_density   0.80
set clock_cells     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_cell sg13g2_buf_8
