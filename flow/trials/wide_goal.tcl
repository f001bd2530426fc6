# ==============================================================================
# wide_goal.tcl: release 4.0 trial outline at the die-area goal
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

# Die 1,982.40 x 1,239.84 um (2,457,859 um2), band 544.2 um
set frozen_core_width  1962.24
set frozen_core_height 1217.16
