# ==============================================================================
# lp_density.tcl: release 4.0 placed at a higher density
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

set place_density 0.70
