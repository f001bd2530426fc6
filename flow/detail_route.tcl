# ==============================================================================
# detail_route.tcl: filler cells and detailed routes
# ==============================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 7_groute

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------
# Plain fillers only, placed ahead of routing. The kit's decap cells break
# rule M1.b next to some cells.
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out_dir/8_route.drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_antennas -report_file $out_dir/8_route.antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 8_route
