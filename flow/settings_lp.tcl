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
# Tree buffers of drive 1 and 2, and drive 4 at the roots of the clock and of
# each gated branch. The macro taps' own buffer on the clock port keeps
# drive 16. The later register clocks raise the SRAM read's lead.
set clock_cells        {sg13g2_buf_1 sg13g2_buf_2}
set clock_root_cell    sg13g2_buf_4

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The smaller tree leaves the decoders and the filters' detector about
# 0.1 ns short of release 4.0, so setup repair aims 0.15 ns ahead.
set setup_margin       0.15

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# A gate pin that repair hangs on an input port's net moves behind the port's
# buffer (flow/global_route.tcl).
set port_loads_behind_buffer 1
