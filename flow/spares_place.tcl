# ==============================================================================
# spares_place.tcl: spare islands on the placed layout, before the clock tree
# ==============================================================================
# Placeholder: passes the placed layout on unchanged.

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_placed
save_stage 5_spares
