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
# Die 1,982.40 x 1,239.84 um (2,457,859 um2), the die-area goal
# (doc/plan.rst section 15.2)
set frozen_core_width  1962.24
set frozen_core_height 1217.16

# The taller macros leave a band of 544 um, but the band is 1,962 um wide and
# the columns beside the macro rows hold cells over the whole core height. The
# band keeps 400 um for the read data and decoders that cross it, and band and
# columns together must hold the cells at release 3.0's band density.
set logic_band_min      400.0
set logic_band_min_area 1065000.0

# ------------------------------------------------------------------------------
# Macro clock lead
# ------------------------------------------------------------------------------
# The 1024x32 read is 7.14 to 7.55 ns from the clock at the slow corner (7.93
# ns derated), which with the read flip-flop's setup and the uncertainty needs
# a lead of up to 0.81 ns over the read registers before any wire
# (doc/plan.rst section 15.4).
set macro_clock_lead   1.15
