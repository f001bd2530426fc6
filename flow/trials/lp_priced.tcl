# ==============================================================================
# lp_priced.tcl: release 4.0 placed and repaired with power priced
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]
