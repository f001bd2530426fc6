# ==============================================================================
# spares_route.tcl: detailed routes of the tie nets and antenna checks
# ==============================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage spares_groute

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------
# Wires of the start layout are loaded as they are; the router routes
# the nets without wires and moves neighbours only where it must.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out_dir/spares_route.drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The router cures what it can. Any violation left gets diodes from repair
# and another detailed route, for up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $out_dir/spares_route.antenna.rpt]
    puts "antenna round $round: $violations violations"
    if {$violations == 0} {
        break
    }
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    check_placement
    global_connect
    detailed_route -output_drc $out_dir/spares_route.drc.rpt -droute_end_iter $route_iterations \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
}
check_antennas -report_file $out_dir/spares_route.antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage spares_route
