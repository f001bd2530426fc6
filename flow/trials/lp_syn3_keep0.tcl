# ==============================================================================
# lp_syn3_keep0.tcl: fifth round, the placer's timing-driven resizing kept at every overflow
# ==============================================================================

source [file join [file dirname [info script]] lp_round5_base.tcl]

set place_keep_resize 0.0
