# ==============================================================================
# lp_round5_base.tcl: base of the fifth round of release 5.0 lever trials
# ==============================================================================
# The settings of trial syn3_d80_tree4 (the best of the fourth round): the
# release 4.0 settings at a placement density of 0.80, with a clock tree of
# drive 2 and 4 under roots of drive 8. Each fifth-round trial sources this
# file and changes one or two settings. Not a trial of its own.

source [file join [file dirname [info script]] .. settings_wide.tcl]

set place_density   0.80
set clock_cells     {sg13g2_buf_2 sg13g2_buf_4}
set clock_root_cell sg13g2_buf_8
