# ==============================================================================
# lp_d90.tcl: release 4.0 placed at a density of 0.90
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

set place_density 0.90
