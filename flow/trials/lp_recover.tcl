# ==============================================================================
# lp_recover.tcl: release 4.0 with power recovery above a guard band
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

set power_recovery   100
set power_guard_band 0.30
