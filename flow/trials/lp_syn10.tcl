# ==============================================================================
# lp_syn10.tcl: fifth round on the netlist of power weight 10
# ==============================================================================

source [file join [file dirname [info script]] lp_round5_base.tcl]
