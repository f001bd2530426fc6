# ==============================================================================
# lp_syn3_d85.tcl: fifth round, placement density 0.85
# ==============================================================================

source [file join [file dirname [info script]] lp_round5_base.tcl]

set place_density 0.85
