# ==============================================================================
# outline_band585.tcl: trial outline below the two-row band limit
# ==============================================================================

source [file join [file dirname [info script]] .. settings_compact.tcl]

# Die 1,584.48 x 990.36 um (1,569,203 um2, 74.9% of release 2.0). The logic
# band is 585 um, so the band minimum is lowered for this trial alone, to see
# whether the read registers, window and filters still fit and route.
set frozen_core_width  1564.32
set frozen_core_height 967.68
set logic_band_min     580.0
