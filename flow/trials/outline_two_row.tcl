# ==============================================================================
# outline_two_row.tcl: trial outline at the two-row band limit
# ==============================================================================

source [file join [file dirname [info script]] .. settings_compact.tcl]

# Die 1,608.48 x 1,005.48 um (1,617,294 um2, 77.2% of release 2.0), with the
# logic band at the flow's 600 um minimum (260 rows between the macro rows)
set frozen_core_width  1588.32
set frozen_core_height 982.80
