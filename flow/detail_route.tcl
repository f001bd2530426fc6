# ==============================================================================
# detail_route.tcl: filler cells and detailed routes
# ==============================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 7_groute

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Unused macro clock buffer
# ------------------------------------------------------------------------------
# The clock tree step puts a buffer of the macros' own on the clock port, and
# hangs each macro from the net whose arrival brings it nearest its lead. A
# later tree can bring every macro there from other nets, which leaves that
# buffer driving nothing. It is taken out before the fillers and routes, so
# that the port drives the tree's root alone and no net is left unrouted.
if {$macro_clock_root_cell ne ""} {
    set macro_root [$block findInst macro_clock_root_buffer]
    if {$macro_root ne "NULL"} {
        set macro_root_net [[$macro_root findITerm X] getNet]
        set loads 0
        if {$macro_root_net ne "NULL"} {
            foreach iterm [$macro_root_net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    incr loads
                }
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $macro_root
            if {$macro_root_net ne "NULL"} {
                odb::dbNet_destroy $macro_root_net
            }
            puts "macro_clock_root_buffer drove no macro tap and was removed"
        }
    }
}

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
