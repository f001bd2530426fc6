# ==============================================================================
# lp_syn3_t124r4.tcl: fifth round, tree buffers of drive 1 to 4 under roots of drive 4
# ==============================================================================

source [file join [file dirname [info script]] lp_round5_base.tcl]

set clock_cells     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set clock_root_cell sg13g2_buf_4
