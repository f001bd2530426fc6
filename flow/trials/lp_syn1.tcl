# ==============================================================================
# lp_syn1.tcl: the netlist of power weight 1 with the settings of release 4.0
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

