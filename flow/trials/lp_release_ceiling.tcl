# ==============================================================================
# lp_release_ceiling.tcl: ceiling trial of release 5.0
# ==============================================================================
# The release settings with the spare islands planned for four in reach
# (flow/trials/spares_wide_ceiling.json, given by flow/lp.mk). At the
# release's density of 0.80 the doubled plan found no window within reach of
# one of its points, so the trial places at 0.75.

source [file join [file dirname [info script]] .. settings_lp.tcl]

set place_density 0.75
