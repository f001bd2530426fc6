# ==============================================================================
# lp_syn3_rec25.tcl: fifth round, power recovery above 0.25 ns of slack
# ==============================================================================

source [file join [file dirname [info script]] lp_round5_base.tcl]

set power_recovery   100
set power_guard_band 0.25
