# ==============================================================================
# lp_syn3.tcl: the netlist of power weight 3 with the settings of release 4.0
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

