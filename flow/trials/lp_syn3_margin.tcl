# ==============================================================================
# lp_syn3_margin.tcl: fifth round, setup repair aimed 0.05 ns short of the target
# ==============================================================================

source [file join [file dirname [info script]] lp_round5_base.tcl]

set setup_margin -0.05
