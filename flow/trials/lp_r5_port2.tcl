# ==============================================================================
# lp_r5_port2.tcl: the release 5.0 settings with port buffers of drive 2
# ==============================================================================

source [file join [file dirname [info script]] .. settings_lp.tcl]

set port_buffer_cell sg13g2_buf_2
