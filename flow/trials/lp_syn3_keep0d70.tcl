# ==============================================================================
# lp_syn3_keep0d70.tcl: fifth round, density 0.70 with the placer's resizing kept
# ==============================================================================

source [file join [file dirname [info script]] lp_round5_base.tcl]

set place_density     0.70
set place_keep_resize 0.0
