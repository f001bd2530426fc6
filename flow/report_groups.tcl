# ==============================================================================
# report_groups.tcl: worst setup paths by group
# ==============================================================================

proc group_paths {name args} {
    global group_rows group_path
    foreach {option objects} $args {
        if {[llength $objects] == 0} {
            lappend group_rows [format "%-10s %10s  %s" $name "-" "no such cells"]
            return
        }
    }
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set file [open $group_path a]
    puts $file "\n==== $name"
    close $file
    if {$worst eq ""} {
        lappend group_rows [format "%-10s %10s  %s" $name "-" "no paths"]
        return
    }
    lappend group_rows [format "%-10s %10.3f  %s -> %s" $name [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 {*}$args >> $group_path
}

set group_rows {}
set group_path $out_dir/$group_stage.timing.rpt
close [open $group_path w]
set macros  [get_cells -filter "ref_name =~ RM_*" *]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
group_paths all
group_paths pclk      -from [get_clocks pclk] -to [get_clocks pclk]
group_paths sram_read -through [get_pins -of_objects $macros -filter "direction == output"]
group_paths inputs    -from [get_ports -quiet in_*]
group_paths outputs   -to [get_ports -quiet out_*]
group_paths register  -through [get_ports -quiet reg_*]
group_paths scan      -through [get_ports -quiet scan_*]
group_paths decode    -to [get_cells -quiet *u_degamma*]
group_paths window    -to [get_cells -quiet u_window.*]
group_paths first     -to [get_cells -quiet {*u_resample.row_sum_1* *u_sharpen.row_sum_1* *u_sharpen.gradient_1*}]
group_paths filters   -to [get_cells -quiet *u_resample*]
group_paths blend     -to [get_cells -quiet *u_sharpen*]
group_paths encode    -to [get_cells -quiet *_encode*]
group_paths settings  -to [get_cells -quiet *u_settings*]

set summary [open $out_dir/$group_stage.groups.rpt w]
puts $summary [format "%-10s %10s  %s" group "slack (ns)" "worst path"]
foreach row $group_rows {
    puts $summary $row
}
puts $summary [format "\nsetup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" \
    [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $summary
puts [read [open $out_dir/$group_stage.groups.rpt]]

# Every endpoint, for the classes of a speed grade's record
if {[info exists endpoint_report] && $endpoint_report} {
    source [file join [file dirname [info script]] report_endpoints.tcl]
}
