# ==============================================================================
# lp_tree.tcl: release 4.0 with the clock tree built of smaller buffers
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
