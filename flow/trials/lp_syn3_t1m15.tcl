# ==============================================================================
# lp_syn3_t1m15.tcl: fifth round, tree buffers of drive 1 under roots of drive 4, setup repair 0.15 ns ahead
# ==============================================================================

source [file join [file dirname [info script]] lp_round5_base.tcl]

set clock_cells     {sg13g2_buf_1}
set clock_root_cell sg13g2_buf_4
set setup_margin    0.15
