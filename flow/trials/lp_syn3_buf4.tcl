# ==============================================================================
# lp_syn3_buf4.tcl: fifth round, tree buffers of drive 4 only
# ==============================================================================

source [file join [file dirname [info script]] lp_round5_base.tcl]

set clock_cells {sg13g2_buf_4}
