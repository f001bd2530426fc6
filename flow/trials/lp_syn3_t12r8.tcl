# ==============================================================================
# lp_syn3_t12r8.tcl: fifth round, tree buffers of drive 1 and 2 under roots of drive 8
# ==============================================================================

source [file join [file dirname [info script]] lp_round5_base.tcl]

set clock_cells     {sg13g2_buf_1 sg13g2_buf_2}
