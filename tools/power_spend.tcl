# ==============================================================================
# power_spend.tcl: laypnr's slack spending for area and power
# ==============================================================================

# Placement and setup repair give slack beyond their target to area and
# power, and register clock pins are priced by their clocks.
set_opt_config -spend_slack 1 -area_per_power 1
