# ==============================================================================
# settings_lp.tcl: layout settings of spr_wide release 5.0
# ==============================================================================

# The outline, pins, grid, macros and spare rule of release 4.0
source [file join [file dirname [info script]] settings_wide.tcl]
