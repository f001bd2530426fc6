# ==============================================================================
# power_placement.tcl: laypnr's power pricing for placement and repair
# ==============================================================================

# Registers' clock pins are priced by their clocks, and placement lines up
# the registers of each clock net.
set_opt_config -area_per_power 1
