# ==============================================================================
# final.tcl: final database, DEF, netlist, parasitics and reports
# ==============================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set ::clock_tree_built 1
set route_stage [expr {[info exists ::env(LAYOUT_ROUTED)] ? $::env(LAYOUT_ROUTED) : "8_route"}]
load_stage $route_stage

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
save_stage 9_final
write_db  $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The timer takes extracted parasitics only through a SPEF file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set clock_stage 9_final
source [file join [file dirname [info script]] report_clocks.tcl]
set group_stage 9_final
source [file join [file dirname [info script]] report_groups.tcl]
foreach corner $timing_corners {
    foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
            if {$worst eq "" || [get_property $path slack] < $worst} {
                set worst [get_property $path slack]
            }
        }
        puts [format "worst %s slack at the %s corner: %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
