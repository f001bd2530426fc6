# ==============================================================================
# wide_room.tcl: release 4.0 trial outline at release 3.0's logic room
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

# Die 1,777.92 x 1,111.32 um (1,975,837 um2), band 415.7 um. Band and columns
# hold 1,018,637 um2, below the release's limit, so the limit is lowered for
# this trial alone, to see whether the logic still fits and routes.
set frozen_core_width  1757.76
set frozen_core_height 1088.64
set logic_band_min_area 1015000.0
