# ==============================================================================
# wide_guided_weights.tcl: the guided trial with the weight settings as well
# ==============================================================================

source [file join [file dirname [info script]] wide_guided.tcl]

# The first guide left the weight settings in the west column, and the
# row-sum logic between them and the band. Here they move as well.
lappend place_guides weights {
    u_settings.g_weight_set*
}
