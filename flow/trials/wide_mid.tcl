# ==============================================================================
# wide_mid.tcl: release 4.0 trial outline between goal and 3.0 room
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

# Die 1,881.12 x 1,175.58 um (2,211,407 um2), band 480.0 um
set frozen_core_width  1860.96
set frozen_core_height 1152.90
