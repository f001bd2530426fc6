# ==============================================================================
# settings_compact.tcl: layout settings of the compact block (release 3.0)
# ==============================================================================

# Release 3.0 is the 140 MHz block on a smaller outline. Everything not set
# here is that of release 2.0.
source [file join [file dirname [info script]] settings_140.tcl]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Die 1,608.48 x 1,005.48 um (1,617,294 um2), the smallest outline of the
# trials with a 600 um logic band and room for the release 2.0 pins in the
# west column (doc/plan.rst section 14.2)
set frozen_core_width  1588.32
set frozen_core_height 982.80

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The release 2.0 pins, moved onto this outline by flow/pins_rule.tcl
set pin_table           flow/pins_rule.tcl
set pin_rule_table      flow/pins_115.tcl
set pin_reference_core  {1803.36 1126.44}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density      0.64
# Annealing effort after legal placement: from 2 on, its last pass lets the
# timer judge moves on late paths
set improve_placement  4
