# ==============================================================================
# spr_wide_lp.window.toml: power window of release 5.0
# ==============================================================================
# The streaming part of the bench run, from the figures that it prints

[power]
from_ns = "power_from_ns"
to_ns   = "power_to_ns"
