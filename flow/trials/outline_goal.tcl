# ==============================================================================
# outline_goal.tcl: trial outline at the die-area goal
# ==============================================================================

source [file join [file dirname [info script]] .. settings_compact.tcl]

# Die 1,636.32 x 1,024.38 um (1,676,213 um2, 80.0% of release 2.0)
set frozen_core_width  1616.16
set frozen_core_height 1001.70
