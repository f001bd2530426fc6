# ==============================================================================
# lp_r5_h07.tcl: the release 5.0 settings with hold repair aimed at 0.07 ns
# ==============================================================================

source [file join [file dirname [info script]] .. settings_lp.tcl]

set hold_margin 0.07
