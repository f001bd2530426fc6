# ==============================================================================
# lp_syn3_rec10.tcl: netlist of weight 3, density 0.80, smaller tree, power recovery above 0.10 ns
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

set place_density   0.80
set clock_cells     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_cell sg13g2_buf_8
set power_recovery   100
set power_guard_band 0.10
