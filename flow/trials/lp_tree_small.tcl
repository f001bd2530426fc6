# ==============================================================================
# lp_tree_small.tcl: release 4.0 with leaf buffers of drive 2 and 4 only
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

set clock_cells {sg13g2_buf_2 sg13g2_buf_4}
