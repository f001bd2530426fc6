# ==============================================================================
# settings_wide.tcl: layout settings of spr_wide (release 4.0)
# ==============================================================================

# The flow of release 3.0 for the derivative's netlist and its 1024x32 macros.
# Everything not set here is that of release 3.0.
source [file join [file dirname [info script]] settings_compact.tcl]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set design_name        spr_wide
set macro_master       RM_IHPSG13_1P_1024x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Die 1,881.12 x 1,175.58 um (2,211,407 um2, 90.0% of the goal), the mid
# outline of the trials (doc/plan.rst section 15.2)
set frozen_core_width  1860.96
set frozen_core_height 1152.90

# The taller macros leave a band of 480 um, but the band is 1,861 um wide and
# the columns beside the macro rows hold cells over the whole core height. The
# band keeps 400 um for the read data and decoders that cross it, and band and
# columns together must hold the cells at release 3.0's band density.
set logic_band_min      400.0
set logic_band_min_area 1065000.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The cells fill about half of the room beside the macros, so the placer can
# spread them further than on the 3.0 outline.
set place_density      0.60

# ------------------------------------------------------------------------------
# Macro clock lead
# ------------------------------------------------------------------------------
# The 1024x32 read is 7.14 to 7.55 ns from the clock at the slow corner (7.93
# ns derated), which with the read flip-flop's setup and the uncertainty needs
# a lead of up to 0.81 ns over the read registers before any wire
# (doc/plan.rst section 15.4).
set macro_clock_lead   1.15
# The root net fills to the fanout limit before the six macros all have a tap
# on it, so the taps get a buffer of their own on the clock port.
set macro_clock_root_cell sg13g2_buf_16

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# With release 3.0's reserve the release placement ends its global route one
# track over on one Metal2 gcell edge beside a TopMetal1 strap of the west
# column, at 25% mean usage, and the detailed router leaves no marker either
# way. One track less is held back on Metal2, Metal3 and Metal5, and two on
# Metal4, which ends the global route with no overflow.
set layer_adjustments  {Metal2 0.35 Metal3 0.25 Metal4 0.05 Metal5 0.10 TopMetal1 0.15}
