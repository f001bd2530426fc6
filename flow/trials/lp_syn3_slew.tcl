# ==============================================================================
# lp_syn3_slew.tcl: the release 5.0 settings with a 0.25 ns clock slew aim
# ==============================================================================

source [file join [file dirname [info script]] .. settings_lp.tcl]

set clock_max_slew 0.25
