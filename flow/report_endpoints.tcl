# ==============================================================================
# report_endpoints.tcl: worst slack of every setup endpoint
# ==============================================================================

# Rows as sign-off writes them (slack max CHECK FLAG SLACK ENDPOINT STARTPOINT),
# so that scripts/timing_classes.py reads both. Reset pins take a recovery check.
set endpoint_file [open $out_dir/$group_stage.endpoints.tsv w]
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack] {
    set endpoint   [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set check      setup
    if {[string match */RESET_B $endpoint]} {
        set check recovery
    } elseif {[string first / $endpoint] < 0} {
        set check "output setup"
    }
    puts $endpoint_file [join [list slack max $check 0 [format %.6f [get_property $path slack]] \
        $endpoint $startpoint] \t]
}
close $endpoint_file
