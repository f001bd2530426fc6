# ==============================================================================
# lp_combined.tcl: release 4.0 with denser placement and a smaller tree
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

set place_density          0.70
set clock_cells            {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_cell        sg13g2_buf_8
set clock_cluster_diameter 60.0
