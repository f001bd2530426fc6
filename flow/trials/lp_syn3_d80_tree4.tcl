# ==============================================================================
# lp_syn3_d80_tree4.tcl: netlist of weight 3, density 0.80, drive 2 and 4 tree
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

set place_density   0.80
set clock_cells     {sg13g2_buf_2 sg13g2_buf_4}
set clock_root_cell sg13g2_buf_8
