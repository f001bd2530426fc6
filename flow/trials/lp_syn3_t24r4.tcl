# ==============================================================================
# lp_syn3_t24r4.tcl: fifth round, roots of drive 4
# ==============================================================================

source [file join [file dirname [info script]] lp_round5_base.tcl]

set clock_root_cell sg13g2_buf_4
