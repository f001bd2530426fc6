# ==============================================================================
# lp_r5_c40.tcl: the release 5.0 settings with leaf clusters of at most 40 um
# ==============================================================================

source [file join [file dirname [info script]] .. settings_lp.tcl]

set clock_cluster_diameter 40.0
