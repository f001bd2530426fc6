# ==============================================================================
# lp_r5_d82.tcl: the release 5.0 settings at a density of 0.82
# ==============================================================================

source [file join [file dirname [info script]] .. settings_lp.tcl]

set place_density 0.82
