# ==============================================================================
# lp_weight.tcl: the release 5.0 settings, for netlists of other power weights
# ==============================================================================

source [file join [file dirname [info script]] .. settings_lp.tcl]
