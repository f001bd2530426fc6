# ==============================================================================
# wide_mid_stock.tcl: release 4.0 mid outline, 3.0 routing reserve
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

# The capacity that release 3.0 holds back for the detailed router
set layer_adjustments  {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
