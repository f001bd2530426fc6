# ==============================================================================
# settings_lp.tcl: layout settings of spr_wide release 5.0
# ==============================================================================

# The outline, pins, grid, macros and spare rule of release 4.0
source [file join [file dirname [info script]] settings_wide.tcl]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The cells sit closer than in release 4.0, which shortens the signal and
# clock wire by about a tenth (doc/plan.rst section 16.5).
set place_density      0.80

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Tree buffers of drive 2 and 4, and drive 8 at the roots of the clock and of
# each gated branch. The macro taps' own buffer on the clock port keeps
# drive 16.
set clock_cells        {sg13g2_buf_2 sg13g2_buf_4}
set clock_root_cell    sg13g2_buf_8
