# ==============================================================================
# wide_guided.tcl: release 4.0 with the filter registers held in the band
# ==============================================================================

source [file join [file dirname [info script]] .. settings_wide.tcl]

# The resample and first sharpen stage, with the window registers that feed
# them, go to the band instead of the west column beside the register port.
set place_guides {
    filter {
        g_site*.u_resample.*
        g_site*.u_sharpen.row_sum*
        u_window.area_weight_row*
        u_window.sharp_weight_row*
        u_window.value_window*
    }
}
set guide_margin_um 10.0
